# RELEASE 1.4.1, A FUNCTIONAL ECO ON THE ROUTED 1.4 DATABASE FOR BOTH GRADES
# The RTL change stands as a patch in eco/, applied to a copy of rtl/ under build/,
# never to rtl/, which stays release 1.4's. The copy is synthesized like the design.
# The ECO stage reads the routed 1.4 database (14_eco), brings in the logic of the
# register inputs that changed in that synthesis, reusing every net of 1.4 that is
# proved to carry the same function, removes the gates that no longer drive anything,
# and routes only the changed nets. The one database is signed off at 93.75 MHz and at
# 78.125 MHz, each grade with its own functional constraints and bench period.

ECO_PATCH = eco/memtest_reset_domain.patch
ECO_DIR = build/eco_1v4v1
ECO_SRC_DIR = $(ECO_DIR)/src
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES = $(foreach file,$(BASE_RTL_FILES),$(ECO_SRC_DIR)/$(file))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_DESIGN_78MHZ = $(ECO_DIR)/design_78mhz.json
ECO_BUILD_DIR = $(ECO_DIR)/flow
ECO_SYNTH_NETLIST = $(ECO_BUILD_DIR)/synth/$(DESIGN_NAME).v

# The bench's cases that only the patched RTL passes are a patch of a copy of tb/.
ECO_BENCH_PATCH = eco/memtest_reset_domain_bench.patch

# The 78.125 MHz grade's clock, constraints and bench period
GRADE_78MHZ_PERIOD_NS = 12.8
GRADE_78MHZ_SDC = constraints/func_78mhz.sdc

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

# Design descriptions that name the patched copies in place of rtl/ and tb/, one for
# each grade. The 78.125 MHz one takes that grade's clock, constraints and bench period,
# and no bench line keeps the other grade's period.
eco_design = python3 -c 'import json, sys; d = json.load(open("design.json")); \
  period, sdc = sys.argv[2], sys.argv[3]; \
  d["files"] = ["$(ECO_SRC_DIR)/" + f for f in d["files"]]; \
  d["bench"]["files"] = ["$(ECO_SRC_DIR)/" + f for f in d["bench"]["files"]]; \
  old = [c["period_ns"] for c in d["clocks"] if c["port"] == "clk_dec"][0]; \
  [c.update(period_ns=float(period), target_ns=float(period)) for c in d["clocks"] if c["port"] == "clk_dec"]; \
  runs = [run.replace(f"+period_ns={old}", f"+period_ns={period}") for run in d["bench"]["plusargs"]]; \
  assert all(run.count("+period_ns=") == 1 and run.endswith(f"+period_ns={period}") for run in runs), runs; \
  d["bench"]["plusargs"] = runs; \
  d["flow"]["sdc"] = [sdc]; \
  json.dump(d, open(sys.argv[1], "w"), indent=2)'

$(ECO_DESIGN): $(ECO_DIR)/patched $(ECO_DIR)/bench_patched design.json flow/release.mk
	$(eco_design) $@ $(DEC_PERIOD_NS) $(SDC_FILE)

$(ECO_DESIGN_78MHZ): $(ECO_DIR)/patched $(ECO_DIR)/bench_patched design.json flow/release.mk
	$(eco_design) $@ $(GRADE_78MHZ_PERIOD_NS) $(GRADE_78MHZ_SDC)

eco-rtl: $(ECO_DESIGN) $(ECO_DESIGN_78MHZ)

# Synthesis in a make of its own, with the build folder and the sources moved
$(ECO_DIR)/synthesized: $(ECO_DIR)/patched $(SDC_FILE) $(MACRO_LIB_FILES) flow/settings.mk
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth BUILD_DIR=$(ECO_BUILD_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"
	test -s $(ECO_SYNTH_NETLIST)
	touch $@

eco-synth: $(ECO_DIR)/synthesized

.PHONY: eco-rtl eco-synth

# ECO PLAN AND STAGE
# The plan compares the routed 1.4 netlist with the patched synthesis; the stage makes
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

# SECOND ROUND
# On the first round's extracted wiring, as 1.4's second round: the router took the
# new nets of flops in the register file further than the estimates (0.86 ns of slew
# against 0.75 on a new buffer's net, run 25).
$(RESULTS_DIR)/$(ECO_SECOND_STAGE).odb: $(RESULTS_DIR)/$(ECO_STAGE).odb flow/logic_eco.tcl scripts/spef_without.py \
    $(BACKEND_INPUTS) $(LAYOUT_INPUTS) | $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	ECO_SECOND_ROUND=1 ECO_FROM=$(ECO_STAGE) ECO_STAGE=$(ECO_SECOND_STAGE) $(ROUTE_LAYOUT) flow/logic_eco.tcl \
	  > $(LOG_DIR)/$(ECO_SECOND_STAGE).log 2>&1 || { tail -30 $(LOG_DIR)/$(ECO_SECOND_STAGE).log; exit 1; }
	echo "$(ECO_SECOND_STAGE) done $$(date -u +%FT%TZ)" >> $(LOG_DIR)/stages.txt

logic-eco-second: $(RESULTS_DIR)/$(ECO_SECOND_STAGE).odb

.PHONY: logic-eco-second

# HAND-OFF VIEWS OF 1.4.1
# Built once from the ECO database, in a folder of their own: GDS, abstract, netlist,
# parasitics, rule script and the shift constraints serve both grades. The functional
# constraints and the timing models are made for each grade, the 78.125 MHz ones under
# names of their own beside the others.
ECO_HANDOFF_DIR = $(BUILD_DIR)/handoff_1v4v1
ECO_HANDOFF_78MHZ = $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_func_78mhz.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_78mhz_$(corner).lib)

