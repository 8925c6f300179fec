# RELEASE 1.2.1: METAL-ONLY ECO ON THE ROUTED 1.2 DATABASE
# The RTL change stands as a patch in eco/, applied to a copy of rtl/ under build/,
# never to rtl/, which stays release 1.2's. The copy is synthesized like the design,
# for the equivalence check and the sign-off of 1.2.1. The layout takes the change
# in metal alone: 14_spare_eco edits the routed 1.2 database (13_eco) and
# routes the changed nets globally, 15_spare_route routes them in detail with every
# other wire held, and the hand-off views of 1.2.1 come from 15_spare_route.

ECO_PATCH = eco/reset_bypass.patch
ECO_DIR = build/eco_1v2v1
ECO_SRC_DIR = $(ECO_DIR)/src
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES = $(foreach file,$(BASE_RTL_FILES),$(ECO_SRC_DIR)/$(file))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_BUILD_DIR = $(ECO_DIR)/flow
ECO_SYNTH_NETLIST = $(ECO_BUILD_DIR)/synth/$(DESIGN_NAME).v
ECO_STAGE = 15_spare_route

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

# ECO STAGES
# The bypass is found by query from the synchronizer's last flop and the raw reset
# pin; the spare cells are the kit's mux and inverter of the spare groups.
export ECO_SYNC_STAGE = u_dec_reset_sync.stage2$$_DFF_PN0_
export ECO_RESET_PORT = dec_rst_n
export ECO_TEST_PORT = test_mode
export ECO_SPARE_MUX = sky130_fd_sc_hd__mux2_2
export ECO_SPARE_INVERTER = sky130_fd_sc_hd__inv_2
export ECO_NETS = $(RESULTS_DIR)/14_spare_eco_nets.txt
# Layers of the changed nets other than clock trunks, none by default
export ECO_NET_LAYERS =
# The merged gate's consensus term is tied low. The bypass rebuilt from spare_19's
# mux (ECO_BYPASS_METHOD = spare) left the synchronizer's buffer driving 210 um of wire
# at 0.97 ns of slew, over the 0.75 ns limit, and 0.12 ns of recovery slack (run 20).
export ECO_BYPASS_METHOD = consensus

$(eval $(call backend_stage,14_spare_eco,$(RESULTS_DIR)/13_eco.odb scripts/spef_without.py,spare_eco))

spare-eco: $(RESULTS_DIR)/14_spare_eco.odb
spare-route: $(RESULTS_DIR)/15_spare_route.odb

# HAND-OFF VIEWS OF 1.2.1
# The same rules as 1.2's, from the ECO database, in a folder of their own.
ECO_HANDOFF_DIR = $(BUILD_DIR)/handoff_1v2v1

eco-handoff: $(RESULTS_DIR)/$(ECO_STAGE).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_STAGE=$(ECO_STAGE) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

.PHONY: eco-rtl eco-synth spare-eco spare-route eco-handoff

# The scratch route, the splice and the final database of 1.2.1
$(RESULTS_DIR)/15_spare_route_scratch.def: $(RESULTS_DIR)/14_spare_eco.odb flow/spare_route.tcl $(SRAM_ANTENNA_LEF_FILES) \
    $(BACKEND_INPUTS) $(LAYOUT_INPUTS)
	SRAM_ANTENNA_LEF_FILES="$(SRAM_ANTENNA_LEF_FILES)" $(ROUTE_LAYOUT) flow/spare_route.tcl \
	  > $(LOG_DIR)/15_spare_route_scratch.log 2>&1 || { tail -30 $(LOG_DIR)/15_spare_route_scratch.log; exit 1; }

$(RESULTS_DIR)/15_spare_route_spliced.def: $(RESULTS_DIR)/15_spare_route_scratch.def scripts/splice_routes.py
	python3 scripts/splice_routes.py $(RESULTS_DIR)/14_spare_eco.def $< $(ECO_NETS) $@

$(RESULTS_DIR)/15_spare_route.odb: $(RESULTS_DIR)/15_spare_route_spliced.def flow/spare_final.tcl $(BACKEND_INPUTS) $(LAYOUT_INPUTS)
	SRAM_ANTENNA_LEF_FILES="$(SRAM_ANTENNA_LEF_FILES)" $(ROUTE_LAYOUT) flow/spare_final.tcl \
	  > $(LOG_DIR)/15_spare_route.log 2>&1 || { tail -30 $(LOG_DIR)/15_spare_route.log; exit 1; }
	echo "15_spare_route done $$(date -u +%FT%TZ)" >> $(LOG_DIR)/stages.txt

# SIGN-OFF OF 1.2.1
# The 1.2.1 configuration on the ECO database, and the own checks on it: scan shift
# through the ECO netlist, the four-state reset check and the gate check on the patched
# copy, the clock tree, the manufacturability rules, the rule script and the timing
# models of 1.2.1, and HCLK's tree. 'make signoff' runs these after release 1.2's.
SIGNOFF_OUT_1V2V1 = build/signoff/$(DESIGN_NAME)_1v2v1
ECO_CHECKS = CHECKS_STAGE=$(ECO_STAGE) CLOCK_TREE_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
  CHECKS_DIR=build/checks_1v2v1 RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_DIR=$(ECO_HANDOFF_DIR)

signoff-layout-1v2v1: eco-handoff $(ECO_DESIGN) $(ECO_DIR)/synthesized

signoff-run-1v2v1: signoff-layout-1v2v1
	signoff run signoff/$(DESIGN_NAME)_1v2v1.toml --out $(SIGNOFF_OUT_1V2V1) 2>&1 | tee $(LOG_DIR)/signoff_1v2v1.log; \
	  echo $${PIPESTATUS[0]} > $(LOG_DIR)/signoff_1v2v1.status

own-checks-1v2v1: $(ECO_DIR)/patched
	@own=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(ECO_CHECKS) || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-hclk $(ECO_CHECKS) || own=1; \
	test $$own -eq 0

.PHONY: signoff-layout-1v2v1 signoff-run-1v2v1 own-checks-1v2v1

# TIMING MODELS OF 1.2.1 AGAINST 1.2'S
# The largest table value of each arc, corner by corner, for the integration notes.
eco-views-diff: eco-handoff scripts/compare_views.py
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner"; \
	  python3 scripts/compare_views.py $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib 0.05 || exit 1; \
	done | tee $(ECO_DIR)/views_diff.txt

.PHONY: eco-views-diff
