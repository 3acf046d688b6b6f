# project checks and continuous integration, included by the Makefile

CI_DIR = $(BUILD)/ci
CI_RESULTS = $(CI_DIR)/results
PLACED_DB = $(FLOW_DIR)/5_place.odb
PLACED_DEF = $(FLOW_DIR)/5_place.def
SCAN_OUTPUTS = host_tx_data

# sign-off checks that follow a passing bench
# coverage joined at RTL freeze
FUNCTION_CHECKS = mutants,coverage

CI_STEPS = bench bench-160 function place constraints constraints-bad equivalence early early-160 check check-bad xcheck xcheck-bad size
CI_JOBS ?= 2

.PHONY: ci bench bench-160 function constraints constraints-bad equivalence equivalence-bad early early-160 xcheck xcheck-bad size sim-taps formal

# every step runs, and the summary counts those that passed
ci:
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS)
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI_RESULTS)/$$step ]; then \
			echo "PASS  $$step"; passed=$$((passed + 1)); \
		else \
			echo "FAIL  $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-%:
	@echo "== $*"
	@$(MAKE) --no-print-directory $*
	@touch $(CI_RESULTS)/$*

ci-function: ci-bench
ci-constraints ci-constraints-bad ci-equivalence ci-early ci-early-160 ci-check ci-check-bad ci-size: ci-place

# sign-off's function checks
bench:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/bench$(GRADE_SUFFIX)

# the same at the 160 MHz grade, whose limits and design file are its own
bench-160:
	$(MAKE) --no-print-directory bench GRADE=160

function:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/function$(GRADE_SUFFIX)

# constraints and placement legality on the placed database
CONSTRAINTS_CHECK = CHECK_DB=$(PLACED_DB) CHECK_WAIVERS=scripts/check_constraints.waivers $(PNR) scripts/check_constraints.tcl

constraints: place
	mkdir -p $(CI_DIR)/constraints
	CHECK_SDC=$(SDC) CHECK_REPORTS=$(CI_DIR)/constraints $(CONSTRAINTS_CHECK) > $(CI_DIR)/constraints/check.log 2>&1 \
		|| (tail -20 $(CI_DIR)/constraints/check.log; exit 1)
	grep '^waived\|^FAIL\|^PASS' $(CI_DIR)/constraints/check.log
	tail -1 $(CI_DIR)/constraints/check.log | grep -q '^PASS:'

# the check must reject a constraint on a name that matches nothing
constraints-bad: place
	mkdir -p $(CI_DIR)/constraints_bad
	tests/cases/unmatched_sdc.sh $(SDC) $(CI_DIR)/constraints_bad/unmatched.sdc
	if CHECK_SDC=$(CI_DIR)/constraints_bad/unmatched.sdc CHECK_REPORTS=$(CI_DIR)/constraints_bad \
			$(CONSTRAINTS_CHECK) > $(CI_DIR)/constraints_bad/check.log 2>&1; then \
		echo "FAIL: the check passed a constraint on a missing name"; exit 1; \
	fi
	grep '^FAIL *unmatched .*u_no_such_sync' $(CI_DIR)/constraints_bad/check.log
	@echo "PASS: the check rejected the unmatched constraint"

# the placed, stitched netlist against the RTL
equivalence: place
	rm -rf $(CI_DIR)/equivalence
	mkdir -p $(CI_DIR)/equivalence/in
	PLACED_DB=$(PLACED_DB) NETLIST_DIR=$(CI_DIR)/equivalence/in SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
		$(PNR) scripts/write_netlist.tcl > $(CI_DIR)/equivalence/netlist.log 2>&1 || (tail -20 $(CI_DIR)/equivalence/netlist.log; exit 1)
	SCAN_OUTPUTS="$(SCAN_OUTPUTS)" $(EQUIV) $(CI_DIR)/equivalence $(SDC) $(RTL)

