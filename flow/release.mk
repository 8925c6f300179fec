# RELEASE 1.3.1: FUNCTIONAL ECO ON THE ROUTED 1.3 DATABASE
# The RTL change stands as a patch in eco/, applied to a copy of rtl/ under build/,
# never to rtl/, which stays release 1.3's. The copy is synthesized like the design.
# The ECO stage reads the routed 1.3 database (14_eco), brings in the logic of the
# registers whose inputs changed from that synthesis, reusing every net of 1.3 that is
# proved to carry the same function, removes the gates that no longer drive anything,
# and routes only the changed nets.

ECO_PATCH = eco/start_wait.patch
ECO_DIR = build/eco_1v3v1
ECO_SRC_DIR = $(ECO_DIR)/src
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES = $(foreach file,$(BASE_RTL_FILES),$(ECO_SRC_DIR)/$(file))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_BUILD_DIR = $(ECO_DIR)/flow
ECO_SYNTH_NETLIST = $(ECO_BUILD_DIR)/synth/$(DESIGN_NAME).v

# The bench's change is a patch of a copy of tb/ too, and its new run joins the list.
# Sign-off takes twelve runs at most, so release 1.3's pull and stalls runs share one
# line, each with its own seed as before.
ECO_BENCH_PATCH = eco/start_wait_bench.patch
ECO_BENCH_MERGED = "+test=pull +seed=2" "+test=stalls +seed=4"
ECO_BENCH_RUNS = "+test=pull,stalls +seed=2 +second_seed=4" "+test=memtest_start +seed=11 +sram_fault=u_slot_ram1:stuck:300:13:0"

# The patched copies, and a design description that names them in place of rtl/ and tb/
$(ECO_DIR)/patched: $(ECO_PATCH) design.json $(BASE_RTL_FILES)
	rm -rf $(ECO_SRC_DIR)/rtl && mkdir -p $(ECO_SRC_DIR)
	cp -r rtl $(ECO_SRC_DIR)/
	cd $(ECO_SRC_DIR) && patch -s -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	test -z "$$(find $(ECO_SRC_DIR)/rtl -name '*.rej' -o -name '*.orig')"
	touch $@

