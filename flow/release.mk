# RELEASE 1.1: THE LOADER CLOCK-GATE ECO
# The RTL change stands as a patch in eco/. It is applied to a copy of rtl/ under
# build/, never to rtl/, which stays release 1.0's. The copy is synthesized like the
# design, and the ECO stages bring the changed logic into the routed 1.0 database
# (13_eco): 14_eco_place edits, places and routes globally, 15_eco_route routes the
# touched nets, repairs antennas and fills. The hand-off views of 1.1 come from
# 15_eco_route.

ECO_PATCH = eco/loader_clock_gate.patch
ECO_DIR = build/eco
ECO_SRC_DIR = $(ECO_DIR)/src
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES = $(foreach file,$(BASE_RTL_FILES),$(ECO_SRC_DIR)/$(file))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_BUILD_DIR = $(ECO_DIR)/flow
ECO_SYNTH_NETLIST = $(ECO_BUILD_DIR)/synth/$(DESIGN_NAME).v
ECO_CONE = $(ECO_DIR)/cone.tcl
# The pins whose fan-in cones the patch changes
ECO_ROOTS = u_loader_gate.u_cell/GATE
ECO_STAGE = 15_eco_route

# The patched copy, and a design description that names it in place of rtl/
$(ECO_DIR)/patched: $(ECO_PATCH) design.json $(BASE_RTL_FILES)
	rm -rf $(ECO_SRC_DIR) && mkdir -p $(ECO_SRC_DIR)
	cp -r rtl $(ECO_SRC_DIR)/
	cd $(ECO_SRC_DIR) && patch -s -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	test -z "$$(find $(ECO_SRC_DIR) -name '*.rej' -o -name '*.orig')"
	touch $@

$(ECO_DESIGN): $(ECO_DIR)/patched design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(ECO_SRC_DIR)/" + f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

eco-rtl: $(ECO_DESIGN)

# Synthesis in a make of its own, with the build folder and the sources moved
$(ECO_DIR)/synthesized: $(ECO_DIR)/patched $(SDC_FILE) $(MACRO_LIB_FILES) flow/settings.mk
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth BUILD_DIR=$(ECO_BUILD_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"
	test -s $(ECO_SYNTH_NETLIST)
	touch $@

eco-synth: $(ECO_DIR)/synthesized

$(ECO_CONE): $(ECO_DIR)/synthesized scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO_SYNTH_NETLIST) $(DESIGN_NAME) $(SLOW_LIB_FILES) $@ $(ECO_ROOTS)

# ECO STAGES
export ECO_CONE
$(eval $(call backend_stage,14_eco_place,$(RESULTS_DIR)/13_eco.odb $(ECO_CONE),eco_place))
$(eval $(call backend_stage,15_eco_route,$(RESULTS_DIR)/14_eco_place.odb,eco_route))

eco-place: $(RESULTS_DIR)/14_eco_place.odb
eco-route: $(RESULTS_DIR)/15_eco_route.odb

# HAND-OFF VIEWS OF 1.1
# The same rules as 1.0's, from the ECO database, in a folder of their own.
ECO_HANDOFF_DIR = $(BUILD_DIR)/handoff_1v1

eco-handoff: $(RESULTS_DIR)/$(ECO_STAGE).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_STAGE=$(ECO_STAGE) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

.PHONY: eco-rtl eco-synth eco-place eco-route eco-handoff