$(ECO_HANDOFF_DIR)/func_78mhz_views.sdc: $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_func_78mhz.sdc
	grep -v '^ *set_driving_cell' $< > $@

# The 93.75 MHz model of a corner comes first, since it writes the corner's extraction.
$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_78mhz_%.lib: $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_%.lib \
    $(ECO_HANDOFF_DIR)/func_78mhz_views.sdc flow/views.tcl $(LAYOUT_INPUTS)
	VIEW_CORNER=$* VIEW_STAGE=$(ECO_FINAL_STAGE) VIEW_SDC=$(ECO_HANDOFF_DIR)/func_78mhz_views.sdc \
	  VIEW_NAME=$(DESIGN_NAME)_78mhz VIEW_CORNERS="$(VIEW_CORNERS)" HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_78mhz_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_78mhz_$*.log; exit 1; }

eco-handoff: $(RESULTS_DIR)/$(ECO_FINAL_STAGE).odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_STAGE=$(ECO_FINAL_STAGE) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(ECO_HANDOFF_78MHZ) HANDOFF_STAGE=$(ECO_FINAL_STAGE) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# FROZEN CELLS
# Each 1.4.1 configuration's frozen table names every gate that the ECO removed; the
# check takes no account of fill. The list in each configuration is made by this
# target, and the sign-off stops if it differs.
ECO_FROZEN_EXCEPT = $(ECO_DIR)/frozen_except.txt
ECO_CONFIGS = signoff/$(DESIGN_NAME)_1v4v1_94mhz.toml signoff/$(DESIGN_NAME).toml

# The list holds as many names as the plan's summary counts, which may be none.
$(ECO_FROZEN_EXCEPT): $(RESULTS_DIR)/$(ECO_FINAL_STAGE).odb $(ECO_PLAN_REPORT)
	{ sed -n 's/^  new register \([^ ]*\) .*/\1/p' $(ECO_PLAN_REPORT); \
	  sed -n 's/^  removed \(diode \)\{0,1\}\([^ ]*\).*/\2/p' $(ECO_PLAN_REPORT); } \
	  | awk 'NF && !seen[$$0]++' > $@
	expected=$$(sed -n 's/^logic-eco: [0-9]* new gates, \([0-9]*\) new registers, \([0-9]*\) gates removed, \([0-9]*\) diodes removed.*/\1 + \2 + \3/p' \
	  $(ECO_PLAN_REPORT)); \
	  test -n "$$expected" || { echo "FAIL frozen-except: no summary in $(ECO_PLAN_REPORT)"; rm -f $@; exit 1; }; \
	  test "$$(wc -l < $@)" -eq "$$(($$expected))" || { echo "FAIL frozen-except: $$(wc -l < $@) names, the plan counts $$expected"; rm -f $@; exit 1; }

eco-frozen-except: $(ECO_FROZEN_EXCEPT)
	for config in $(ECO_CONFIGS); do \
	  python3 scripts/frozen_except.py $(ECO_FROZEN_EXCEPT) $$config $(if $(WRITE),--write) || exit 1; \
	done

.PHONY: eco-handoff eco-frozen-except

# SIGN-OFF OF 1.4.1
# Each grade's configuration on the ECO database, then the own checks: at each grade's
# period where the period enters (the four-state reset check and the gate check on the
# patched copy), and once where it does not (scan shift through the ECO netlist with
# the bypass step, the clock trees of clk_dec and HCLK, the manufacturability rules, the
# rule script, the timing models, the reset domains), and the pins against 1.4's
# abstract. 'make signoff' runs these after release 1.4's.
SIGNOFF_OUT_1V4V1_94MHZ = build/signoff/$(DESIGN_NAME)_1v4v1_94mhz
SIGNOFF_OUT_1V4V1_78MHZ = build/signoff/$(DESIGN_NAME)
ECO_CHECKS = CHECKS_STAGE=$(ECO_FINAL_STAGE) CLOCK_TREE_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
  CHECKS_DIR=build/checks_1v4v1 RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_DIR=$(ECO_HANDOFF_DIR)
