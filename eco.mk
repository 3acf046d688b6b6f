# metal-only revision 1 on release 1.1's routed database, included by the Makefile

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(wildcard eco/*.patch)
ECO1_SOURCES_KEY := $(call keyed,$(call key,$(RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES) eco.mk))

.PHONY: eco1-sources

# the frozen sources copied and patched, so that rtl/ and tb/ keep building release 1.1
eco1-sources: $(STAMPS)/eco1_sources-$(ECO1_SOURCES_KEY)

$(STAMPS)/eco1_sources-$(ECO1_SOURCES_KEY):
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC) $(STAMPS)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the patched RTL synthesized with the release's script, for sign-off's reference netlist and the register check
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH_KEY := $(call keyed,$(call key,$(RTL) eco/config_regs.patch $(SDC) tools/synth.tcl tools/tools.mk))

.PHONY: eco1-synth

eco1-synth: $(STAMPS)/eco1_synth-$(ECO1_SYNTH_KEY)

$(STAMPS)/eco1_synth-$(ECO1_SYNTH_KEY): | $(STAMPS)/eco1_sources-$(ECO1_SOURCES_KEY)
	mkdir -p $(ECO1_SYNTH_DIR)
	$(SYNTH) $(ECO1_SYNTH_DIR) $(SDC) $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1)
	cat $(ECO1_SYNTH_DIR)/cell_count.rpt
	touch $@

# the spare-cell change on release 1.1's final database, its routing, and each mode timed in a session of its own
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_LAYOUT_KEY := $(call keyed,$(FINAL_KEY)$(ECO1_SYNTH_KEY)$(call key,flow/eco1.tcl flow/mode_timing.tcl flow/report.tcl \
	scripts/def_changes.py $(SDC) $(TEST_SDC) $(FLOW_COMMON) eco.mk))
ECO1_ENV = FLOW_BUILD=$(ECO1_FLOW) ECO_BASE=$(FLOW_DIR) ECO_BASE_NETLIST=$(SYNTH_NETLIST) \
	ECO_REFERENCE_NETLIST=$(ECO1_SYNTH_DIR)/uwbrx_chip.v

.PHONY: eco1-layout

eco1-layout: $(STAMPS)/eco1_layout-$(ECO1_LAYOUT_KEY)

$(STAMPS)/eco1_layout-$(ECO1_LAYOUT_KEY): | $(STAMPS)/final-$(FINAL_KEY) $(STAMPS)/eco1_synth-$(ECO1_SYNTH_KEY)
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_FLOW)
	cp $(FLOW_DIR)/chains.txt $(FLOW_DIR)/floorplan.txt $(ECO1_FLOW)/
	$(ECO1_ENV) $(PNR) flow/eco1.tcl > $(ECO1_FLOW)/eco1.log 2>&1 || (tail -20 $(ECO1_FLOW)/eco1.log; exit 1)
	cat $(ECO1_FLOW)/eco1_changes.rpt
	for mode in $(MODES); do \
		FLOW_BUILD=$(ECO1_FLOW) TIMING_STAGE=eco1 TIMING_DB=final.odb TIMING_MODE=$$mode $(PNR) flow/mode_timing.tcl \
			> $(ECO1_FLOW)/eco1_timing_$$mode.log 2>&1 || { tail -20 $(ECO1_FLOW)/eco1_timing_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES),$(ECO1_FLOW)/eco1_timing_$(mode).rpt) > $(ECO1_FLOW)/eco1_timing.rpt
	cat $(ECO1_FLOW)/eco1_timing.rpt
	scripts/def_changes.py $(FLOW_DIR)/final.def $(ECO1_FLOW)/final.def $(ECO1_FLOW)/def_changes.rpt \
		$(ECO1_FLOW)/eco1_nets.txt > /dev/null || (cat $(ECO1_FLOW)/def_changes.rpt; exit 1)
	tail -1 $(ECO1_FLOW)/def_changes.rpt
	touch $@


# the change report must refuse a revision that moves a chip pin, loses a net or changes nets outside its list
.PHONY: eco1-layout-bad
eco1-layout-bad: eco1-layout
	tests/cases/bad_def_changes.py $(ECO1_FLOW)/final.def $(ECO1_FLOW)/cases
	head -1 $(ECO1_FLOW)/eco1_nets.txt > $(ECO1_FLOW)/cases/one_net.txt
	for case in pin_moved net_removed; do \
		if scripts/def_changes.py $(FLOW_DIR)/final.def $(ECO1_FLOW)/cases/$$case.def > $(ECO1_FLOW)/cases/$$case.rpt; then \
			echo "FAIL: the change report passed $$case"; exit 1; \
		fi; \
		grep 'CHANGED\|FAIL' $(ECO1_FLOW)/cases/$$case.rpt; \
	done
	if scripts/def_changes.py $(FLOW_DIR)/final.def $(ECO1_FLOW)/final.def $(ECO1_FLOW)/cases/net_outside.rpt \
			$(ECO1_FLOW)/cases/one_net.txt > /dev/null; then \
		echo "FAIL: the change report passed nets outside its list"; exit 1; \
	fi
	grep FAIL $(ECO1_FLOW)/cases/net_outside.rpt | cut -c1-120
	rm -f $(ECO1_FLOW)/cases/*.def
	@echo "PASS: the change report refused every spoiled revision"

# the spare check must refuse a die on which one group's gates are all in use
.PHONY: eco1-spares-bad
eco1-spares-bad: eco1-layout
	mkdir -p $(ECO1_FLOW)/cases
	tests/cases/bad_spares_used.py $(ECO1_FLOW)/final.def $(ECO1_FLOW)/cases/spare_used.def
	if scripts/check_spares $(ECO1_FLOW)/cases/spare_used.def; then \
		echo "FAIL: the spare check passed a group whose gates are all in use"; exit 1; \
	fi
	rm -f $(ECO1_FLOW)/cases/spare_used.def
	@echo "PASS: the spare check refused the used group"

# the revision's GDS on release 1.1's, with its bond pads checked against the pad list
ECO1_GDS_KEY := $(call keyed,$(ECO1_LAYOUT_KEY)$(GDS_KEY)$(call key,flow/eco_gds.py flow/gds.py flow/fill_metal.py \
	flow/bond_pads.tcl scripts/check_bond_pads.py eco/gds.mk tools/tools.mk))

.PHONY: eco1 eco1-gds eco1-handoff

eco1-gds: $(STAMPS)/eco1_gds-$(ECO1_GDS_KEY)

$(STAMPS)/eco1_gds-$(ECO1_GDS_KEY): | $(STAMPS)/eco1_layout-$(ECO1_LAYOUT_KEY) $(STAMPS)/gds-$(GDS_KEY)
	$(MAKE) --no-print-directory eco1-gds-from
	scripts/check_bond_pads.py $(ECO1_FLOW)/final.gds $(FLOW_DIR)/pad_list.csv
	touch $@

# the revision's hand-off views, made by the release's recipe from the revision's layout and IR report; its
# equivalence job compares the routed netlist, linked in place of the placed one, with the patched RTL
ECO1_HANDOFF_FLOW = $(ECO1_DIR)/handoff_flow

eco1-handoff: eco1-gds eco1-ir
	rm -rf $(ECO1_HANDOFF_FLOW)
	mkdir -p $(ECO1_HANDOFF_FLOW)
	for view in final.odb final.gds final.v final.def final.spef; do \
		ln -s $(abspath $(ECO1_FLOW))/$$view $(ECO1_HANDOFF_FLOW)/$$view || exit 1; \
	done
	ln -s $(abspath $(ECO1_FLOW))/final.odb $(ECO1_HANDOFF_FLOW)/5_place.odb
	$(MAKE) --no-print-directory handoff-views HANDOFF_FLOW=$(ECO1_HANDOFF_FLOW) HANDOFF_DIR=$(ECO1_DIR)/handoff \
		IR_DIR=$(ECO1_DIR)/ir RTL="$(ECO1_RTL)" SYNTH_NETLIST=$(ECO1_SYNTH_DIR)/uwbrx_chip.v

eco1: eco1-layout eco1-gds eco1-handoff

include eco/gds.mk

include eco/mode_probe.mk

include eco/checks.mk

include eco/bench.mk
