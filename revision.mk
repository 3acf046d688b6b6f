# a metal revision of REV on a copy of the routed database: the edit, its GDS against the release's GDS, and
# REV read over the host port on both netlists; not part of CI
REVISION_DIR = $(BUILD)/revision_eco
METAL_REVISION = 1
REV_RELEASED = 00003000
REV_EDITED = $(shell printf '%08x' $$((0x$(REV_RELEASED) | $(METAL_REVISION))))

.PHONY: revision-eco revision-eco-edit revision-eco-merge revision-eco-gds revision-eco-xor revision-eco-read \
	revision-eco-bad

revision-eco: revision-eco-xor revision-eco-read
	@echo "PASS: metal revision $(METAL_REVISION) on metal and vias alone, REV $(REV_RELEASED) and $(REV_EDITED)"

revision-eco-edit: final
	rm -rf $(REVISION_DIR)
	mkdir -p $(REVISION_DIR)
	REVISION_ECO_DIR=$(REVISION_DIR) METAL_REVISION=$(METAL_REVISION) $(PNR) flow/revision_eco.tcl \
		> $(REVISION_DIR)/revision_eco.log 2>&1 || (tail -20 $(REVISION_DIR)/revision_eco.log; exit 1)
	cat $(REVISION_DIR)/revision_eco.rpt

# the gds stage's own steps and settings on the edited DEF; the bond pad checks are left out, because the pads
# and their layers must come out of the XOR unchanged
revision-eco-merge: revision-eco-edit
	FLOW_BUILD=$(REVISION_DIR) $(KIT_KLAYOUT) -r flow/gds.py > $(REVISION_DIR)/gds.log 2>&1 \
		|| (tail -20 $(REVISION_DIR)/gds.log; exit 1)
	test -s $(REVISION_DIR)/merged.gds || (echo "no merged.gds"; exit 1)

revision-eco-gds: revision-eco-merge
	die=$$(awk '/^die / {print $$2}' $(FLOW_DIR)/floorplan.txt); \
		$(SEAL_RING) -rd width=$$die -rd height=$$die -rd input=$(REVISION_DIR)/merged.gds \
		-rd output=$(REVISION_DIR)/sealed.gds > $(REVISION_DIR)/seal.log 2>&1 || (tail -20 $(REVISION_DIR)/seal.log; exit 1)
	test -s $(REVISION_DIR)/sealed.gds || (echo "no sealed.gds"; exit 1)
	$(FILL) -rd output_file=$(REVISION_DIR)/filled.gds $(FILL_ARGS) $(REVISION_DIR)/sealed.gds \
		> $(REVISION_DIR)/fill.log 2>&1 || (tail -20 $(REVISION_DIR)/fill.log; exit 1)
	test -s $(REVISION_DIR)/filled.gds || (echo "no filled.gds"; exit 1)
	FLOW_BUILD=$(REVISION_DIR) $(KIT_KLAYOUT) -r flow/fill_metal.py > $(REVISION_DIR)/fill_metal.log 2>&1 \
		|| (tail -20 $(REVISION_DIR)/fill_metal.log; exit 1)
	test -s $(REVISION_DIR)/final.gds || (echo "no final.gds"; exit 1)

revision-eco-xor: gds revision-eco-gds
	scripts/layer_xor.py $(FLOW_DIR)/final.gds $(REVISION_DIR)/final.gds $(REVISION_DIR)/layer_xor.rpt

revision-eco-read: revision-eco-edit
	SIM="$(SIM)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" scripts/revision_read.sh $(FLOW_DIR)/final.v \
		$(REVISION_DIR)/read_released $(REV_RELEASED)
	SIM="$(SIM)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" scripts/revision_read.sh $(REVISION_DIR)/final.v \
		$(REVISION_DIR)/read_edited $(REV_EDITED)

# each check must refuse its spoiled input: a cell moved by the router, a square added to the release's layout on
# each layer that a metal revision leaves alone, no edit at all, and the release's netlist read as the edited one
REVISION_BAD_DIR = $(BUILD)/revision_eco_bad

revision-eco-bad: gds
	rm -rf $(REVISION_BAD_DIR)
	mkdir -p $(REVISION_BAD_DIR)/moved
	if REVISION_ECO_DIR=$(REVISION_BAD_DIR)/moved METAL_REVISION=$(METAL_REVISION) $(PNR) tests/cases/revision_eco_moved.tcl \
			> $(REVISION_BAD_DIR)/moved/revision_eco.log 2>&1; then \
		echo "FAIL: the edit passed a moved cell"; exit 1; \
	fi
	grep '^cells_changed 1$$' $(REVISION_BAD_DIR)/moved/revision_eco.rpt
	tests/cases/bad_revision_gds.py $(FLOW_DIR)/merged.gds $(REVISION_BAD_DIR)
	for case in activ:1/0 gatpoly:5/0 nsd:7/0 cont:6/0 topmetal1:126/0; do \
		name=$${case%%:*}; layer=$${case#*:}; \
		if scripts/layer_xor.py $(FLOW_DIR)/merged.gds $(REVISION_BAD_DIR)/$${name}_added.gds \
				$(REVISION_BAD_DIR)/$$name.rpt > /dev/null; then \
			echo "FAIL: the XOR passed $${name}_added"; exit 1; \
		fi; \
		grep "^$$layer .* FAIL$$" $(REVISION_BAD_DIR)/$$name.rpt || { echo "FAIL: $$name failed for another reason"; exit 1; }; \
	done
	rm -f $(REVISION_BAD_DIR)/*_added.gds
	if scripts/layer_xor.py $(FLOW_DIR)/merged.gds $(FLOW_DIR)/merged.gds $(REVISION_BAD_DIR)/unchanged.rpt > /dev/null; then \
		echo "FAIL: the XOR passed two equal layouts"; exit 1; \
	fi
	grep 'equal' $(REVISION_BAD_DIR)/unchanged.rpt
	if SIM="$(SIM)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" scripts/revision_read.sh $(FLOW_DIR)/final.v \
			$(REVISION_BAD_DIR)/read $(REV_EDITED); then \
		echo "FAIL: the release's netlist read as REV $(REV_EDITED)"; exit 1; \
	fi
	grep '^REVISION READ FAIL: REV 0x$(REV_RELEASED), not 0x$(REV_EDITED)$$' $(REVISION_BAD_DIR)/read/sim.log
	@echo "PASS: every check of the metal revision refused its spoiled input"
