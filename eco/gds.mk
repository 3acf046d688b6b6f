# the revision's GDS, with the kit's Activ, GatPoly and top metal fill taken from release 1.1

.PHONY: eco1-gds-from eco1-gds-bad

eco1-gds-from: DEF ?= $(ECO1_DIR)/flow/final.def
eco1-gds-from: BASE ?= $(BUILD)/flow
eco1-gds-from: OUT ?= $(ECO1_DIR)/flow
eco1-gds-from: FLOW_DIR = $(OUT)

# the stream script reads OUT/final.def, so another DEF is linked there, never over a real one
eco1-gds-from:
	test -s $(DEF) || (echo "no $(DEF)"; exit 1)
	mkdir -p $(OUT)
	if [ "$(abspath $(DEF))" != "$(abspath $(OUT)/final.def)" ]; then \
		if [ -e $(OUT)/final.def ] && [ ! -L $(OUT)/final.def ]; then echo "$(OUT) holds its own final.def"; exit 1; fi; \
		ln -sfn $(abspath $(DEF)) $(OUT)/final.def; \
	fi
	rm -f $(OUT)/merged.gds $(OUT)/sealed.gds $(OUT)/filled.gds $(OUT)/final.gds $(OUT)/eco_gds.rpt
	$(GDS_MERGE) flow/gds.py > $(OUT)/gds.log 2>&1 || (tail -20 $(OUT)/gds.log; exit 1)
	die=$$(awk '/^die / {print $$2}' $(BASE)/floorplan.txt); test -n "$$die" || exit 1; \
		$(SEAL_RING) -rd width=$$die -rd height=$$die -rd input=$(OUT)/merged.gds \
		-rd output=$(OUT)/sealed.gds > $(OUT)/seal.log 2>&1 || (tail -20 $(OUT)/seal.log; exit 1)
	test -s $(OUT)/sealed.gds || (echo "no sealed.gds"; exit 1)
	ECO_STEP=fill BASE_BUILD=$(BASE) THREADS=$(THREADS) $(OWN_FILL) flow/eco_gds.py \
		> $(OUT)/eco_fill.log 2>&1 || (tail -20 $(OUT)/eco_fill.log; exit 1)
	cat $(OUT)/eco_fill.log
	$(OWN_FILL) flow/fill_metal.py > $(OUT)/fill_metal.log 2>&1 || (tail -20 $(OUT)/fill_metal.log; exit 1)
	cat $(OUT)/fill_metal.log
	ECO_STEP=report BASE_BUILD=$(BASE) THREADS=$(THREADS) $(OWN_FILL) flow/eco_gds.py \
		> $(OUT)/eco_report.log 2>&1 || (tail -20 $(OUT)/eco_report.log; exit 1)
	grep -v '^[A-Za-z].* 0\.000 *0$$' $(OUT)/eco_gds.rpt
	sha256sum $(OUT)/final.gds

# a moved Metal3 wire must pass and change Metal3 and its fill alone, a moved cell must stop the fill step,
# and the release's sealed.gds, which lacks every fill, must fail the report
eco1-gds-bad:
	tests/cases/bad_eco_def.py $(BUILD)/flow/final.def $(ECO1_DIR)/cases
	$(MAKE) eco1-gds-from DEF=$(ECO1_DIR)/cases/wire_moved/final.def OUT=$(ECO1_DIR)/cases/wire_moved
	test "$$(sed -n 's/^changed: //p' $(ECO1_DIR)/cases/wire_moved/eco_gds.rpt)" = "30/0 30/22" || \
		(echo "FAIL: the moved wire changed other layers than Metal3 and its fill"; exit 1)
	if $(MAKE) eco1-gds-from DEF=$(ECO1_DIR)/cases/cell_moved/final.def OUT=$(ECO1_DIR)/cases/cell_moved; then \
		echo "FAIL: the fill step took over the base fill past a moved cell"; exit 1; \
	fi
	grep -q "layers that the kit's fill depends on" $(ECO1_DIR)/cases/cell_moved/eco_fill.log
	mkdir -p $(ECO1_DIR)/cases/unfilled
	ln -sfn $(abspath $(BUILD)/flow/sealed.gds) $(ECO1_DIR)/cases/unfilled/final.gds
	if ECO_STEP=report BASE_BUILD=$(BUILD)/flow THREADS=$(THREADS) FLOW_BUILD=$(ECO1_DIR)/cases/unfilled \
		$(KIT_KLAYOUT) -r flow/eco_gds.py > $(ECO1_DIR)/cases/unfilled/eco_report.log 2>&1; then \
		echo "FAIL: the report passed a GDS without fill"; exit 1; \
	fi
	grep -q "outside the routing layers" $(ECO1_DIR)/cases/unfilled/eco_gds.rpt
	grep -q "fill changes more than" $(ECO1_DIR)/cases/unfilled/eco_gds.rpt
	rm -f $(ECO1_DIR)/cases/*/*.gds
	@echo "PASS: the moved wire changed Metal3 and its fill alone, the moved cell stopped the fill step, the unfilled GDS failed the report"
