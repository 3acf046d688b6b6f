# at-speed functional test: a tester pattern from bench runs at the grade's core clock, its replay on the die, and
# the share of the worst setup paths whose launching flop it toggles
include tools/at_speed.mk

AT_SPEED_DIR = $(BUILD)/at_speed
AT_SPEED_PERIOD = 6.25
# The matched filter and accumulators at full rate with their dumps, frames through the leading edge, the loop and
# the data phase, the host port stalled and its packets malformed, and frames with drift and a carrier offset.
# The config run takes seed 11, because seed 8 raises time_sync 0.143 ns before a sample edge at any phase.
AT_SPEED_RUNS = workload:1 frames:3 config:11 impairments:5
AT_SPEED_PATTERN = $(AT_SPEED_DIR)/uwbrx_at_speed.pat

# Every clock is placed on the tester's 1.25 ns grid. The core clock rises at 4.25 ns and every 6.25 ns after,
# and every sample and host edge falls 0.625 ns from the nearest core edge. The sample clock of 10.0 ns stands in
# for 10.016 ns, which has no common grid with 6.25 ns. The phases also keep each reset's release 1.2 ns or more
# from the edges of its clock in these four runs.
AT_SPEED_SAMPLE_PERIOD = 10.0
AT_SPEED_CLOCKS_ARGS = +sample_period_ns=$(AT_SPEED_SAMPLE_PERIOD) +core_phase_ns=1.125 +sample_phase_ns=7.375 \
	+host_phase_ns=16.125
AT_SPEED_MARGIN = 0.5
AT_SPEED_RECORD = SIM="$(AT_SPEED_SIM)" BENCH_ARGS="$(AT_SPEED_CLOCKS_ARGS)" MARGIN_NS=$(AT_SPEED_MARGIN) \
	scripts/at_speed_pattern.sh
AT_SPEED_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# replay on the RTL, or on the netlist named here (the final netlist, say)
AT_SPEED_NETLIST ?=
AT_SPEED_REPLAY = SIM="$(if $(AT_SPEED_NETLIST),$(AT_SPEED_GATE_SIM),$(AT_SPEED_SIM))" scripts/at_speed_replay.sh

# paths from a placed or routed database, or from the synthesized netlist where none is named
AT_SPEED_DB ?=
AT_SPEED_SDC ?= constraints/uwbrx_func_160.sdc
AT_SPEED_PATHS = 1000
AT_SPEED_CLOCKS ?= $(if $(AT_SPEED_DB),propagated,ideal)
AT_SPEED_PARASITICS ?= $(if $(AT_SPEED_DB),global_routing,none)
AT_SPEED_TOGGLE = $(AT_SPEED_DIR)/toggle

.PHONY: at-speed-pattern at-speed-pattern-bad at-speed-replay at-speed-shifts \
	at-speed-shifts-bad at-speed-replay-bad at-speed-toggle at-speed-toggle-bad

at-speed-pattern: $(AT_SPEED_PATTERN)

$(AT_SPEED_PATTERN): $(RTL) $(AT_SPEED_BENCH) tb/at_speed_recorder.sv design.json scripts/at_speed_pattern.sh \
		scripts/at_speed_files.sh scripts/at_speed_margins.py tools/at_speed.mk at_speed.mk
	$(AT_SPEED_RECORD) $(AT_SPEED_DIR)/record $@ $(AT_SPEED_PERIOD) $(AT_SPEED_RUNS)

# The recorder must refuse a run that leaves the functional mode. The resets run does, with its test-mode cases,
# and it is recorded at the specification's period, where the bench passes it.
at-speed-pattern-bad:
	rm -rf $(AT_SPEED_DIR)/record_bad
	if SIM="$(AT_SPEED_SIM)" scripts/at_speed_pattern.sh $(AT_SPEED_DIR)/record_bad $(AT_SPEED_DIR)/record_bad/resets.pat \
			7.518 resets:7 > $(AT_SPEED_DIR)/record_bad.log 2>&1; then \
		echo "FAIL: the recorder took the resets run"; exit 1; \
	fi
	grep -q '^BENCH PASS$$' $(AT_SPEED_DIR)/record_bad/resets.log || { echo "FAIL: the resets run did not pass at 7.518 ns"; exit 1; }
	grep -m1 '^AT-SPEED RECORD FAIL .*test_mode 1, scan_en [01]: the pattern holds the functional mode alone' \
		$(AT_SPEED_DIR)/record_bad.log || { echo "FAIL: the resets run was refused for another reason"; tail -3 $(AT_SPEED_DIR)/record_bad.log; exit 1; }
	test ! -e $(AT_SPEED_DIR)/record_bad/resets.pat || { echo "FAIL: a pattern was written from the refused run"; exit 1; }
	@echo "PASS: the recorder refused the resets run"
	rm -rf $(AT_SPEED_DIR)/record_margins_bad
	if SIM="$(AT_SPEED_SIM)" BENCH_ARGS="+core_phase_ns=0 +sample_phase_ns=0 +host_phase_ns=0" MARGIN_NS=$(AT_SPEED_MARGIN) \
			scripts/at_speed_pattern.sh $(AT_SPEED_DIR)/record_margins_bad $(AT_SPEED_DIR)/record_margins_bad/workload.pat \
			$(AT_SPEED_PERIOD) workload:1 > $(AT_SPEED_DIR)/record_margins_bad.log 2>&1; then \
		echo "FAIL: the pattern was written with the 10.016 ns sample clock"; exit 1; \
	fi
	grep -m1 '^AT-SPEED MARGINS FAIL: burst workload: [0-9]* clk_sample edges within' $(AT_SPEED_DIR)/record_margins_bad.log \
		|| { echo "FAIL: the 10.016 ns sample clock was refused for another reason"; tail -3 $(AT_SPEED_DIR)/record_margins_bad.log; exit 1; }
	test ! -e $(AT_SPEED_DIR)/record_margins_bad/workload.pat || { echo "FAIL: a pattern was written without its margins"; exit 1; }
	@echo "PASS: the recorder refused the 10.016 ns sample clock"

