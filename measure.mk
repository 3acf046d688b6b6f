# size per unit and the measured effect of the register reset values
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_FRAMES ?= 200
MEASURE_DATA_FRAMES ?= 200
MEASURE_SOURCES = tb/uwbrx_model.sv tb/uwbrx_tb_pkg.sv tb/measure_defaults.sv
SIZE_DIR = $(MEASURE_DIR)/size
SIZE_TABLE = runs/size_units.rst

include tools/variants.mk

.PHONY: measure-defaults measure-defaults-bad size-units size-units-bad size-units-top

# first-path and loop figures on the model, in about a minute
measure-defaults:
	mkdir -p $(MEASURE_DIR)/defaults
	timeout 900 $(SIM) $(MEASURE_SOURCES) --top measure_defaults +frames=$(MEASURE_FRAMES) \
		+data_frames=$(MEASURE_DATA_FRAMES) > $(MEASURE_DIR)/defaults/run.log 2>&1 \
		|| (tail -20 $(MEASURE_DIR)/defaults/run.log; exit 1)
	grep '^FIGURE\|^measure:' $(MEASURE_DIR)/defaults/run.log
	tail -1 $(MEASURE_DIR)/defaults/run.log | grep -q '^measure: [0-9]* settings, 0 failed$$'

# a first-path truth moved by one bin must fail the noise-free setting
measure-defaults-bad:
	mkdir -p $(MEASURE_DIR)/defaults_bad
	if timeout 300 $(SIM) $(MEASURE_SOURCES) --top measure_defaults +frames=5 +data_frames=1 +spoil_truth=1 \
			> $(MEASURE_DIR)/defaults_bad/run.log 2>&1; then \
		echo "FAIL: the measurement passed a wrong first-path truth"; exit 1; \
	fi
	grep '^MEASURE FAIL: without noise' $(MEASURE_DIR)/defaults_bad/run.log
	@echo "PASS: the measurement failed on a wrong first-path truth"

# the frozen netlist by unit, beside the first estimate and three other syntheses of the same RTL
size-units: synth
	rm -rf $(SIZE_DIR)
	mkdir -p $(SIZE_DIR)/hierarchy $(SIZE_DIR)/merged $(SIZE_DIR)/relaxed
	$(SYNTH_VARIANT) hierarchy $(SIZE_DIR)/hierarchy $(SDC) $(RTL) > $(SIZE_DIR)/hierarchy/synth.log 2>&1 \
		|| (tail -20 $(SIZE_DIR)/hierarchy/synth.log; exit 1)
	$(SYNTH_VARIANT) merged $(SIZE_DIR)/merged $(SDC) $(RTL) > $(SIZE_DIR)/merged/synth.log 2>&1 \
		|| (tail -20 $(SIZE_DIR)/merged/synth.log; exit 1)
	cp $(SDC) $(SIZE_DIR)/relaxed/relaxed.sdc
	sed -E 's/-period ([0-9.]+|\$$core_period)/-period [expr {2 * \1}]/' $(SDC_COMMON) > $(SIZE_DIR)/relaxed/$(notdir $(SDC_COMMON))
	grep -c 'period \[expr' $(SIZE_DIR)/relaxed/$(notdir $(SDC_COMMON)) | grep -qx 3
	$(SYNTH) $(SIZE_DIR)/relaxed $(SIZE_DIR)/relaxed/relaxed.sdc $(RTL) > $(SIZE_DIR)/relaxed/synth.log 2>&1 \
		|| (tail -20 $(SIZE_DIR)/relaxed/synth.log; exit 1)
	scripts/unit_size.py $(SYNTH_DIR)/uwbrx_chip.v $(SYNTH_DIR)/cell_count.rpt rtl \
		--kept $(SIZE_DIR)/hierarchy/uwbrx_chip.v \
		--variant "registers merged=$(SIZE_DIR)/merged/cell_count.rpt" \
		--variant "clocks at twice their periods=$(SIZE_DIR)/relaxed/cell_count.rpt" --table $(SIZE_TABLE)

# the unit sums must disagree with a count report that has one flop too many
size-units-bad: synth
	mkdir -p $(SIZE_DIR)
	tests/cases/size_bad_count.sh $(SYNTH_DIR)/cell_count.rpt $(SIZE_DIR)/bad_count.rpt
	if scripts/unit_size.py $(SYNTH_DIR)/uwbrx_chip.v $(SIZE_DIR)/bad_count.rpt rtl > $(SIZE_DIR)/bad.log 2>&1; then \
		echo "FAIL: the unit sums passed a wrong flop count"; exit 1; \
	fi
	grep '^FAIL: .* flops attributed to units' $(SIZE_DIR)/bad.log
	@echo "PASS: the unit sums disagreed with the wrong count"
	tests/cases/size_top_buffer.py $(SYNTH_DIR)/uwbrx_chip.v $(SYNTH_DIR)/cell_count.rpt \
		$(SIZE_DIR)/floating.v $(SIZE_DIR)/floating.rpt floating
	if scripts/unit_size.py $(SIZE_DIR)/floating.v $(SIZE_DIR)/floating.rpt rtl > $(SIZE_DIR)/floating.log 2>&1; then \
		echo "FAIL: the unit sums passed a cell that reaches no unit and no pad"; exit 1; \
	fi
	grep '^FAIL: no unit reached from or to _900002_' $(SIZE_DIR)/floating.log
	@echo "PASS: the unit sums failed on a cell that reaches no unit and no pad"

# a buffer on test_mode that feeds only the host_tx_data test-mode muxes is counted in the top row
size-units-top: synth
	mkdir -p $(SIZE_DIR)
	tests/cases/size_top_buffer.py $(SYNTH_DIR)/uwbrx_chip.v $(SYNTH_DIR)/cell_count.rpt \
		$(SIZE_DIR)/top.v $(SIZE_DIR)/top.rpt top
	scripts/unit_size.py $(SIZE_DIR)/top.v $(SIZE_DIR)/top.rpt rtl > $(SIZE_DIR)/top.log 2>&1 \
		|| (tail -5 $(SIZE_DIR)/top.log; exit 1)
	scripts/unit_size.py $(SYNTH_DIR)/uwbrx_chip.v $(SYNTH_DIR)/cell_count.rpt rtl > $(SIZE_DIR)/top_before.log
	before=$$(awk '/^clock muxes and scan-out ties/ { print $$7; exit }' $(SIZE_DIR)/top_before.log); \
	after=$$(awk '/^clock muxes and scan-out ties/ { print $$7; exit }' $(SIZE_DIR)/top.log); \
	[ "$$after" -eq "$$((before + 1))" ] || { echo "FAIL: the top row holds $$after instances, not $$before + 1"; exit 1; }
	@echo "PASS: the buffer between pads is counted in the top row"