$(ECO_DIR)/bench_patched: $(ECO_BENCH_PATCH) $(wildcard tb/*.sv tb/*.svh tb/models/*.v)
	rm -rf $(ECO_SRC_DIR)/tb && mkdir -p $(ECO_SRC_DIR)
	cp -r tb $(ECO_SRC_DIR)/
	cd $(ECO_SRC_DIR) && patch -s -p1 --no-backup-if-mismatch < $(abspath $(ECO_BENCH_PATCH))
	test -z "$$(find $(ECO_SRC_DIR)/tb -name '*.rej' -o -name '*.orig')"
	touch $@

$(ECO_DESIGN): $(ECO_DIR)/patched $(ECO_DIR)/bench_patched design.json flow/release.mk
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(ECO_SRC_DIR)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(ECO_SRC_DIR)/" + f for f in d["bench"]["files"]]; \
	  merged = sys.argv[2:4]; assert all(run in d["bench"]["plusargs"] for run in merged); \
	  d["bench"]["plusargs"] = [run for run in d["bench"]["plusargs"] if run not in merged] + sys.argv[4:]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_BENCH_MERGED) $(ECO_BENCH_RUNS)

eco-rtl: $(ECO_DESIGN)

# Synthesis in a make of its own, with the build folder and the sources moved
$(ECO_DIR)/synthesized: $(ECO_DIR)/patched $(SDC_FILE) $(MACRO_LIB_FILES) flow/settings.mk
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth BUILD_DIR=$(ECO_BUILD_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"
	test -s $(ECO_SYNTH_NETLIST)
	touch $@

eco-synth: $(ECO_DIR)/synthesized

.PHONY: eco-rtl eco-synth

# ECO PLAN AND STAGE
# The plan compares the routed 1.3 netlist with the patched synthesis; the stage makes
# the edit on the routed database, legalizes the new cells with every other cell
# locked, routes the changed nets, repairs antennas and fills. ECO_JUDGE=1 stops it
# after the global route with its timing report.
ECO_FROM = 14_eco
ECO_STAGE = 15_logic_eco
ECO_SECOND_STAGE = 16_logic_eco
ECO_FINAL_STAGE = $(ECO_SECOND_STAGE)
ECO_SCOPE = u_ahb_registers.
export ECO_SPLIT_BUFFER = sky130_fd_sc_hd__buf_8
# Repair of the new nets works from placement estimates, which read two flops' nets
# at or under 0.64 ns where the global route then read 0.77 ns against 0.75 (run 24),
# so it keeps 30% of the limit free.
export ECO_LOGIC_SLEW_MARGIN = 30
ECO_PLAN = $(ECO_DIR)/plan/edit.tcl
ECO_PLAN_REPORT = $(ECO_DIR)/plan/report.txt
FUNCTION_LIB = $(TYPICAL_LIB_FILES)

$(ECO_PLAN): $(RESULTS_DIR)/$(ECO_FROM).odb $(ECO_DIR)/synthesized scripts/logic_eco.py $(SRAM_ANTENNA_LEF_FILES)
	mkdir -p $(dir $@)
	python3 scripts/logic_eco.py $(RESULTS_DIR)/$(ECO_FROM).v $(RESULTS_DIR)/$(ECO_FROM).def $(ECO_SYNTH_NETLIST) \
	  $(ECO_SCOPE) $(FUNCTION_LIB) $(SRAM_ANTENNA_LEF_FILES) -- $@ $(ECO_PLAN_REPORT) $(SCAN_LOCKUP_CELL) \
	  > $(ECO_DIR)/plan/plan.log 2>&1 || { tail -20 $(ECO_DIR)/plan/plan.log; rm -f $@; exit 1; }
	grep -v "^  " $(ECO_PLAN_REPORT)

eco-plan: $(ECO_PLAN)

$(RESULTS_DIR)/$(ECO_STAGE).odb: $(RESULTS_DIR)/$(ECO_FROM).odb $(ECO_PLAN) flow/logic_eco.tcl scripts/spef_without.py \
    $(BACKEND_INPUTS) $(LAYOUT_INPUTS) | $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	ECO_FROM=$(ECO_FROM) ECO_STAGE=$(ECO_STAGE) ECO_PLAN=$(ECO_PLAN) $(ROUTE_LAYOUT) flow/logic_eco.tcl \
	  > $(LOG_DIR)/$(ECO_STAGE).log 2>&1 || { tail -30 $(LOG_DIR)/$(ECO_STAGE).log; exit 1; }
	echo "$(ECO_STAGE) done $$(date -u +%FT%TZ)" >> $(LOG_DIR)/stages.txt

eco-judge: $(RESULTS_DIR)/$(ECO_FROM).odb $(ECO_PLAN) flow/logic_eco.tcl scripts/spef_without.py
	ECO_JUDGE=1 ECO_FROM=$(ECO_FROM) ECO_STAGE=$(ECO_STAGE) ECO_PLAN=$(ECO_PLAN) $(ROUTE_LAYOUT) flow/logic_eco.tcl \
	  > $(LOG_DIR)/$(ECO_STAGE)_judge.log 2>&1 || { tail -30 $(LOG_DIR)/$(ECO_STAGE)_judge.log; exit 1; }
	grep "^logic-eco" $(LOG_DIR)/$(ECO_STAGE)_judge.log | grep -v " at (" 

logic-eco: $(RESULTS_DIR)/$(ECO_STAGE).odb

.PHONY: eco-plan eco-judge logic-eco

# HAND-OFF VIEWS OF 1.3.1
# The same rules as 1.3's, from the ECO database, in a folder of their own.
ECO_HANDOFF_DIR = $(BUILD_DIR)/handoff_1v3v1

eco-handoff: $(RESULTS_DIR)/$(ECO_FINAL_STAGE).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_STAGE=$(ECO_FINAL_STAGE) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# FROZEN CELLS
# The sign-off's frozen table names the new register and every gate that the ECO
# removed; the check takes no account of fill. The list in the configuration is made
# by this target, and the sign-off stops if it differs.
ECO_FROZEN_EXCEPT = $(ECO_DIR)/frozen_except.txt

$(ECO_FROZEN_EXCEPT): $(RESULTS_DIR)/$(ECO_FINAL_STAGE).odb $(ECO_PLAN_REPORT)
	{ sed -n 's/^  new register \([^ ]*\) .*/\1/p' $(ECO_PLAN_REPORT); \
	  sed -n 's/^  removed \(diode \)\{0,1\}\([^ ]*\).*/\2/p' $(ECO_PLAN_REPORT); } \
	  | awk 'NF && !seen[$$0]++' > $@

eco-frozen-except: $(ECO_FROZEN_EXCEPT)
	python3 scripts/frozen_except.py $(ECO_FROZEN_EXCEPT) signoff/$(DESIGN_NAME)_1v3v1.toml $(if $(WRITE),--write)

.PHONY: eco-handoff eco-frozen-except

# SIGN-OFF OF 1.3.1
# The 1.3.1 configuration on the ECO database, and the own checks on it: scan shift
# through the ECO netlist with the bypass step, the four-state reset check and the gate
# check on the patched copy, the clock tree, the manufacturability rules, the rule
# script and the timing models of 1.3.1, and HCLK's tree. 'make signoff' runs these
# after release 1.3's.
SIGNOFF_OUT_1V3V1 = build/signoff/$(DESIGN_NAME)_1v3v1
ECO_CHECKS = CHECKS_STAGE=$(ECO_FINAL_STAGE) CLOCK_TREE_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
  CHECKS_DIR=build/checks_1v3v1 RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_DIR=$(ECO_HANDOFF_DIR)

signoff-layout-1v3v1: eco-handoff $(ECO_DESIGN) $(ECO_DIR)/synthesized eco-frozen-except

signoff-run-1v3v1: signoff-layout-1v3v1
	signoff run signoff/$(DESIGN_NAME)_1v3v1.toml --out $(SIGNOFF_OUT_1V3V1) 2>&1 | tee $(LOG_DIR)/signoff_1v3v1.log; \
	  echo $${PIPESTATUS[0]} > $(LOG_DIR)/signoff_1v3v1.status

own-checks-1v3v1: $(ECO_DIR)/patched
	@own=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(ECO_CHECKS) || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-hclk $(ECO_CHECKS) || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pins-compare-1v3v1 || own=1; \
	test $$own -eq 0

# Pins, outline and edge order of 1.3.1 against 1.3's abstract of the same build
pins-compare-1v3v1: eco-handoff handoff
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pins-compare \
	  PINS_REFERENCE_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef PINS_LEF=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  CHECKS_DIR=build/checks_1v3v1

.PHONY: signoff-layout-1v3v1 signoff-run-1v3v1 own-checks-1v3v1 pins-compare-1v3v1

# TIMING MODELS OF 1.3.1 AGAINST 1.3'S
# The largest table value of each arc, corner by corner, for the integration notes.
eco-views-diff: eco-handoff handoff scripts/compare_views.py
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner"; \
	  python3 scripts/compare_views.py $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib 0.05 || exit 1; \
	done | tee $(ECO_DIR)/views_diff.txt

.PHONY: eco-views-diff

# SECOND ROUND
# On the first round's extracted wiring, as 1.3's second round: the router took the
# new nets of flops in the register file further than the estimates (0.86 ns of slew
# against 0.75 on a new buffer's net, run 25).
$(RESULTS_DIR)/$(ECO_SECOND_STAGE).odb: $(RESULTS_DIR)/$(ECO_STAGE).odb flow/logic_eco.tcl scripts/spef_without.py \
    $(BACKEND_INPUTS) $(LAYOUT_INPUTS) | $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	ECO_SECOND_ROUND=1 ECO_FROM=$(ECO_STAGE) ECO_STAGE=$(ECO_SECOND_STAGE) $(ROUTE_LAYOUT) flow/logic_eco.tcl \
	  > $(LOG_DIR)/$(ECO_SECOND_STAGE).log 2>&1 || { tail -30 $(LOG_DIR)/$(ECO_SECOND_STAGE).log; exit 1; }
	echo "$(ECO_SECOND_STAGE) done $$(date -u +%FT%TZ)" >> $(LOG_DIR)/stages.txt

logic-eco-second: $(RESULTS_DIR)/$(ECO_SECOND_STAGE).odb

.PHONY: logic-eco-second
