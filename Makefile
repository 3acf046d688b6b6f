include tools/tools.mk

RTL = $(wildcard rtl/*.v) $(RTL_EXTRA)

# speed grade: the functional constraints, the sign-off configuration and the design file
GRADE ?= 133
ifeq ($(GRADE),133)
GRADE_SUFFIX =
else ifeq ($(GRADE),160)
GRADE_SUFFIX = _160
else
$(error GRADE is 133 or 160, not $(GRADE))
endif
SDC = constraints/uwbrx_func$(GRADE_SUFFIX).sdc
SDC_COMMON = constraints/uwbrx_func_common.sdc
SDC_FILES = $(SDC) $(SDC_COMMON)
SIGNOFF_NAME = uwbrx$(GRADE_SUFFIX)
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
DESIGN_FILE = design$(GRADE_SUFFIX).json
CORE_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))
TEST_SDC = constraints/uwbrx_shift.sdc constraints/uwbrx_capture.sdc
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
STAMPS = $(BUILD)/stamps
SYNTH_STAMPS = $(STAMPS)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

export PDK_ROOT FLOW_HOME
export FLOW_BUILD = $(FLOW_DIR)
export SYNTH_NETLIST = $(SYNTH_DIR)/uwbrx_chip.v
export SDC_FILE = $(SDC)
export DESIGN_FILE
export NOTCH_SIZE

# a stage is keyed by the content of its inputs and by the key of the stage before it, so a new
# date alone redoes nothing and a changed input redoes that stage and all after it
key = $(shell sha256sum $(1) | sha256sum | cut -c1-16)$(2)
keyed = $(shell echo $(1) | sha256sum | cut -c1-16)

# the modes in the order of the ECO stage's sessions
MODES = func shift capture

FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/rc.tcl flow/connect.tcl tools/tools.mk
SYNTH_KEY := $(call key,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
FLOORPLAN_KEY := $(call keyed,$(SYNTH_KEY)$(call key,flow/floorplan.tcl flow/pads.tcl $(FLOW_COMMON)))
SCAN_KEY := $(call keyed,$(FLOORPLAN_KEY)$(call key,flow/scan.tcl $(FLOW_COMMON)))
MACROS_KEY := $(call keyed,$(SCAN_KEY)$(call key,flow/macros.tcl flow/macro_plan.tcl $(FLOW_COMMON)))
PDN_KEY := $(call keyed,$(MACROS_KEY)$(call key,flow/pdn.tcl $(FLOW_COMMON)))
PLACE_KEY := $(call keyed,$(PDN_KEY)$(call key,flow/place.tcl flow/stitch.tcl $(SDC_FILES) $(FLOW_COMMON)))
SPARES_KEY := $(call keyed,$(PLACE_KEY)$(call key,flow/spares.tcl $(FLOW_COMMON)))
CTS_KEY := $(call keyed,$(SPARES_KEY)$(call key,flow/cts.tcl flow/report.tcl $(SDC_FILES) $(FLOW_COMMON)))
GRT_KEY := $(call keyed,$(CTS_KEY)$(call key,flow/global_route.tcl flow/report.tcl $(SDC_FILES) $(FLOW_COMMON)))
ROUTE_KEY := $(call keyed,$(GRT_KEY)$(call key,flow/route.tcl flow/report.tcl $(SDC_FILES) $(FLOW_COMMON)))
ECO_KEY := $(call keyed,$(ROUTE_KEY)$(call key,flow/eco.tcl flow/report.tcl flow/mode_timing.tcl $(SDC_FILES) $(TEST_SDC) $(FLOW_COMMON),$(MODES)))
FINAL_KEY := $(call keyed,$(ECO_KEY)$(call key,flow/final.tcl flow/report.tcl flow/mode_timing.tcl $(SDC_FILES) $(TEST_SDC) $(FLOW_COMMON)))
GDS_KEY := $(call keyed,$(FINAL_KEY)$(call key,flow/gds.py flow/bond_pads.tcl flow/fill_metal.py scripts/pad_list.tcl \
	scripts/check_bond_pads.py tests/cases/bad_bond_pads.py tools/tools.mk Makefile))
HANDOFF_KEY := $(call keyed,$(GDS_KEY)$(call key,flow/handoff.tcl flow/setup.tcl $(SDC_FILES) $(TEST_SDC) doc/pad_list.csv \
	flow/handoff_timing.tcl scripts/clock_report.tcl scripts/clock_latency.tcl scripts/write_netlist.tcl power.mk \
	scripts/ir_report.tcl scripts/ir_workload.sh scripts/ir_map.py scripts/net_activity.tcl tools/activity.mk tools/tools.mk handoff.mk))
PICTURES_KEY := $(call keyed,$(PLACE_KEY)$(call key,flow/picture.tcl tools/tools.mk Makefile))
LAYOUT_PICTURE_KEY := $(call keyed,$(FINAL_KEY)$(call key,flow/picture.tcl flow/bond_pads.tcl tools/tools.mk Makefile))

# A stage that runs leaves its results in one folder, so it drops its own older stamps and those of every stage
# after it: inputs that return to an earlier content then run the stages again, and no stale result is taken.
# The pictures hang off the chain, so a picture drops only its own stamps, and a stage of the chain drops theirs.
FLOW_STAGES = synth floorplan scan macros pdn place spares cts global_route route eco final gds handoff
PICTURE_STAGES = pictures layout_picture
define stamp
	@found=0; for stage in $(FLOW_STAGES); do \
		if [ $$stage = $(1) ]; then found=1; fi; \
		if [ $$found = 1 ]; then rm -f $(STAMPS)/$$stage-*; fi; \
	done; \
	if [ $$found = 1 ]; then for stage in $(PICTURE_STAGES); do rm -f $(STAMPS)/$$stage-*; done; fi; \
	rm -f $(dir $@)$(1)-*
	touch $@
endef

# slack of each mode and clock on a stage's database, one session a mode, gathered in STAGE_timing.rpt
define mode_timing
	for mode in $(MODES); do \
		TIMING_STAGE=$(1) TIMING_DB=$(2) TIMING_MODE=$$mode $(PNR) flow/mode_timing.tcl \
			> $(FLOW_DIR)/$(1)_timing_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/$(1)_timing_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES),$(FLOW_DIR)/$(1)_timing_$(mode).rpt) > $(FLOW_DIR)/$(1)_timing.rpt
	cat $(FLOW_DIR)/$(1)_timing.rpt
endef

.PHONY: all layout synth floorplan scan macros pdn place spares cts global_route route eco final gds handoff pictures \
	layout_picture pad_list density check check-bad check-layout check-bad-layout versions clean

all: place pictures check

layout: gds handoff layout_picture pad_list check-layout

synth: $(SYNTH_STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
scan: $(STAMPS)/scan-$(SCAN_KEY)
macros: $(STAMPS)/macros-$(MACROS_KEY)
pdn: $(STAMPS)/pdn-$(PDN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
spares: $(STAMPS)/spares-$(SPARES_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
global_route: $(STAMPS)/global_route-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)
gds: $(STAMPS)/gds-$(GDS_KEY)
handoff: $(STAMPS)/handoff-$(HANDOFF_KEY)
pictures: $(STAMPS)/pictures-$(PICTURES_KEY)
layout_picture: $(STAMPS)/layout_picture-$(LAYOUT_PICTURE_KEY)

$(SYNTH_STAMPS)/synth-$(SYNTH_KEY):
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(SYNTH) $(SYNTH_DIR) $(SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/cell_count.rpt
	$(call stamp,synth)

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): | $(SYNTH_STAMPS)/synth-$(SYNTH_KEY)
	mkdir -p $(FLOW_DIR) $(STAMPS)
	$(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	$(call stamp,floorplan)

$(STAMPS)/scan-$(SCAN_KEY): | $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	$(PNR) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1 || (tail -20 $(FLOW_DIR)/scan.log; exit 1)
	$(call stamp,scan)

$(STAMPS)/macros-$(MACROS_KEY): | $(STAMPS)/scan-$(SCAN_KEY)
	$(PNR) flow/macros.tcl > $(FLOW_DIR)/macros.log 2>&1 || (tail -20 $(FLOW_DIR)/macros.log; exit 1)
	$(call stamp,macros)

$(STAMPS)/pdn-$(PDN_KEY): | $(STAMPS)/macros-$(MACROS_KEY)
	$(PNR) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/pdn.log; exit 1)
	$(call stamp,pdn)

$(STAMPS)/place-$(PLACE_KEY): | $(STAMPS)/pdn-$(PDN_KEY)
	$(PNR) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; exit 1)
	cat $(FLOW_DIR)/place_timing.rpt
	$(call stamp,place)

$(STAMPS)/spares-$(SPARES_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	$(PNR) flow/spares.tcl > $(FLOW_DIR)/spares.log 2>&1 || (tail -20 $(FLOW_DIR)/spares.log; exit 1)
	grep 'spare groups' $(FLOW_DIR)/spares.log
	$(call stamp,spares)

$(STAMPS)/cts-$(CTS_KEY): | $(STAMPS)/spares-$(SPARES_KEY)
	$(PNR) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	cat $(FLOW_DIR)/cts_timing.rpt
	$(call stamp,cts)

$(STAMPS)/global_route-$(GRT_KEY): | $(STAMPS)/cts-$(CTS_KEY)
	$(PNR) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 || (tail -20 $(FLOW_DIR)/global_route.log; exit 1)
	cat $(FLOW_DIR)/global_route_timing.rpt
	$(call stamp,global_route)

$(STAMPS)/route-$(ROUTE_KEY): | $(STAMPS)/global_route-$(GRT_KEY)
	$(PNR) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)
	cat $(FLOW_DIR)/route_timing.rpt
	$(call stamp,route)

# one session a mode, each on the database of the one before, so that each mode's repair is timed on its
# own scenes. The last session writes the stage's database.
$(STAMPS)/eco-$(ECO_KEY): | $(STAMPS)/route-$(ROUTE_KEY)
	input=6_route.odb; \
	for mode in $(MODES); do \
		output=$$(if [ $$mode = $(lastword $(MODES)) ]; then echo 6_1_eco.odb; else echo 6_1_eco_$$mode.odb; fi); \
		ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$$output $(PNR) flow/eco.tcl > $(FLOW_DIR)/eco_$$mode.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/eco_$$mode.log; exit 1; }; \
		input=$$output; \
	done
	$(call mode_timing,eco,6_1_eco.odb)
	$(call stamp,eco)

$(STAMPS)/final-$(FINAL_KEY): | $(STAMPS)/eco-$(ECO_KEY)
	$(PNR) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || (tail -20 $(FLOW_DIR)/final.log; exit 1)
	$(call mode_timing,final,final.odb)
	$(call stamp,final)

# stream with the kit's layouts and a bond pad outside every pad cell, then the kit's seal ring around the die,
# the kit's active, poly and top metal fill inside it (about 20 minutes on this die) and our own fill on Metal1
# to Metal5 (about 3 minutes); the bond pads must sit at the pad list's centres, and the check must reject
# each spoiled copy
$(STAMPS)/gds-$(GDS_KEY): | $(STAMPS)/final-$(FINAL_KEY)
	rm -f $(FLOW_DIR)/merged.gds $(FLOW_DIR)/sealed.gds $(FLOW_DIR)/filled.gds $(FLOW_DIR)/final.gds
	$(GDS_MERGE) flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	die=$$(awk '/^die / {print $$2}' $(FLOW_DIR)/floorplan.txt); \
		$(SEAL_RING) -rd width=$$die -rd height=$$die -rd input=$(FLOW_DIR)/merged.gds \
		-rd output=$(FLOW_DIR)/sealed.gds > $(FLOW_DIR)/seal.log 2>&1 || (tail -20 $(FLOW_DIR)/seal.log; exit 1)
	test -s $(FLOW_DIR)/sealed.gds || (echo "no sealed.gds"; exit 1)
	$(FILL) -rd output_file=$(FLOW_DIR)/filled.gds $(FILL_ARGS) $(FLOW_DIR)/sealed.gds \
		> $(FLOW_DIR)/fill.log 2>&1 || (tail -20 $(FLOW_DIR)/fill.log; exit 1)
	test -s $(FLOW_DIR)/filled.gds || (echo "no filled.gds"; exit 1)
	$(OWN_FILL) flow/fill_metal.py > $(FLOW_DIR)/fill_metal.log 2>&1 || (tail -20 $(FLOW_DIR)/fill_metal.log; exit 1)
	test -s $(FLOW_DIR)/final.gds || (echo "no final.gds"; exit 1)
	cat $(FLOW_DIR)/fill_metal.log
	CHECK_DEF=$(FLOW_DIR)/final.def PAD_LIST=$(FLOW_DIR)/pad_list.csv $(TCL) scripts/pad_list.tcl \
		> $(FLOW_DIR)/bond_pads.log 2>&1 || (tail -20 $(FLOW_DIR)/bond_pads.log; exit 1)
	scripts/check_bond_pads.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/pad_list.csv
	tests/cases/bad_bond_pads.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/cases
	for case in bond_pad_moved bond_pad_short bond_pad_open bond_pad_missing; do \
		if scripts/check_bond_pads.py $(FLOW_DIR)/cases/$$case.gds $(FLOW_DIR)/pad_list.csv; then \
			echo "FAIL: the bond pad check passed $$case"; exit 1; \
		fi; \
	done
	rm -f $(FLOW_DIR)/cases/bond_pad_*.gds
	@echo "PASS: the bond pad check rejected every spoiled copy"
	sha256sum $(FLOW_DIR)/final.gds
	$(call stamp,gds)

# the kit's density rules alone on the final GDS
density: gds
	rm -rf $(FLOW_DIR)/density
	$(DENSITY) --path=$(FLOW_DIR)/final.gds --topcell=uwbrx_chip --run_dir=$(FLOW_DIR)/density \
		> $(FLOW_DIR)/density.log 2>&1; echo "density deck exit $$?" >> $(FLOW_DIR)/density.log
	grep -a 'Density %' $(FLOW_DIR)/density.log | sed 's/.*: //'
	grep -a 'Violated rules\|Passed\|density deck exit' $(FLOW_DIR)/density.log | sed 's/.*| //'
	grep -q 'density deck exit 0' $(FLOW_DIR)/density.log && ! grep -aq 'Violated rules' $(FLOW_DIR)/density.log

# the routed picture in doc/ is drawn large and reduced, like the placed one, with the bond pads outlined; the
# converter would write its run time into date chunks, so they are left out and a layout gives one file
$(STAMPS)/layout_picture-$(LAYOUT_PICTURE_KEY): | $(STAMPS)/final-$(FINAL_KEY)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/routed_1200.png PICTURE_WIDTH=1200 PICTURE_BOND_PADS=1 \
		$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/layout_picture.log; exit 1)
	convert $(FLOW_DIR)/routed_1200.png -resize 800x800 -colors 64 -strip -define png:exclude-chunk=date,time PNG8:doc/layout.png
	$(call stamp,layout_picture)

pad_list: place
	CHECK_DEF=$(FLOW_DIR)/5_place.def $(TCL) scripts/pad_list.tcl > $(FLOW_DIR)/pad_list.log 2>&1 || (tail -20 $(FLOW_DIR)/pad_list.log; exit 1)
	head -3 doc/pad_list.csv

# the small copy in doc/ is committed and is made here from the placed layout, drawn larger and then
# reduced because cells are drawn only in pictures of 800 pixels and more
$(STAMPS)/pictures-$(PICTURES_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE_PNG=$(FLOW_DIR)/placed.png PICTURE_WIDTH=2000 \
		$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE_PNG=$(FLOW_DIR)/placed_900.png PICTURE_WIDTH=900 \
		$(PICTURE) flow/picture.tcl >> $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	convert $(FLOW_DIR)/placed_900.png -resize 720x720 -colors 48 -strip -define png:exclude-chunk=date,time PNG8:doc/layout_placed.png
	$(call stamp,pictures)

check: place
	scripts/check_floorplan $(FLOW_DIR)/5_place.def $(FLOW_DIR)/4_pdn.def

check-layout: final
	scripts/check_spares $(FLOW_DIR)/final.def
	scripts/check_decap $(FLOW_DIR)/final.def
	scripts/check_floorplan $(FLOW_DIR)/final.def $(FLOW_DIR)/4_pdn.def
	scripts/density_estimate.py $(FLOW_DIR)/5_place.def $(FLOW_DIR)/density_placed.rpt
	scripts/density_estimate.py $(FLOW_DIR)/final.def $(FLOW_DIR)/density_routed.rpt

# the checks must reject each layout that the generators spoil
check-bad-layout: final
	tests/cases/bad_layout.py $(FLOW_DIR)/final.def $(FLOW_DIR)/cases
	tests/cases/bad_spares_used.py $(FLOW_DIR)/final.def $(FLOW_DIR)/cases/spare_used.def
	for case in spare_flop spare_untied spare_group spare_used; do \
		if scripts/check_spares $(FLOW_DIR)/cases/$$case.def; then \
			echo "FAIL: the spare check passed $$case"; exit 1; \
		fi; \
	done
	if scripts/check_decap $(FLOW_DIR)/cases/decap_removed.def; then \
		echo "FAIL: the decap check passed decap_removed"; exit 1; \
	fi
	for case in scan_delay_open port_high; do \
		if scripts/check_floorplan $(FLOW_DIR)/cases/$$case.def $(FLOW_DIR)/4_pdn.def; then \
			echo "FAIL: the layout check passed $$case"; exit 1; \
		fi; \
	done
	if scripts/density_estimate.py $(FLOW_DIR)/cases/missing.def; then \
		echo "FAIL: the density estimate read a missing layout"; exit 1; \
	fi
	@echo "PASS: the layout checks rejected every spoiled layout"

# the check must reject each layout that the generator spoils
check-bad: place
	tests/cases/bad_floorplan.py $(FLOW_DIR)/5_place.def $(FLOW_DIR)/cases
	for case in notch_cell:"cells in the notch" high_wire:"signal route pieces above Metal5" \
			supply_swapped:"sides with outputs but no iovdd" corner_small:"corner size" \
			corner_shifted:"corner lower left on the die" keepout_missing:"layers without a keep-out on the corner"; do \
		name=$${case%%:*}; row=$${case#*:}; \
		if scripts/check_floorplan $(FLOW_DIR)/cases/$$name.def $(FLOW_DIR)/4_pdn.def > $(FLOW_DIR)/cases/$$name.log; then \
			echo "FAIL: the check passed $$name"; exit 1; \
		fi; \
		grep "^$$row.* FAIL$$" $(FLOW_DIR)/cases/$$name.log || { echo "FAIL: $$name failed for another reason"; \
			tail -3 $(FLOW_DIR)/cases/$$name.log; exit 1; }; \
	done
	@echo "PASS: the check rejected every spoiled layout"

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.v $(FLOW_DIR)/*.spef $(STAMPS) $(HANDOFF_DIR)

include scan.mk

include handoff.mk

include power.mk

include measure.mk

include density.mk

include ci.mk

include mode_probe.mk

include trial.mk

include revision.mk

include at_speed.mk