# the same check must fail on a netlist with one gate changed
equivalence-bad: place
	rm -rf $(CI_DIR)/equivalence_bad
	mkdir -p $(CI_DIR)/equivalence_bad/in
	PLACED_DB=$(PLACED_DB) NETLIST_DIR=$(CI_DIR)/equivalence_bad/in SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
		$(PNR) scripts/write_netlist.tcl > $(CI_DIR)/equivalence_bad/netlist.log 2>&1 || (tail -20 $(CI_DIR)/equivalence_bad/netlist.log; exit 1)
	tests/cases/spoiled_netlist.sh $(CI_DIR)/equivalence_bad/in/uwbrx_chip_compared.v
	if SCAN_OUTPUTS="$(SCAN_OUTPUTS)" $(EQUIV) $(CI_DIR)/equivalence_bad $(SDC) $(RTL); then \
		echo "FAIL: the equivalence check passed a changed gate"; exit 1; \
	fi
	grep -q '^EQUIV FAIL: exit 1$$' $(CI_DIR)/equivalence_bad/result.txt
	@echo "PASS: the equivalence check found the changed gate"

early: place
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early$(GRADE_SUFFIX)

# the 160 MHz grade's constraints on the default grade's placement, which the grade's own keys would rebuild
early-160: place
	mkdir -p $(CI_DIR)
	signoff run signoff/uwbrx_160.toml --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early_160

# control outputs known after reset, in four states
xcheck:
	SIM="$(SIM)" scripts/reset_xcheck.sh $(CI_DIR)/xcheck

# the same with the resets left unknown must fail
xcheck-bad:
	if SIM="$(SIM)" scripts/reset_xcheck.sh $(CI_DIR)/xcheck_bad +no_reset; then \
		echo "FAIL: the reset check passed without a reset"; exit 1; \
	fi
	grep -q '^XCHECK FAIL$$' $(CI_DIR)/xcheck_bad/run.log
	@echo "PASS: the reset check failed without a reset"

size: synth
	tclsh scripts/size_report.tcl $(SYNTH_DIR)/cell_count.rpt rtl/uwbrx_core.v

# data runs of the bench at the smallest, planned and largest tap counts
TAPS = 8 16 32
TAPS_TESTS = frames edges impairments timing data

sim-taps:
	failed=0; \
	for taps in $(TAPS); do \
		THREADS=$(THREADS) TAPS_TESTS="$(TAPS_TESTS)" scripts/sim_taps.sh $$taps $(CI_DIR)/taps$$taps || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# each tests/cases/bench_fault_*.sed spoils a copy of the RTL, and its named bench run must fail
.PHONY: bench-faults bench-simulators

bench-faults:
	THREADS=$(THREADS) scripts/bench_faults.sh $(CI_DIR)/bench_faults

# the nine runs on seeds 1 to 9, and frames, edges and timing on 11 to 20, print the same lines in
# Verilator and in the four-state simulator
SIM_JOBS ?= 1

bench-simulators:
	THREADS=$(THREADS) JOBS=$(SIM_JOBS) SIM="$(SIM)" SIM_OPTIONS="$(SIM_GATE_OPTIONS)" \
		scripts/bench_simulators.sh $(CI_DIR)/bench_simulators

# the 20 ppm data timing over 27000 data symbols, about 28 ms of simulated time, too long for
# sign-off's bench and so outside CI
BENCH_LONG_DIR = $(CI_DIR)/bench_long
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_LONG_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_FILE))

.PHONY: bench-long

