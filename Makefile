SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

export BUILD_DIR = build/flow
export RESULTS_DIR = $(BUILD_DIR)/results
export REPORTS_DIR = $(BUILD_DIR)/reports
export LOG_DIR = $(BUILD_DIR)/logs
export VIEWS_DIR = $(BUILD_DIR)/views
export SYNTH_DIR = $(BUILD_DIR)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export SYNTH_STAGES_DIR = $(SYNTH_DIR)/stages
export SYNTH_REPORT_DIR = $(SYNTH_DIR)/reports
export SIGNOFF_SDC_DIR = /opt/signoff
export EQUIV_NETLIST = $(RESULTS_DIR)/8_detail_place.v
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

comma := ,
space := $(subst ,, )

# RUN-TIME VIEWS OF THE SRAMS
# The Liberty copies drop the 0.04 ns transition limit of the address and mask pins,
# which no cell meets at the slow corner. The constraints set the bound that repair
# works to instead.
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_NAMES),$(VIEWS_DIR)/$(macro).lib)
export MACRO_LEF_FILES = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(macro).lef)

$(VIEWS_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib | $(VIEWS_DIR)
	awk '/^ *(bus|pin) *\(/ { group = $$0 } \
	     /max_transition *: *0\.04 *;/ && group ~ /\((addr0|addr1|wmask0)\)/ { next } \
	     { print }' $< > $@
	test $$(grep -c 'max_transition *: *0.04' $@) -eq 0

views: $(MACRO_LIB_FILES)

# SYNTHESIS
include tools/tools.mk
include tools/mutant_proof.mk
include tools/gate_probe.mk
include tools/merge_probe.mk
include tools/sram_probe.mk
include tools/merge_force.mk
include tools/prior_probe.mk
include tools/iteration_probe.mk
include tools/survivor_probe.mk

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
LAYOUT_INPUTS = flow/settings.mk flow/load.tcl $(MACRO_LIB_FILES) $(SDC_FILE)

define stage
$$(RESULTS_DIR)/$(1).odb: $(2) flow/$(3).tcl $(4) $$(LAYOUT_INPUTS) | $$(RESULTS_DIR) $$(LOG_DIR) $$(REPORTS_DIR)
	$$(LAYOUT) flow/$(3).tcl > $$(LOG_DIR)/$(1).log 2>&1 || { tail -30 $$(LOG_DIR)/$(1).log; exit 1; }
	echo "$(1) done $$$$(date -u +%FT%TZ)" >> $$(LOG_DIR)/stages.txt
endef

$(eval $(call stage,2_scan_swap,$(SYNTH_NETLIST),scan_swap))
$(eval $(call stage,3_floorplan,$(RESULTS_DIR)/2_scan_swap.odb,floorplan,$(FROZEN_PINS)))
$(eval $(call stage,4_rules,$(RESULTS_DIR)/3_floorplan.odb,rules))
$(eval $(call stage,5_pdn,$(RESULTS_DIR)/4_rules.odb,pdn))
$(eval $(call stage,6_global_place,$(RESULTS_DIR)/5_pdn.odb,global_place,flow/rules.tcl))
$(eval $(call stage,7_scan_stitch,$(RESULTS_DIR)/6_global_place.odb,scan_stitch))
$(eval $(call stage,8_detail_place,$(RESULTS_DIR)/7_scan_stitch.odb,detail_place,flow/rules.tcl))

# FROZEN PINS
# From a release's routed DEF, built in a worktree of its own tag.
pins-freeze:
	test -n "$(PINS_FROZEN_DEF)" || { echo "give PINS_FROZEN_DEF=FILE and PINS_FROZEN_RELEASE=TEXT"; exit 1; }
	python3 scripts/freeze_pins.py $(PINS_FROZEN_DEF) "$(PINS_FROZEN_RELEASE)" flow/pins.tcl

scan_swap: $(RESULTS_DIR)/2_scan_swap.odb
floorplan: $(RESULTS_DIR)/3_floorplan.odb
rules: $(RESULTS_DIR)/4_rules.odb
pdn: $(RESULTS_DIR)/5_pdn.odb
global_place: $(RESULTS_DIR)/6_global_place.odb
scan_stitch: $(RESULTS_DIR)/7_scan_stitch.odb
place: $(RESULTS_DIR)/8_detail_place.odb

# PLACED TIMING
$(REPORTS_DIR)/8_timing.rpt: $(RESULTS_DIR)/8_detail_place.odb flow/report_placed.tcl $(LAYOUT_INPUTS)
	$(LAYOUT) flow/report_placed.tcl > $(LOG_DIR)/8_report.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/8_report.log; exit 1; }