at-speed-replay: $(AT_SPEED_PATTERN)
	$(AT_SPEED_REPLAY) $(AT_SPEED_PATTERN) $(AT_SPEED_PERIOD) $(AT_SPEED_DIR)/$(if $(AT_SPEED_NETLIST),replay_netlist,replay) \
		$(or $(AT_SPEED_NETLIST),-)

# The expected bytes must hold with each clock moved against the others by up to the margin less 0.1 ns, as a
# tester and the die's clock trees may place them. Moved by 0.7 ns, past the nearest core edge, they must not.
AT_SPEED_SHIFTS = sample:+0.4 sample:-0.4 host:+0.4 host:-0.4 sample:+0.2,host:-0.2 sample:-0.4,host:+0.4 \
	sample:+0.4,host:+0.4 core:+0.4 core:-0.4

at-speed-shifts: $(AT_SPEED_PATTERN)
	rm -rf $(AT_SPEED_DIR)/shifts && mkdir -p $(AT_SPEED_DIR)/shifts
	for shift in $(AT_SPEED_SHIFTS); do \
		name=$$(echo $$shift | tr ':,+' '__p'); \
		args=$$(echo $$shift | tr ',' ' ' | sed 's/\([a-z]*\):\([^ ]*\)/+at_speed_shift_\1_ns=\2/g'); \
		$(AT_SPEED_REPLAY) $(AT_SPEED_PATTERN) $(AT_SPEED_PERIOD) $(AT_SPEED_DIR)/shifts/$$name $(or $(AT_SPEED_NETLIST),-) \
			$$args > $(AT_SPEED_DIR)/shifts/$$name.log 2>&1 \
			|| { echo "FAIL: $$shift"; grep '^AT-SPEED FAIL\|^at_speed_replay: [0-9]' $(AT_SPEED_DIR)/shifts/$$name.log | head -5; exit 1; }; \
		echo "$$shift: $$(grep '^at_speed_replay: [0-9]* of' $(AT_SPEED_DIR)/shifts/$$name.log)"; \
	done
	@echo "PASS: the pattern held with every clock moved"

at-speed-shifts-bad: $(AT_SPEED_PATTERN)
	rm -rf $(AT_SPEED_DIR)/shifts_bad
	if $(AT_SPEED_REPLAY) $(AT_SPEED_PATTERN) $(AT_SPEED_PERIOD) $(AT_SPEED_DIR)/shifts_bad $(or $(AT_SPEED_NETLIST),-) \
			+at_speed_shift_sample_ns=0.7 > $(AT_SPEED_DIR)/shifts_bad.log 2>&1; then \
		echo "FAIL: the expected bytes held with the sample clock 0.7 ns later"; exit 1; \
	fi
	grep -m1 '^AT-SPEED FAIL .*burst [a-z]*: host byte [0-9]* at host edge' $(AT_SPEED_DIR)/shifts_bad/replay.log \
		|| { echo "FAIL: the replay failed for another reason"; tail -3 $(AT_SPEED_DIR)/shifts_bad.log; exit 1; }
	@echo "PASS: the expected bytes changed with the sample clock 0.7 ns later"

