# hand-off views, included by the Makefile

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_WORK = $(HANDOFF_DIR)_work
IR_DIR ?= $(BUILD)/ir
CLOCK_DIR = $(BUILD)/clock_report
RUN_NAME ?= unnamed
RUN_COMMIT := $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),+uncommitted)
RUN_ENV = FLOW_BUILD=$(HANDOFF_FLOW) RUN_NAME=$(RUN_NAME) RUN_COMMIT=$(RUN_COMMIT)

# the kit's extraction rules, the file that sign-off reads
RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SCALE = slow 1.12 typ 1 fast 0.88
CORNERS = slow typ fast
MODES = func $(patsubst constraints/uwbrx_%.sdc,%,$(TEST_SDC))
# a mode's constraints in a shell loop over $$mode
MODE_SDC = $$([ $$mode = func ] && echo $(SDC) || echo constraints/uwbrx_$$mode.sdc)
TIMING_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),reports/timing_$(mode)_$(corner).rpt))
HANDOFF_VIEWS = uwbrx_chip.gds uwbrx_chip.lef uwbrx_chip.v uwbrx_chip_pg.v uwbrx_chip_compared.v \
	$(foreach corner,$(CORNERS),uwbrx_chip_$(corner).spef uwbrx_chip_$(corner).lib) \
	$(foreach mode,$(MODES),sdc/uwbrx_$(mode).sdc) sdc/$(notdir $(SDC_COMMON)) pad_list.csv $(TIMING_REPORTS) reports/clock.rpt reports/equivalence.txt reports/inputs.sha256

# the Makefile's key leaves these scripts out, so they count by date
HANDOFF_SCRIPTS = flow/handoff_timing.tcl scripts/clock_report.tcl scripts/clock_latency.tcl scripts/write_netlist.tcl

.PHONY: handoff-views clock-report handoff-bad

$(STAMPS)/handoff-$(HANDOFF_KEY): $(HANDOFF_SCRIPTS) | pad_list ir-report $(STAMPS)/gds-$(GDS_KEY)
	$(MAKE) --no-print-directory handoff-views
	$(call stamp,handoff)

