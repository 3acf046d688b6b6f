# the modes that the ECO stage's hold repair timed, set against one session a mode, on the database before that stage

ECO_PROBE_DIR = $(BUILD)/eco_mode_probe
ECO_PROBE_DB ?= $(FLOW_DIR)/6_route.odb
PROBE_SEQUENCE ?= sessions

# the sessions of each mode alone, then the stage's sequence in the probe's folder $(1): one session a mode, each
# on the database of the one before (sessions), or every mode in one session (single)
define eco_mode_probe
	rm -rf $(1) && mkdir -p $(1)
	for session in $(MODES); do \
		PROBE_SESSION=$$session PROBE_DIR=$(1) PROBE_DB=$(ECO_PROBE_DB) $(PNR) scripts/eco_mode_probe.tcl \
			> $(1)/$$session.log 2>&1 || { tail -20 $(1)/$$session.log; exit 1; }; \
	done
	$(if $(filter single,$(2)), \
		PROBE_SESSION=sequence PROBE_SEQUENCE=single PROBE_DIR=$(1) PROBE_DB=$(ECO_PROBE_DB) \
			$(PNR) scripts/eco_mode_probe.tcl > $(1)/sequence.log 2>&1 || { tail -20 $(1)/sequence.log; exit 1; }, \
		input=$(ECO_PROBE_DB); \
		for mode in $(MODES); do \
			PROBE_SESSION=sequence PROBE_SEQUENCE=sessions PROBE_MODE=$$mode PROBE_DB=$$input \
				PROBE_OUTPUT=$(1)/sequence_$$mode.odb PROBE_DIR=$(1) $(PNR) scripts/eco_mode_probe.tcl \
				> $(1)/sequence_$$mode.log 2>&1 || { tail -20 $(1)/sequence_$$mode.log; exit 1; }; \
			input=$(1)/sequence_$$mode.odb; \
		done)
	test "$$(grep -c '^result ' $(1)/sequence.rpt)" -eq $(words $(MODES)) \
		|| { echo "FAIL: $(1)/sequence.rpt has no result for every mode"; exit 1; }
	grep -h '^modes \|^result ' $(1)/sequence.rpt
endef

# every mode must read its own constraints and be timed on its own scenes alone
probe_mismatch = awk '/^result / && ($$2 != $$4 || $$2 != $$6)' $(1)/sequence.rpt

.PHONY: eco-mode-probe eco-mode-probe-bad

eco-mode-probe:
	$(call eco_mode_probe,$(ECO_PROBE_DIR),$(PROBE_SEQUENCE))
	test -z "$$($(call probe_mismatch,$(ECO_PROBE_DIR)))" \
		|| { echo "FAIL: a mode is not timed on its own scenes"; $(call probe_mismatch,$(ECO_PROBE_DIR)); exit 1; }
	echo "PASS: every mode read its own constraints and was timed on its own scenes"

# the old single session must be seen to time a mode on another mode's scenes
eco-mode-probe-bad:
	$(call eco_mode_probe,$(ECO_PROBE_DIR)_single,single)
	test -n "$$($(call probe_mismatch,$(ECO_PROBE_DIR)_single))" \
		|| { echo "FAIL: the probe passed every mode of the single session"; exit 1; }
	echo "PASS: the probe flags the single session:"; $(call probe_mismatch,$(ECO_PROBE_DIR)_single)