bench-long:
	rm -rf $(BENCH_LONG_DIR)
	mkdir -p $(BENCH_LONG_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		-DFUNCTIONAL --top-module tb_uwbrx --Mdir $(BENCH_LONG_DIR)/obj -o bench -j $(THREADS) \
		--output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		scripts/sim_cells.v $(addprefix $(KIT_SRAM)/,$(addsuffix .v,$(BENCH_LONG_MACROS))) $(RTL) $(BENCH_FILES) \
		> $(BENCH_LONG_DIR)/build.log 2>&1 || (tail -20 $(BENCH_LONG_DIR)/build.log; exit 1)
	timeout 1800 $(BENCH_LONG_DIR)/obj/bench +test=drift_long +seed=11 +period_ns=$(CORE_PERIOD) \
		> $(BENCH_LONG_DIR)/run.log 2>&1 || true
	grep 'BENCH FAIL \[\|loop offset\|us simulated' $(BENCH_LONG_DIR)/run.log | tail -12
	grep -q '^BENCH PASS$$' $(BENCH_LONG_DIR)/run.log

# stops from the pins in the cycle in which the output buffer takes a CIR segment request, at the
# grade's core period and outside the design files, because the run adds about 2.5 ms of simulated
# time; the bad form runs it on a copy of the RTL with the abort before the mend and must fail
BENCH_ABORT_DIR = $(CI_DIR)/bench_abort$(GRADE_SUFFIX)
BENCH_ABORT_RUN = +test=abort_scan +seed=12 +period_ns=$(CORE_PERIOD)
BENCH_ABORT_OLD = tests/cases/formal_segment_abort_granted_only.sed

# bench build into $(1), from the RTL files $(2)
define build_bench
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		-DFUNCTIONAL --top-module tb_uwbrx --Mdir $(1)/obj -o bench -j $(THREADS) \
		--output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		scripts/sim_cells.v $(addprefix $(KIT_SRAM)/,$(addsuffix .v,$(BENCH_LONG_MACROS))) $(2) $(BENCH_FILES) \
		> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

.PHONY: bench-abort bench-abort-bad

bench-abort:
	$(call build_bench,$(BENCH_ABORT_DIR),$(RTL))
	timeout 600 $(BENCH_ABORT_DIR)/obj/bench $(BENCH_ABORT_RUN) > $(BENCH_ABORT_DIR)/run.log 2>&1 || true
	grep 'BENCH FAIL \[\|stop sent\|us simulated' $(BENCH_ABORT_DIR)/run.log | tail -30
	grep -q '^BENCH PASS$$' $(BENCH_ABORT_DIR)/run.log

bench-abort-bad:
	rm -rf $(BENCH_ABORT_DIR)_bad
	mkdir -p $(BENCH_ABORT_DIR)_bad
	cp -r rtl $(BENCH_ABORT_DIR)_bad/rtl
	sed -i -f $(BENCH_ABORT_OLD) $(BENCH_ABORT_DIR)_bad/rtl/cir_dump.v $(BENCH_ABORT_DIR)_bad/rtl/out_buffer.v
	! cmp -s rtl/cir_dump.v $(BENCH_ABORT_DIR)_bad/rtl/cir_dump.v
	! cmp -s rtl/out_buffer.v $(BENCH_ABORT_DIR)_bad/rtl/out_buffer.v
	$(call build_bench,$(BENCH_ABORT_DIR)_bad/bench,$(BENCH_ABORT_DIR)_bad/rtl/*.v)
	timeout 600 $(BENCH_ABORT_DIR)_bad/bench/obj/bench $(BENCH_ABORT_RUN) > $(BENCH_ABORT_DIR)_bad/run.log 2>&1 || true
	grep 'BENCH FAIL \[\|stop sent\|us simulated' $(BENCH_ABORT_DIR)_bad/run.log | tail -30
	grep -q '^BENCH FAIL \[.*abort scan, attempt [0-9]*: no reply to the read of ID within 5 us' $(BENCH_ABORT_DIR)_bad/run.log
	@echo "PASS: the abort scan failed on the RTL before the mend"

FORMAL = $(wildcard scripts/formal/*.sby)
FORMAL_DIR = $(CI_DIR)/formal
FORMAL_TIMEOUT = 900
FORMAL_MONITOR = scripts/formal/grant_monitor.sh

.PHONY: formal-bad formal-monitor

# the proofs, the grant monitor over the bench and the spoiled inputs; every
# part runs, and a proof that ends undecided or times out fails
formal:
	@if [ -z "$(FORMAL)" ]; then echo "FAIL: no .sby file under scripts/formal"; exit 1; fi
	@mkdir -p $(FORMAL_DIR); failed=0; \
	for job in $(FORMAL); do \
		name=$$(basename $$job .sby); start=$$(date +%s); status=0; \
		timeout $(FORMAL_TIMEOUT) sby -f -j $(THREADS) --prefix $(FORMAL_DIR)/$$name $$job > $(FORMAL_DIR)/$$name.log 2>&1 \
			|| status=$$?; \
		if [ $$status -eq 0 ]; then \
			echo "PASS  $$name, $$(( $$(date +%s) - start )) s"; \
		else \
			grep 'summary\|DONE' $(FORMAL_DIR)/$$name.log | tail -5; \
			echo "FAIL  $$name, status $$status"; failed=$$((failed + 1)); \
		fi; \
	done; \
	$(MAKE) --no-print-directory formal-monitor || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory formal-bad || failed=$$((failed + 1)); \
	echo "formal: $$failed failed"; [ $$failed -eq 0 ]

# the loop proof alone, the gate of every RTL step
LOOP_PROOFS = $(wildcard scripts/formal/loop_check*.sby)

.PHONY: formal-loop

formal-loop:
	@if [ -z "$(LOOP_PROOFS)" ]; then echo "FAIL: no loop proof under scripts/formal"; exit 1; fi
	@mkdir -p $(FORMAL_DIR); failed=0; \
	for job in $(LOOP_PROOFS); do \
		name=$$(basename $$job .sby); status=0; \
		timeout $(FORMAL_TIMEOUT) sby -f -j $(THREADS) --prefix $(FORMAL_DIR)/$$name $$job > $(FORMAL_DIR)/$$name.log 2>&1 \
			|| status=$$?; \
		if [ $$status -eq 0 ]; then echo "PASS  $$name"; else echo "FAIL  $$name, status $$status"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# the template reader never requests in a cycle with an accumulation read
formal-monitor:
	SIM="$(SIM)" $(FORMAL_MONITOR) $(FORMAL_DIR)/monitor

# each spoiled task must end in a counterexample, and the monitor must flag
# a template build during accumulation
formal-bad:
	@mkdir -p $(FORMAL_DIR)/bad; failed=0; spoiled=0; \
	for job in $(FORMAL); do \
		name=$$(basename $$job .sby); \
		tasks=$$(sby --dumptasks $$job | grep '^spoiled'); \
		if [ -z "$$tasks" ]; then echo "SKIP  $$name, no spoiled task"; continue; fi; \
		for task in $$tasks; do \
			spoiled=$$((spoiled + 1)); start=$$(date +%s); status=0; \
			timeout $(FORMAL_TIMEOUT) sby -f -j $(THREADS) --prefix $(FORMAL_DIR)/bad/$$name $$job $$task \
				> $(FORMAL_DIR)/bad/$${name}_$$task.log 2>&1 || status=$$?; \
			if [ $$status -eq 0 ] && [ -f $(FORMAL_DIR)/bad/$${name}_$$task/FAIL ]; then \
				echo "PASS  $$name $$task, $$(grep -o 'failed assertion.*' $(FORMAL_DIR)/bad/$${name}_$$task.log | head -1), $$(( $$(date +%s) - start )) s"; \
			else \
				grep 'summary\|DONE' $(FORMAL_DIR)/bad/$${name}_$$task.log | tail -5; \
				echo "FAIL  $$name $$task, status $$status and no counterexample"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	if [ $$spoiled -eq 0 ]; then echo "FAIL: no spoiled task under scripts/formal"; failed=$$((failed + 1)); fi; \
	if SIM="$(SIM)" MONITOR_TESTS=frames $(FORMAL_MONITOR) $(FORMAL_DIR)/bad/monitor \
			tests/cases/formal_template_during_accumulation.sed rx_control.v > $(FORMAL_DIR)/bad/monitor.log 2>&1; then \
		echo "FAIL  grant monitor passed a template build during accumulation"; failed=$$((failed + 1)); \
	elif grep -q '^MONITOR .*: FAIL, the template reader requested during an accumulation read' $(FORMAL_DIR)/bad/monitor.log; then \
		echo "PASS  grant monitor flagged a template build during accumulation"; \
	else \
		tail -5 $(FORMAL_DIR)/bad/monitor.log; \
		echo "FAIL  grant monitor failed without flagging the template build"; failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ]

# whole sign-off from the sources: the layout to GDS with its views, the sign-off command and the
# project's own checks; every step runs, and any failure fails
SIGNOFF_OWN = check-layout check-bad-layout scan-shift scan-shift-mutant23 xcheck formal size density density-windows sim-taps clock-report \
	eco-mode-probe eco-mode-probe-bad
SIGNOFF_DIR = $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS ?= $(THREADS)

# the installed tools that the flow and the checks call
INSTALLED_TOOLS = signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(PICTURE_TOOL) sby verilator klayout

.PHONY: signoff tools-check

tools-check:
	@missing=""; \
	for command in $(INSTALLED_TOOLS); do \
		command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi

signoff: layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) || status=1; \
	for step in $(SIGNOFF_OWN); do \
		$(MAKE) --no-print-directory $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	exit $$status
