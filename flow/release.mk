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
$(eval $(call backend_stage,14_eco_place,$(RESULTS_DIR)/13_eco.odb $(ECO_CONE) flow/eco_common.tcl,eco_place))
$(eval $(call backend_stage,15_eco_route,$(RESULTS_DIR)/14_eco_place.odb $(ECO_CONE) flow/eco_common.tcl,eco_route))

eco-place: $(RESULTS_DIR)/14_eco_place.odb
eco-route: $(RESULTS_DIR)/15_eco_route.odb

# HAND-OFF VIEWS OF 1.1
# The same rules as 1.0's, from the ECO database, in a folder of their own.
ECO_HANDOFF_DIR = $(BUILD_DIR)/handoff_1v1

eco-handoff: $(RESULTS_DIR)/$(ECO_STAGE).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_STAGE=$(ECO_STAGE) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

.PHONY: eco-rtl eco-synth eco-place eco-route eco-handoff

# OWN CHECK: THE LOADER'S GATE CLOSES
# The gate probe (the bench with a counter of the cycles in which each gate's enable is
# low) on the patched copy: the loader's gate must be closed in some cycles of each of
# the workload, ahb and framing runs. Its bad input is the 1.0 RTL, whose loader gate
# never closes.
ECO_GATE_DIR = $(ECO_DIR)/gate_check

# $(call eco_gate_check,RTL FILES,DIR,LABEL)
eco_gate_check = rm -rf $(2) && mkdir -p $(2) && \
  { $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gate-probe BUILD_DIR=$(2) RTL_FILES="$(1)" \
      > $(2)/probe.log 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ] || [ "$$(grep -c 'GATE PROBE' $(2)/gate_probe/summary.txt 2>/dev/null)" -ne 5 ]; then \
      echo "FAIL loader-gate: $(3): the probe did not give five runs, see $(2)/probe.log"; false; \
    else \
      awk -v label="$(3)" '{ for (i = 1; i <= NF; i++) if ($$i == "loader_off") off = $$(i + 1); \
        for (i = 1; i <= NF; i++) if ($$i == "cycles") cycles = $$(i + 1); run = $$0; sub(/: GATE PROBE.*/, "", run); \
        printf "%s loader-gate: %s: %s: closed in %d of %d cycles (%.1f%%)\n", (off > 0 ? "PASS" : "FAIL"), label, run, off, cycles, (100 * off / cycles); \
        if (off == 0) bad = 1 } END { exit bad }' $(2)/gate_probe/summary.txt; \
    fi; }

eco-gate-check: $(ECO_DIR)/patched
	@$(call eco_gate_check,$(ECO_RTL_FILES),$(ECO_GATE_DIR)/patched,patched copy)

eco-gate-check-bad:
	@if $(call eco_gate_check,$(BASE_RTL_FILES),$(ECO_GATE_DIR)/release_1v0,1.0 RTL) > $(ECO_GATE_DIR).bad.txt; then \
	  cat $(ECO_GATE_DIR).bad.txt; exit 1; fi
	@cat $(ECO_GATE_DIR).bad.txt
	@grep -q "^FAIL loader-gate: 1.0 RTL: +test=workload: closed in 0 of" $(ECO_GATE_DIR).bad.txt
	@echo "PASS eco-gate-check-bad: the 1.0 RTL, whose loader gate never closes, failed"

.PHONY: eco-gate-check eco-gate-check-bad

# SIGN-OFF OF 1.1
# The 1.1 configuration on the ECO database, and the own checks on it: scan shift
# through the ECO netlist, the four-state reset check on the patched copy, the clock
# tree, the manufacturability rules, the rule script and the timing models of 1.1,
# HCLK's tree, and the loader gate's closed cycles. 'make signoff' runs these after
# release 1.0's.
SIGNOFF_OUT_1V1 = build/signoff/$(DESIGN_NAME)_1v1
ECO_CHECKS = CHECKS_STAGE=$(ECO_STAGE) CLOCK_TREE_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
  CHECKS_DIR=build/checks_1v1 RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_DIR=$(ECO_HANDOFF_DIR)

signoff-layout-1v1: eco-handoff $(ECO_DESIGN)

signoff-run-1v1: signoff-layout-1v1
	signoff run signoff/$(DESIGN_NAME)_1v1.toml --out $(SIGNOFF_OUT_1V1) 2>&1 | tee $(LOG_DIR)/signoff_1v1.log; \
	  echo $${PIPESTATUS[0]} > $(LOG_DIR)/signoff_1v1.status

own-checks-1v1: $(ECO_DIR)/patched
	@own=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(ECO_CHECKS) || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-hclk $(ECO_CHECKS) || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-gate-check || own=1; \
	test $$own -eq 0

# Each own check on its planted fault, with the 1.1 settings
own-checks-bad-1v1: $(ECO_DIR)/patched
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks-bad $(ECO_CHECKS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-gate-check-bad

.PHONY: signoff-layout-1v1 signoff-run-1v1 own-checks-1v1 own-checks-bad-1v1

# TIMING MODELS OF 1.1 AGAINST 1.0'S
# The largest table value of each arc, corner by corner, for the integration notes.
eco-views-diff: $(RESULTS_DIR)/$(ECO_STAGE).odb scripts/compare_views.py
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner"; \
	  python3 scripts/compare_views.py $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib 0.05 || exit 1; \
	done | tee $(ECO_DIR)/views_diff.txt

.PHONY: eco-views-diff
