# the modes that the ECO stage's hold repair timed, set against one session a mode, on the database before that stage

ECO_PROBE_DIR = $(BUILD)/eco_mode_probe
ECO_PROBE_DB ?= $(FLOW_DIR)/6_route.odb

.PHONY: eco-mode-probe

eco-mode-probe:
	rm -rf $(ECO_PROBE_DIR) && mkdir -p $(ECO_PROBE_DIR)
	for session in $(MODES) sequence; do \
		PROBE_SESSION=$$session PROBE_DIR=$(ECO_PROBE_DIR) PROBE_DB=$(ECO_PROBE_DB) $(PNR) scripts/eco_mode_probe.tcl \
			> $(ECO_PROBE_DIR)/$$session.log 2>&1 || { tail -20 $(ECO_PROBE_DIR)/$$session.log; exit 1; }; \
	done
	test "$$(grep -c '^result ' $(ECO_PROBE_DIR)/sequence.rpt)" -eq $(words $(MODES)) \
		|| { echo "FAIL: $(ECO_PROBE_DIR)/sequence.rpt has no result for every mode"; exit 1; }
	grep -h '^modes \|^result ' $(ECO_PROBE_DIR)/sequence.rpt
