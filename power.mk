# static drop on the routed grid from the core supply pads, included by the Makefile
include tools/activity.mk

IR_DIR ?= $(BUILD)/ir
IR_WORK = $(IR_DIR)_work
IR_FLOW ?= $(if $(HANDOFF_FLOW),$(HANDOFF_FLOW),$(FLOW_DIR))
# the final layout, or an earlier stage whose netlist and estimated parasitics make stage-views writes
IR_STAGE ?= final
IR_SIM = $(IR_WORK)/sim
RUN_NAME ?= unnamed
RUN_COMMIT ?= $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),+uncommitted)

# the specification's budget: 2 % at 1.25 times the peak workload's power, so 1.6 % at its own power
IR_WORKLOAD = +test=workload +seed=1 +period_ns=$(CORE_PERIOD)
IR_SUPPLY = 1.2
IR_LIMIT = 1.6
IR_SCALE = 1.25
IR_SCALED_LIMIT = 2.0
# least share of the signal pins, in %, whose activity comes from the simulation
IR_MIN_ANNOTATED = 95
IR_ENV = IR_DB=$(IR_FLOW)/$(IR_STAGE).odb IR_SPEF=$(IR_FLOW)/$(IR_STAGE).spef IR_SAIF=$(IR_SIM)/workload.saif IR_PAD_LIST=doc/pad_list.csv \
	IR_WINDOW=$(IR_SIM)/window.txt IR_WORKLOAD="$(IR_WORKLOAD)" IR_WORK=$(IR_WORK) IR_SUPPLY=$(IR_SUPPLY) \
	IR_LIMIT=$(IR_LIMIT) IR_SCALE=$(IR_SCALE) IR_SCALED_LIMIT=$(IR_SCALED_LIMIT) IR_MIN_ANNOTATED=$(IR_MIN_ANNOTATED) \
	RUN_NAME=$(RUN_NAME) RUN_COMMIT=$(RUN_COMMIT)

# the bench's workload on the routed netlist, and its toggle counts over the peak window
IR_WORKLOAD_RUN = SIM="$(SIM) $(SIM_GATE_OPTIONS)" ACTIVITY="$(ACTIVITY)" \
	scripts/ir_workload.sh $(IR_FLOW)/$(IR_STAGE).v $(IR_SIM) $(IR_WORKLOAD)

.PHONY: ir-report ir-pictures ir-report-bad power-compare stage-views

stage-views:
	STAGE_DB=$(IR_FLOW)/$(IR_STAGE).odb $(PNR) scripts/stage_views.tcl

ir-report:
	test -n "$(RUN_COMMIT)" || { echo "IR FAIL: no commit to name the report by"; exit 1; }
	for input in $(IR_STAGE).odb $(IR_STAGE).spef $(IR_STAGE).v; do \
		test -s $(IR_FLOW)/$$input || { echo "IR FAIL: no $$input in $(IR_FLOW)"; exit 1; }; \
	done
	$(IR_WORKLOAD_RUN)
	rm -rf $(IR_DIR) $(IR_WORK)/drop.txt && mkdir -p $(IR_DIR) $(IR_WORK)
	$(IR_ENV) IR_DIR=$(IR_DIR) $(PNR) scripts/ir_report.tcl > $(IR_WORK)/report.log 2>&1; status=$$?; \
		if [ -s $(IR_DIR)/ir_report.txt ]; then cat $(IR_DIR)/ir_report.txt; else tail -20 $(IR_WORK)/report.log; fi; \
		for rail in VDD VSS; do \
			name=$$(echo $$rail | tr A-Z a-z); \
			scripts/ir_map.py $$rail $(IR_DIR) $(IR_WORK) $(RUN_NAME) $(IR_LIMIT) $(IR_DIR)/ir_$$name.png || status=1; \
		done; \
		[ $$status -eq 0 ] && grep -q '^IR PASS' $(IR_DIR)/ir_report.txt

# the small drop maps in doc/ are copied from the last report
ir-pictures: ir-report
	cp $(IR_DIR)/ir_vdd.png doc/ir_vdd.png
	cp $(IR_DIR)/ir_vss.png doc/ir_vss.png

# the report must fail on feeds from one pad alone, on a source moved off its feed point and on a line cut short;
# the activity of the last report serves
$(IR_SIM)/workload.saif:
	$(IR_WORKLOAD_RUN)

ir-report-bad: $(IR_SIM)/workload.saif
	rm -rf $(IR_WORK)/bad && mkdir -p $(IR_WORK)/bad
	for case in vdd_one_pad:VDD:"VDD feed point of u_pad_vdd_east has no source" \
			vss_moved:VSS:"VSS source at .* lies on no feed point" \
			vdd_cut_short:VDD:"VDD source file: unparsed line"; do \
		name=$${case%%:*}; rest=$${case#*:}; rail=$${rest%%:*}; message=$${rest#*:}; \
		if env $(IR_ENV) IR_DIR=$(IR_WORK)/bad/$$name IR_VSRC_$$rail=tests/cases/ir_$$name.vsrc \
				$(PNR) scripts/ir_report.tcl > $(IR_WORK)/bad/$$name.log 2>&1; then \
			echo "FAIL: the IR report passed tests/cases/ir_$$name.vsrc"; exit 1; \
		fi; \
		grep -q "^IR FAIL: $$message" $(IR_WORK)/bad/$$name/ir_report.txt \
			|| { echo "FAIL: tests/cases/ir_$$name.vsrc failed for another reason"; tail -5 $(IR_WORK)/bad/$$name.log; exit 1; }; \
		echo "tests/cases/ir_$$name.vsrc:"; grep -E '^IR FAIL|^(VDD|VSS) +([0-9.]+ mW|-)' $(IR_WORK)/bad/$$name/ir_report.txt | sed 's/^/    /'; \
	done
	@echo "PASS: the IR report failed every spoiled source file"

# the routed netlist with the workload's activity, and one scan flop with its clock alone toggling, each in the
# router and in OpenROAD, which count a flop's clock edges differently
POWER_ENV = POWER_NETLIST=$(IR_FLOW)/$(IR_STAGE).v POWER_SPEF=$(IR_FLOW)/$(IR_STAGE).spef POWER_SAIF=$(IR_SIM)/workload.saif

power-compare: $(IR_SIM)/workload.saif
	@line=$$($(POWER_ENV) $(PNR) scripts/power_compare.tcl 2>&1 | grep '^uwbrx_chip, ') && echo "router:   $$line"
	@line=$$($(POWER_ENV) $(TCL) scripts/power_compare.tcl 2>&1 | grep '^uwbrx_chip, ') && echo "OpenROAD: $$line"
	@line=$$($(PNR) scripts/flop_power.tcl 2>&1 | grep '^sg13g2_sdfrbpq_1 at') && echo "router:   $$line"
	@line=$$($(TCL) scripts/flop_power.tcl 2>&1 | grep '^sg13g2_sdfrbpq_1 at') && echo "OpenROAD: $$line"
