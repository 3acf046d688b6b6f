# the trial floorplan of release 2.0: the notch held at the size that the next revision's ADC needs, built
# through the clock trees in a folder of its own, so that each RTL step is timed on one fixed floorplan
TRIAL_NOTCH = 540
TRIAL_DIR = $(BUILD)/trial

.PHONY: trial

trial: synth
	$(MAKE) --no-print-directory cts FLOW_DIR=$(TRIAL_DIR)/flow STAMPS=$(TRIAL_DIR)/stamps NOTCH_SIZE=$(TRIAL_NOTCH) \
		SYNTH_STAMPS=$(STAMPS)
	grep 'notch\|utilization' $(TRIAL_DIR)/flow/floorplan.log
	cat $(TRIAL_DIR)/flow/place_timing.rpt $(TRIAL_DIR)/flow/cts_timing.rpt $(TRIAL_DIR)/flow/cts_ports.rpt
