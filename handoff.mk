# hand-off views, included by the Makefile

# views for the hand-off, each corner's timing model from a session with that corner alone
HANDOFF_DIR = $(BUILD)/handoff
RC_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_SCALE = slow 1.11 typ 1.0 fast 0.89
$(STAMPS)/handoff-$(HANDOFF_KEY): | pad_list $(STAMPS)/gds-$(GDS_KEY)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/sdc
	set -- $(RC_SCALE); while [ $$# -gt 0 ]; do \
		flow/scale_rules.py $(RC_RULES) $$2 $(FLOW_DIR)/rules_$$1.rules > /dev/null || exit 1; \
		HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$$1 HANDOFF_RULES=$(FLOW_DIR)/rules_$$1.rules $(PNR) flow/handoff.tcl \
			> $(FLOW_DIR)/handoff_$$1.log 2>&1 || (tail -20 $(FLOW_DIR)/handoff_$$1.log; exit 1) || exit 1; \
		shift 2; \
	done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/uwbrx_chip.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/uwbrx_chip.v
	cp $(SDC) $(TEST_SDC) $(HANDOFF_DIR)/sdc/
	cp doc/pad_list.csv $(HANDOFF_DIR)/
	for view in uwbrx_chip.gds uwbrx_chip.v uwbrx_chip.lef uwbrx_chip_slow.spef uwbrx_chip_typ.spef uwbrx_chip_fast.spef \
		uwbrx_chip_slow.lib uwbrx_chip_typ.lib uwbrx_chip_fast.lib pad_list.csv sdc/uwbrx_func.sdc sdc/uwbrx_shift.sdc \
		sdc/uwbrx_capture.sdc; do \
		test -s $(HANDOFF_DIR)/$$view || (echo "FAIL: no $$view in $(HANDOFF_DIR)"; exit 1) || exit 1; \
	done
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	touch $@