# the replay must fail on each spoiled copy of the pattern, with the message of its case
at-speed-replay-bad: $(AT_SPEED_PATTERN)
	rm -rf $(AT_SPEED_DIR)/bad && mkdir -p $(AT_SPEED_DIR)/bad
	for case in spoiled_byte:"host byte 999 at host edge [0-9]* is 0x[0-9a-f]*, expected 0x" \
			no_end:"ends inside burst [a-z_]*, with no end line" \
			nothing_out:"expects no host byte out, so it compares nothing" \
			missing:"can't read the pattern"; do \
		name=$${case%%:*}; message=$${case#*:}; \
		tests/cases/at_speed_spoil.py $$name $(AT_SPEED_PATTERN) $(AT_SPEED_DIR)/bad/$$name.pat || exit 1; \
		if $(AT_SPEED_REPLAY) $(AT_SPEED_DIR)/bad/$$name.pat $(AT_SPEED_PERIOD) $(AT_SPEED_DIR)/bad/$$name \
				$(or $(AT_SPEED_NETLIST),-) > $(AT_SPEED_DIR)/bad/$$name.log 2>&1; then \
			echo "FAIL: the replay passed tests/cases/at_speed_spoil.py $$name"; exit 1; \
		fi; \
		grep -q "^AT-SPEED FAIL.*$$message" $(AT_SPEED_DIR)/bad/$$name/replay.log \
			|| { echo "FAIL: $$name failed for another reason"; tail -5 $(AT_SPEED_DIR)/bad/$$name.log; exit 1; }; \
		echo "$$name: $$(grep -m1 '^AT-SPEED FAIL' $(AT_SPEED_DIR)/bad/$$name/replay.log)"; \
	done
	@echo "PASS: the replay failed every spoiled pattern"

# the worst setup paths and the netlist that they name from one session, the replay on that netlist with its
# toggle counts, and the share
at-speed-toggle: $(AT_SPEED_PATTERN)
	test -n "$(AT_SPEED_DB)" || test -s $(SYNTH_NETLIST) || { echo "AT-SPEED TOGGLE FAIL: no database and no $(SYNTH_NETLIST)"; exit 1; }
	test -s $(AT_SPEED_SDC) || { echo "AT-SPEED TOGGLE FAIL: no constraints $(AT_SPEED_SDC)"; exit 1; }
	rm -rf $(AT_SPEED_TOGGLE) && mkdir -p $(AT_SPEED_TOGGLE)
	PATHS_DIR=$(AT_SPEED_TOGGLE) PATHS_SDC=$(AT_SPEED_SDC) PATHS_COUNT=$(AT_SPEED_PATHS) PATHS_CLOCKS=$(AT_SPEED_CLOCKS) \
		PATHS_PARASITICS=$(AT_SPEED_PARASITICS) $(if $(AT_SPEED_DB),PATHS_DB=$(AT_SPEED_DB),PATHS_NETLIST=$(SYNTH_NETLIST)) \
		$(PNR) scripts/at_speed_paths.tcl > $(AT_SPEED_TOGGLE)/paths.log 2>&1 || { tail -20 $(AT_SPEED_TOGGLE)/paths.log; exit 1; }
	tail -1 $(AT_SPEED_TOGGLE)/paths.log
	SIM="$(AT_SPEED_GATE_SIM)" scripts/at_speed_replay.sh $(AT_SPEED_PATTERN) $(AT_SPEED_PERIOD) $(AT_SPEED_TOGGLE)/replay \
		$(AT_SPEED_TOGGLE)/netlist.v $(call at_speed_activity,$(abspath $(AT_SPEED_TOGGLE))/replay.saif)
	scripts/at_speed_toggle.py $(AT_SPEED_TOGGLE)/netlist.v $(AT_SPEED_TOGGLE)/paths.txt $(AT_SPEED_TOGGLE)/replay.saif \
		at_speed_replay/dut $(AT_SPEED_TOGGLE)/share.rpt

# the share must refuse activity that lacks a launching net and a path line that does not parse
at-speed-toggle-bad:
	for input in netlist.v paths.txt replay.saif; do \
		test -s $(AT_SPEED_TOGGLE)/$$input || { echo "AT-SPEED TOGGLE FAIL: no $$input in $(AT_SPEED_TOGGLE)"; exit 1; }; \
	done
	rm -rf $(AT_SPEED_DIR)/toggle_bad
	for case in activity_missing_net:"no activity for the net" paths_unparsed:"unparsed line"; do \
		name=$${case%%:*}; message=$${case#*:}; \
		tests/cases/at_speed_toggle_spoil.py $$name $(AT_SPEED_TOGGLE) $(AT_SPEED_DIR)/toggle_bad/$$name || exit 1; \
		if scripts/at_speed_toggle.py $(AT_SPEED_TOGGLE)/netlist.v $(AT_SPEED_DIR)/toggle_bad/$$name/paths.txt \
				$(AT_SPEED_DIR)/toggle_bad/$$name/replay.saif at_speed_replay/dut > $(AT_SPEED_DIR)/toggle_bad/$$name.log 2>&1; then \
			echo "FAIL: the toggle share passed tests/cases/at_speed_toggle_spoil.py $$name"; exit 1; \
		fi; \
		grep "^AT-SPEED TOGGLE FAIL: .*$$message" $(AT_SPEED_DIR)/toggle_bad/$$name.log \
			|| { echo "FAIL: $$name failed for another reason"; tail -3 $(AT_SPEED_DIR)/toggle_bad/$$name.log; exit 1; }; \
	done
	@echo "PASS: the toggle share refused every spoiled input"
