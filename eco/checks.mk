# the project's own checks on the revision 1 die, included by eco.mk

ECO1_CHECKS = eco1-scan-shift eco1-xcheck eco1-equiv eco1-floorplan eco1-ir eco1-density-windows eco1-layout-bad \
	eco1-spares-bad eco1-gds-bad eco1-bench-bad eco-mode-probe

.PHONY: eco1-own eco1-root $(ECO1_CHECKS)

# scan shift through every chain of the routed netlist
eco1-scan-shift: eco1-layout
	$(MAKE) --no-print-directory scan-shift SCAN_FLOW=$(ECO1_FLOW) SCAN_DIR=$(ECO1_DIR)/scan

# The reset check lists rtl/*.v and the workload run reads the bench from design.json, both in the working
# folder, so they run in a folder whose rtl/ and tb/ are the patched sources and whose scripts, tools and
# design file link to the checkout's.
ECO1_ROOT = $(ECO1_DIR)/root

eco1-root: eco1-sources
	mkdir -p $(ECO1_ROOT)
	ln -sfn $(abspath $(ECO1_SRC)/rtl) $(ECO1_ROOT)/rtl
	ln -sfn $(abspath $(ECO1_SRC)/tb) $(ECO1_ROOT)/tb
	for entry in scripts tools design.json; do ln -sfn $(CURDIR)/$$entry $(ECO1_ROOT)/$$entry || exit 1; done

# control outputs known after reset, on the patched RTL
eco1-xcheck: eco1-root
	cd $(ECO1_ROOT) && SIM="$(SIM)" scripts/reset_xcheck.sh $(abspath $(ECO1_DIR)/xcheck)

# the routed netlist against the patched RTL
ECO1_EQUIV_DIR = $(ECO1_DIR)/equivalence

eco1-equiv: eco1-layout
	rm -rf $(ECO1_EQUIV_DIR)
	mkdir -p $(ECO1_EQUIV_DIR)/in
	PLACED_DB=$(ECO1_FLOW)/final.odb NETLIST_DIR=$(ECO1_EQUIV_DIR)/in SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
		$(PNR) scripts/write_netlist.tcl > $(ECO1_EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(ECO1_EQUIV_DIR)/netlist.log; exit 1)
	SYNTH_NETLIST=$(ECO1_SYNTH_DIR)/uwbrx_chip.v SCAN_OUTPUTS="$(SCAN_OUTPUTS)" $(EQUIV) $(ECO1_EQUIV_DIR) $(SDC) $(ECO1_RTL)

# floorplan against release 1.1's power grid, spare reach and decaps; all three run
eco1-floorplan: eco1-layout $(FLOW_DIR)/4_pdn.def
	status=0; \
	scripts/check_floorplan $(ECO1_FLOW)/final.def $(FLOW_DIR)/4_pdn.def || status=1; \
	scripts/check_spares $(ECO1_FLOW)/final.def || status=1; \
	scripts/check_decap $(ECO1_FLOW)/final.def || status=1; \
	exit $$status

# The workload runs on the revision's routed netlist with the patched bench. Only the workload step of
# ir-report is replaced, to run it from the patched folder.
ECO1_IR_WORKLOAD_RUN = cd $(ECO1_ROOT) && SIM="$(SIM) $(SIM_GATE_OPTIONS)" ACTIVITY="$(ACTIVITY)" \
	scripts/ir_workload.sh $(abspath $(IR_FLOW)/final.v) $(abspath $(IR_SIM)) $(IR_WORKLOAD)

eco1-ir: eco1-layout eco1-root
	$(MAKE) --no-print-directory ir-report IR_FLOW=$(ECO1_FLOW) IR_DIR=$(ECO1_DIR)/ir \
		IR_WORKLOAD_RUN='$$(ECO1_IR_WORKLOAD_RUN)'

# lowest density windows of the revision's GDS, and the check on its spoiled copies
ECO1_DENSITY_DIR = $(ECO1_DIR)/density

eco1-density-windows: eco1-gds
	test -s $(ECO1_FLOW)/final.gds || { echo "FAIL: no $(ECO1_FLOW)/final.gds"; exit 1; }
	mkdir -p $(ECO1_DENSITY_DIR)
	scripts/density_windows.py $(ECO1_FLOW)/final.gds 8 > $(ECO1_DENSITY_DIR)/density_windows.rpt || \
		(cat $(ECO1_DENSITY_DIR)/density_windows.rpt; exit 1)
	cat $(ECO1_DENSITY_DIR)/density_windows.rpt
	tests/cases/bad_density.py $(ECO1_FLOW)/final.gds $(ECO1_DENSITY_DIR)/cases
	for case in density_no_fill density_no_gatpoly density_dense_window; do \
		if scripts/density_windows.py $(ECO1_DENSITY_DIR)/cases/$$case.gds > /dev/null; then \
			echo "FAIL: the density window check passed $$case"; exit 1; \
		fi; \
	done
	rm -f $(ECO1_DENSITY_DIR)/cases/density_*.gds
	@echo "PASS: the density window check rejected every spoiled copy"

# every check runs, and any failure fails
eco1-own:
	@status=0; \
	for step in $(ECO1_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			echo "PASS  $$step, $$(( $$(date +%s) - start )) s"; \
		else \
			echo "FAIL  $$step, $$(( $$(date +%s) - start )) s"; status=1; \
		fi; \
	done; \
	exit $$status
