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

# setup endpoints of a stage within CLASS_SLACK_MAX of failing, by class of path
CLASS_STAGE ?= 5_3_global_route
CLASS_PARASITICS ?= $(if $(filter 5_3_global_route 6_%,$(CLASS_STAGE)),global_routing,placement)
CLASS_SLACK_MAX ?= 0.5

.PHONY: setup-classes

setup-classes:
	CLASS_DB=$(FLOW_DIR)/$(CLASS_STAGE).odb CLASS_REPORT=$(FLOW_DIR)/$(CLASS_STAGE)_classes.rpt \
		CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) $(PNR) scripts/setup_classes.tcl \
		> $(FLOW_DIR)/$(CLASS_STAGE)_classes.log 2>&1 || (tail -20 $(FLOW_DIR)/$(CLASS_STAGE)_classes.log; exit 1)
	sed -n '1,13p' $(FLOW_DIR)/$(CLASS_STAGE)_classes.rpt
