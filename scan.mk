# scan shift simulation of the latest placed or routed database
SCAN_DIR = $(BUILD)/scan
SCAN_FLOW ?= $(FLOW_DIR)
SCAN_DB ?= $(firstword $(shell ls -t $(SCAN_FLOW)/final.odb $(SCAN_FLOW)/5_place.odb 2>/dev/null))
SCAN_NETLIST = $(SCAN_DIR)/uwbrx_chip_scan.v

.PHONY: scan-netlist scan-shift scan-shift-bad scan-shift-mutant23

scan-netlist:
	@test -n "$(SCAN_DB)" || (echo "SCAN SHIFT FAIL: no placed or routed database in $(SCAN_FLOW)"; exit 1)
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) $(PNR) scripts/scan_shift_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(SCAN_DIR)/netlist.log; echo "SCAN SHIFT FAIL: no netlist from $(SCAN_DB)"; exit 1)
	@echo "netlist of $(SCAN_DB) in $(SCAN_NETLIST)"

scan-shift: scan-netlist
	SIM="$(SIM)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" scripts/scan_shift.sh $(SCAN_FLOW)/chains.txt $(SCAN_NETLIST) $(SCAN_DIR)/shift

# the simulation must fail the spoiled chains and pass the others, and the chain reader must refuse each bad record
scan-shift-bad: scan-netlist
	tests/cases/scan_bad_netlist.tcl $(SCAN_FLOW)/chains.txt $(SCAN_NETLIST) $(SCAN_DIR)/bad
	@if SIM="$(SIM)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" scripts/scan_shift.sh $(SCAN_FLOW)/chains.txt \
		$(SCAN_DIR)/bad/uwbrx_chip_scan_bad.v $(SCAN_DIR)/bad/shift; then \
		echo "FAIL: the simulation passed the spoiled netlist"; exit 1; \
	fi
	@for chain in 0 1 2 3 4 5 6 7; do \
		if grep -qx $$chain $(SCAN_DIR)/bad/spoiled_chains.txt; then verdict=FAIL; else verdict=PASS; fi; \
		grep -q "^chain $$chain length .* $$verdict$$" $(SCAN_DIR)/bad/shift/sim.log \
			|| { echo "FAIL: chain $$chain is not reported as $$verdict"; exit 1; }; \
	done
	@for record in tests/cases/scan_chains_*.txt; do \
		expected=$$(sed -n 's/^# refused for: //p' $$record); \
		[ -n "$$expected" ] || { echo "FAIL: $$record gives no reason to refuse it"; exit 1; }; \
		if output=$$(scripts/scan_shift_chains.tcl $$record $(SCAN_DIR)/bad/refused.svh); then \
			echo "FAIL: the chain reader accepted $$record"; exit 1; \
		fi; \
		message=$$(echo "$$output" | tail -1); \
		echo "$$record: $$message"; \
		case "$$message" in *"$$expected"*) ;; *) echo "FAIL: $$record refused for another reason"; exit 1 ;; esac; \
	done
	@echo "PASS: every spoiled chain failed, the others passed, and every bad chain record was refused"

# mutant 23 of release 2.0's draw, the scan enable of sample FIFO entry 6's clock gate tied low, shows only in a
# shift: the chains through that gate's flops must fail and the others pass
scan-shift-mutant23: scan-netlist
	tests/cases/scan_mutant23_netlist.tcl $(SCAN_FLOW)/chains.txt $(SCAN_NETLIST) $(SCAN_DIR)/mutant23
	@if SIM="$(SIM)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" scripts/scan_shift.sh $(SCAN_FLOW)/chains.txt \
		$(SCAN_DIR)/mutant23/uwbrx_chip_scan_mutant23.v $(SCAN_DIR)/mutant23/shift; then \
		echo "FAIL: the simulation passed the netlist of mutant 23"; exit 1; \
	fi
	@for chain in 0 1 2 3 4 5 6 7; do \
		if grep -qx $$chain $(SCAN_DIR)/mutant23/spoiled_chains.txt; then verdict=FAIL; else verdict=PASS; fi; \
		grep -q "^chain $$chain length .* $$verdict$$" $(SCAN_DIR)/mutant23/shift/sim.log \
			|| { echo "FAIL: chain $$chain is not reported as $$verdict"; exit 1; }; \
	done
	@echo "PASS: the shift simulation caught mutant 23 in chain $$(paste -sd, $(SCAN_DIR)/mutant23/spoiled_chains.txt) and passed the others"
