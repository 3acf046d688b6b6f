# at-speed functional test: a tester pattern from bench runs at the grade's core clock, its replay on the die, and
# the share of the worst setup paths whose launching flop it toggles
include tools/at_speed.mk

AT_SPEED_DIR = $(BUILD)/at_speed
AT_SPEED_PERIOD = 6.25
# the matched filter and accumulators at full rate with their dumps, frames through the leading edge, the loop and
# the data phase, the host port stalled and its packets malformed, and frames with drift and a carrier offset
AT_SPEED_RUNS = workload:1 frames:3 config:8 impairments:5
AT_SPEED_PATTERN = $(AT_SPEED_DIR)/uwbrx_at_speed.pat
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

.PHONY: at-speed-pattern at-speed-pattern-bad at-speed-replay at-speed-replay-bad at-speed-toggle at-speed-toggle-bad

at-speed-pattern: $(AT_SPEED_PATTERN)

$(AT_SPEED_PATTERN): $(RTL) $(AT_SPEED_BENCH) tb/at_speed_recorder.sv design.json scripts/at_speed_pattern.sh \
		scripts/at_speed_files.sh scripts/at_speed_margins.py tools/at_speed.mk at_speed.mk
	SIM="$(AT_SPEED_SIM)" scripts/at_speed_pattern.sh $(AT_SPEED_DIR)/record $@ $(AT_SPEED_PERIOD) $(AT_SPEED_RUNS)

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

at-speed-replay: $(AT_SPEED_PATTERN)
	$(AT_SPEED_REPLAY) $(AT_SPEED_PATTERN) $(AT_SPEED_PERIOD) $(AT_SPEED_DIR)/$(if $(AT_SPEED_NETLIST),replay_netlist,replay) \
		$(or $(AT_SPEED_NETLIST),-)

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
