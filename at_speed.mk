# at-speed functional test: a tester pattern from bench runs at the grade's core clock, its replay on the die, and
# the share of the worst setup paths whose launching flop it toggles
include tools/at_speed.mk

AT_SPEED_DIR = $(BUILD)/at_speed
AT_SPEED_PERIOD = 6.25
# The matched filter and accumulators at full rate with their dumps, frames through the leading edge, the loop and
# the data phase, the host port stalled and its packets malformed, and frames with drift and a carrier offset.
# The config run takes seed 17, whose time_sync rises come 3.347 ns or more from a sample edge at 12.5 ns, where
# those of seeds 8 and 11 come 1.772 and 2.387 ns from one.
AT_SPEED_RUNS = workload:1 frames:3 config:17 impairments:5
AT_SPEED_PATTERN = $(AT_SPEED_DIR)/uwbrx_at_speed.pat

# The tester's clocks are harmonics of the core clock: clk_sample at two core periods (400 MS/s) and clk_host at
# four, so every sample and host edge falls 3.125 ns, half a core period, from the nearest core edge. That is
# more than a crossing takes on a slow die from its launching flop to the synchronizer's setup. The core clock
# rises at 4.75 ns and every 6.25 ns after. The seeds set the reset release times, and no single set of phases
# keeps the four runs' releases more than 1.13 ns from their clocks, so resets have a margin of their own.
# The runs take 1.25 times as long at 12.5 ns, and their watchdogs are stretched by half. The time_sync pulses
# at the least spacing slide against the sample clock at the bench's own clocks, and on this grid they rise and
# fall in the middle of a sample period instead, 6.25 ns from its edges.
AT_SPEED_HARMONICS = +sample_period_ns=12.5 +host_period_ns=25 +core_phase_ns=1.625 +watchdog_scale=1.5 +time_sync_grid
AT_SPEED_CLOCKS_ARGS = $(AT_SPEED_HARMONICS) +sample_phase_ns=7.875 +host_phase_ns=7.875
AT_SPEED_MARGIN = 3.0
AT_SPEED_RESET_MARGIN = 1.0
AT_SPEED_RECORD = SIM="$(AT_SPEED_SIM)" BENCH_ARGS="$(AT_SPEED_CLOCKS_ARGS)" MARGIN_NS=$(AT_SPEED_MARGIN) \
	RESET_MARGIN_NS=$(AT_SPEED_RESET_MARGIN) scripts/at_speed_pattern.sh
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

# The margins must refuse the seeded phases with the 10.016 ns sample clock, the former 1.25 ns grid, whose edges
# come 0.625 ns from a core edge, the config run on seed 11, the harmonic clocks with the sample phase that
# puts the workload run's sample reset release 0.143 ns from a sample edge, and the config run with its time_sync
# pulses at the least spacing sliding against the sample clock as at the bench's own clocks.
AT_SPEED_GRID_ARGS = +sample_period_ns=10.0 +core_phase_ns=1.125 +sample_phase_ns=7.375 +host_phase_ns=16.125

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
	rm -rf $(AT_SPEED_DIR)/record_margins_bad && mkdir -p $(AT_SPEED_DIR)/record_margins_bad
	for case in seeded grid config_seed_11 sample_release time_sync_sliding; do \
		run=workload:1; args="$(AT_SPEED_CLOCKS_ARGS)"; message="[0-9]* clk_sample edges within"; \
		case $$case in \
			seeded) args="+core_phase_ns=0 +sample_phase_ns=0 +host_phase_ns=0";; \
			grid) args="$(AT_SPEED_GRID_ARGS)";; \
			config_seed_11) run=config:11; message="time_sync rises at [0-9.]* ns, 2.387 ns from a clk_sample edge";; \
			sample_release) args="$(AT_SPEED_HARMONICS) +sample_phase_ns=1.625 +host_phase_ns=7.875"; \
				message="rst_sample_n is released at [0-9.]* ns, 0.143 ns from a clk_sample edge";; \
			time_sync_sliding) run=config:17; args="$(filter-out +time_sync_grid,$(AT_SPEED_CLOCKS_ARGS))"; \
				message="time_sync rises at [0-9.]* ns, 1.000 ns from a clk_sample edge";; \
		esac; \
		work=$(AT_SPEED_DIR)/record_margins_bad/$$case; \
		if SIM="$(AT_SPEED_SIM)" BENCH_ARGS="$$args" MARGIN_NS=$(AT_SPEED_MARGIN) RESET_MARGIN_NS=$(AT_SPEED_RESET_MARGIN) \
				scripts/at_speed_pattern.sh $$work $$work/bad.pat $(AT_SPEED_PERIOD) $$run > $$work.log 2>&1; then \
			echo "FAIL: the pattern was written with the $$case clocks"; exit 1; \
		fi; \
		grep -m1 "^AT-SPEED MARGINS FAIL: burst $${run%%:*}: $$message" $$work.log \
			|| { echo "FAIL: the $$case clocks were refused for another reason"; tail -3 $$work.log; exit 1; }; \
		test ! -e $$work/bad.pat || { echo "FAIL: a pattern was written without its margins"; exit 1; }; \
	done
	@echo "PASS: the recorder refused the seeded, grid, config_seed_11, sample_release and time_sync_sliding clocks"

at-speed-replay: $(AT_SPEED_PATTERN)
	$(AT_SPEED_REPLAY) $(AT_SPEED_PATTERN) $(AT_SPEED_PERIOD) $(AT_SPEED_DIR)/$(if $(AT_SPEED_NETLIST),replay_netlist,replay) \
		$(or $(AT_SPEED_NETLIST),-)

# The expected bytes must hold with each clock moved against the others by up to 2.5 ns, as a tester and the
# die's clock trees may place them. Moved by 3.5 ns, past the nearest core edge, they must not.
AT_SPEED_SHIFTS = sample:+2.5 sample:-2.5 host:+2.5 host:-2.5 sample:+1.25,host:-1.25 sample:-2.5,host:+2.5 \
	sample:+2.5,host:+2.5 core:+2.5 core:-2.5
AT_SPEED_SHIFT_BAD = 3.5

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
			+at_speed_shift_sample_ns=$(AT_SPEED_SHIFT_BAD) > $(AT_SPEED_DIR)/shifts_bad.log 2>&1; then \
		echo "FAIL: the expected bytes held with the sample clock $(AT_SPEED_SHIFT_BAD) ns later"; exit 1; \
	fi
	grep -m1 '^AT-SPEED FAIL .*burst [a-z]*: host byte [0-9]* at host edge' $(AT_SPEED_DIR)/shifts_bad/replay.log \
		|| { echo "FAIL: the replay failed for another reason"; tail -3 $(AT_SPEED_DIR)/shifts_bad.log; exit 1; }
	@echo "PASS: the expected bytes changed with the sample clock $(AT_SPEED_SHIFT_BAD) ns later"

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