# each corner's views in a session of their own, from the kit's extraction rules with the corner's capacitance
# scale: $(1) folder, $(2) views of every corner, $(3) views of the typical corner alone, $(4) folder for logs
define corner_views
	set -- $(RC_SCALE); while [ $$# -gt 0 ]; do \
		views="$(2)"; [ $$1 = typ ] && views="$$views $(3)"; \
		$(RUN_ENV) HANDOFF_DIR=$(1) VIEW_CORNER=$$1 HANDOFF_VIEWS="$$views" HANDOFF_RULES=$(RC_RULES) HANDOFF_CAP_SCALE=$$2 \
			$(PNR) flow/handoff.tcl > $(4)/views_$$1.log 2>&1 || { tail -20 $(4)/views_$$1.log; exit 1; }; \
		shift 2; \
	done
endef

# clock rows of each mode at each corner, a session apiece, from the SPEF files in $(1), into $(2)/clock.rpt
define clock_table
	rm -f $(2)/clock.rpt $(2)/clock_table.part $(2)/clock_macros.part
	for mode in $(MODES); do for corner in $(CORNERS); do \
		$(RUN_ENV) VIEW_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SDC=$(MODE_SDC) \
			CLOCK_SPEF=$(1)/uwbrx_chip_$$corner.spef CLOCK_TABLE=$(2)/clock_table.part CLOCK_MACROS=$(2)/clock_macros.part \
			$(PNR) scripts/clock_report.tcl > $(2)/clock_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(2)/clock_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(2)/clock_table.part $(2)/clock_macros.part > $(2)/clock.rpt
endef

handoff-views:
	test -n "$(RUN_COMMIT)" || { echo "FAIL: no commit to name the hand-off by"; exit 1; }
	for input in final.odb final.gds 5_place.odb; do \
		test -s $(HANDOFF_FLOW)/$$input || { echo "FAIL: no $$input in $(HANDOFF_FLOW)"; exit 1; }; \
	done
	test -d $(IR_DIR) && test -n "$$(ls -A $(IR_DIR))" || { echo "FAIL: no IR report in $(IR_DIR)"; exit 1; }
	empty=$$(find $(IR_DIR) -type f -empty); test -z "$$empty" || { echo "FAIL: empty IR report files: $$empty"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/ir $(HANDOFF_WORK)
	{ echo "run $(RUN_NAME), commit $(RUN_COMMIT)"; \
		cd $(HANDOFF_FLOW) && sha256sum final.odb final.gds 5_place.odb; } > $(HANDOFF_DIR)/reports/inputs.sha256

	$(call corner_views,$(HANDOFF_DIR),parasitics model,abstract netlist,$(HANDOFF_WORK))
	cmp $(HANDOFF_DIR)/uwbrx_chip.v $(HANDOFF_FLOW)/final.v || { echo "FAIL: the routed netlist differs from the flow's"; exit 1; }

	PLACED_DB=$(HANDOFF_FLOW)/5_place.odb NETLIST_DIR=$(HANDOFF_WORK)/equivalence/in SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
		$(PNR) scripts/write_netlist.tcl > $(HANDOFF_WORK)/compared.log 2>&1 || { tail -20 $(HANDOFF_WORK)/compared.log; exit 1; }
	SCAN_OUTPUTS="$(SCAN_OUTPUTS)" $(EQUIV) $(HANDOFF_WORK)/equivalence $(SDC) $(RTL) > $(HANDOFF_WORK)/equivalence.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/equivalence.log; exit 1; }
	{ echo "run $(RUN_NAME), commit $(RUN_COMMIT)"; cat $(HANDOFF_WORK)/equivalence/result.txt; } > $(HANDOFF_DIR)/reports/equivalence.txt
	cp $(HANDOFF_WORK)/equivalence/in/uwbrx_chip_compared.v $(HANDOFF_DIR)/

	for mode in $(MODES); do for corner in $(CORNERS); do \
		$(RUN_ENV) VIEW_CORNER=$$corner TIMING_MODE=$$mode TIMING_SDC=$(MODE_SDC) \
			TIMING_SPEF=$(HANDOFF_DIR)/uwbrx_chip_$$corner.spef TIMING_REPORT=$(HANDOFF_DIR)/reports/timing_$${mode}_$$corner.rpt \
			$(PNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(call clock_table,$(HANDOFF_DIR),$(HANDOFF_WORK))
	cp $(HANDOFF_WORK)/clock.rpt $(HANDOFF_DIR)/reports/

	cp $(HANDOFF_FLOW)/final.gds $(HANDOFF_DIR)/uwbrx_chip.gds
	cp $(SDC) $(HANDOFF_DIR)/sdc/uwbrx_func.sdc
	cp $(SDC_COMMON) $(TEST_SDC) $(HANDOFF_DIR)/sdc/
	cp doc/pad_list.csv $(HANDOFF_DIR)/
	cp -r $(IR_DIR)/. $(HANDOFF_DIR)/ir/

	for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF_DIR)/$$view || { echo "FAIL: no $$view in $(HANDOFF_DIR)"; exit 1; }; \
	done
	test -z "$$(find $(HANDOFF_DIR)/ir -type f -empty)" && test -n "$$(ls -A $(HANDOFF_DIR)/ir)" \
		|| { echo "FAIL: the IR report in $(HANDOFF_DIR)/ir is missing or empty"; exit 1; }
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF_DIR)/reports && grep '^all ' $(subst reports/,,$(TIMING_REPORTS))
	@echo "hand-off of run $(RUN_NAME) in $(HANDOFF_DIR)"

# the clock table alone, from parasitics extracted here
clock-report:
	test -n "$(RUN_COMMIT)" || { echo "FAIL: no commit to name the report by"; exit 1; }
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(call corner_views,$(CLOCK_DIR),parasitics,,$(CLOCK_DIR))
	$(call clock_table,$(CLOCK_DIR),$(CLOCK_DIR))
	cat $(CLOCK_DIR)/clock.rpt

# the hand-off must stop on a missing or empty IR report and on a routed netlist that is not the flow's
HANDOFF_BAD = $(BUILD)/handoff_bad

handoff-bad:
	tests/cases/bad_handoff.sh $(HANDOFF_FLOW) $(HANDOFF_BAD)
	for case in no_ir:flow:"no IR report" empty_ir:flow:"empty IR report files" ir:changed_netlist:"routed netlist differs"; do \
		ir=$${case%%:*}; rest=$${case#*:}; flow=$${rest%%:*}; message=$${rest#*:}; \
		if $(MAKE) --no-print-directory handoff-views HANDOFF_FLOW=$(HANDOFF_BAD)/$$flow HANDOFF_DIR=$(HANDOFF_BAD)/out \
				IR_DIR=$(HANDOFF_BAD)/$$ir > $(HANDOFF_BAD)/$$ir-$$flow.log 2>&1; then \
			echo "FAIL: the hand-off passed $$ir with $$flow"; exit 1; \
		fi; \
		grep -q "^FAIL: .*$$message" $(HANDOFF_BAD)/$$ir-$$flow.log || { echo "FAIL: $$ir with $$flow stopped for another reason"; \
			tail -5 $(HANDOFF_BAD)/$$ir-$$flow.log; exit 1; }; \
	done
	@echo "PASS: the hand-off stopped on every spoiled input"