ECO_CHECKS_78MHZ = CHECKS_STAGE=$(ECO_FINAL_STAGE) CHECKS_DIR=build/checks_1v4v1_78mhz RTL_FILES="$(ECO_RTL_FILES)" \
  DEC_PERIOD_NS=$(GRADE_78MHZ_PERIOD_NS)
ECO_PERIOD_CHECKS = xprop gate-check

signoff-layout-1v4v1: eco-handoff $(ECO_DESIGN) $(ECO_DESIGN_78MHZ) $(ECO_DIR)/synthesized eco-frozen-except

signoff-run-1v4v1: signoff-layout-1v4v1
	signoff run signoff/$(DESIGN_NAME)_1v4v1_94mhz.toml --out $(SIGNOFF_OUT_1V4V1_94MHZ) 2>&1 \
	  | tee $(LOG_DIR)/signoff_1v4v1_94mhz.log; echo $${PIPESTATUS[0]} > $(LOG_DIR)/signoff_1v4v1_94mhz.status
	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_OUT_1V4V1_78MHZ) 2>&1 \
	  | tee $(LOG_DIR)/signoff_1v4v1_78mhz.log; echo $${PIPESTATUS[0]} > $(LOG_DIR)/signoff_1v4v1_78mhz.status

own-checks-1v4v1: $(ECO_DIR)/patched
	@own=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(ECO_CHECKS) \
	  OWN_CHECKS="$(OWN_CHECKS) reset-domains reset-domains-bad reset-domains-1v4" || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(ECO_CHECKS_78MHZ) \
	  OWN_CHECKS="$(ECO_PERIOD_CHECKS)" || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-hclk $(ECO_CHECKS) || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pins-compare-1v4v1 || own=1; \
	test $$own -eq 0

# Release 1.4's routed netlist, whose memory-test crossing still takes the crossings'
# reset, must fail the reset-domain check on that crossing alone.
reset-domains-1v4: $(MACRO_LIB_FILES)
	@mkdir -p $(RESET_DOMAINS_DIR)
	@if $(call reset_domains,$(RESULTS_DIR)/$(ECO_FROM).v,$(RESET_DOMAINS_DIR)/release_1v4.log) \
	  > $(RESET_DOMAINS_DIR)/release_1v4.txt; then exit 1; fi
	@grep -q '^FAIL reset-domains: u_ahb_registers.u_memtest_crossing.waiting\S* (HRESETn) samples' \
	  $(RESET_DOMAINS_DIR)/release_1v4.txt
	@if grep '^FAIL reset-domains: ' $(RESET_DOMAINS_DIR)/release_1v4.txt | grep -v 'u_memtest_crossing\|differences from'; then exit 1; fi
	@echo "PASS reset-domains-1v4: release 1.4's netlist failed on the memory-test crossing alone," \
	  "$$(grep -c '^FAIL reset-domains: u_' $(RESET_DOMAINS_DIR)/release_1v4.txt) flops"

.PHONY: reset-domains-1v4

# Pins, outline and edge order of 1.4.1 against 1.4's abstract of the same build
pins-compare-1v4v1: eco-handoff handoff
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pins-compare \
	  PINS_REFERENCE_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef PINS_LEF=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  CHECKS_DIR=build/checks_1v4v1

.PHONY: signoff-layout-1v4v1 signoff-run-1v4v1 own-checks-1v4v1 pins-compare-1v4v1

# TIMING MODELS OF 1.4.1 AGAINST 1.4'S
# The largest table value of each arc, corner by corner, for the integration notes:
# the 93.75 MHz models of both releases, then 1.4.1's 78.125 MHz models against its own
# 93.75 MHz ones.
eco-views-diff: eco-handoff handoff scripts/compare_views.py
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner, 1.4 against 1.4.1 at 93.75 MHz"; \
	  python3 scripts/compare_views.py $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib 0.05 || exit 1; \
	  echo "$$corner, 1.4.1 at 93.75 MHz against 78.125 MHz"; \
	  python3 scripts/compare_views.py $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_78mhz_$$corner.lib 0.05 || exit 1; \
	done | tee $(ECO_DIR)/views_diff.txt

.PHONY: eco-views-diff