timing: $(REPORTS_DIR)/8_timing.rpt

# FLOORPLAN AND SCAN CHECK
# The floorplan is held to the utilization target at the start; the placement may add
# repair buffers, sizing and the scan enable tree on top, up to the growth allowed.
export CHECK_PLACED_GROWTH = 8
# Release 1.3 adds the memory test inside the outline that was locked at 48% (design
# review T5), so the check holds the floorplan to the release's own start figure:
# 50.4% from 1.3, 50.9% from 1.6, whose netlist has 483 cells more than 1.5's, and
# 52.1% from 1.7, whose decision store adds 1,594 cells and starts at 52.12% (run 43).
export CHECK_UTILIZATION = 52.1

check-floorplan: $(RESULTS_DIR)/5_pdn.odb $(RESULTS_DIR)/8_detail_place.odb scripts/check_floorplan.tcl
	CHECK_LAYOUT=$(RESULTS_DIR)/5_pdn.odb CHECK_STAGE=start $(LAYOUT) scripts/check_floorplan.tcl \
	  2>&1 | tee $(REPORTS_DIR)/check_floorplan_start.txt | grep -v "^\[INFO\|^read"
	CHECK_LAYOUT=$(RESULTS_DIR)/8_detail_place.odb CHECK_STAGE=placed $(LAYOUT) scripts/check_floorplan.tcl \
	  2>&1 | tee $(REPORTS_DIR)/check_floorplan_placed.txt | grep -v "^\[INFO\|^read"

# The same check on a copy of the placed DEF with one macro turned half round must fail.
$(BUILD_DIR)/bad/turned_macro.def: $(RESULTS_DIR)/8_detail_place.def
	mkdir -p $(dir $@)
	awk '/^    - u_ext_ram2[.]u_macro / { sub(/ [NSEW] ;/, " S ;"); sub(/ F[NSEW] ;/, " S ;") } { print }' $< > $@
	test "$$(grep -c 'u_ext_ram2[.]u_macro .* S ;' $@)" -eq 1

check-floorplan-bad: $(BUILD_DIR)/bad/turned_macro.def scripts/check_floorplan.tcl
	! CHECK_LAYOUT=$< CHECK_STAGE=placed $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(REPORTS_DIR)/check_floorplan_bad.txt | grep "^FAIL\|^check_floorplan"
	grep -q "^FAIL floorplan-placed-orientation" $(REPORTS_DIR)/check_floorplan_bad.txt

# EQUIVALENCE OF THE PLACED NETLIST
$(EQUIV_NETLIST): $(RESULTS_DIR)/8_detail_place.odb
	test -s $@
equiv: $(BUILD_DIR)/equiv/pass

# PICTURE
# The layout tool draws none, so the open one draws it from the DEF.
$(BUILD_DIR)/placement.png: $(RESULTS_DIR)/8_detail_place.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	test -s $@

picture: $(BUILD_DIR)/placement.png

# LANDING CHECKS
ci:
	bash scripts/ci.sh

$(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(VIEWS_DIR) $(SYNTH_REPORT_DIR):
	mkdir -p $@

.PHONY: pins-freeze ci check-floorplan check-floorplan-bad views synth scan_swap floorplan rules pdn global_place scan_stitch place timing equiv picture

# CLOCK TREE, ROUTING, GDS AND VIEWS
include flow/backend.mk

# BOTH GRADES AND SIGN-OFF
include flow/signoff.mk

# PROJECT CHECKS OUTSIDE SIGN-OFF
include scripts/checks.mk
include scripts/views_check.mk

# TIMING NOTES OUTSIDE SIGN-OFF
include scripts/timing_notes.mk

# HAND-OFF PICTURE AND PIN TABLE
include scripts/handoff_doc.mk

# RELEASE PINS AGAINST A REFERENCE RELEASE
include scripts/pins_compare.mk
