# BOTH GRADES
# One database, netlist and GDS serves both grades. Each grade has its own functional
# constraints, bench period and timing models; the shift constraints, the abstract, the
# parasitics and the rule script are shared.
GRADE_78MHZ_PERIOD_NS = 12.8
GRADE_78MHZ_SDC = constraints/func_78mhz.sdc
DESIGN_78MHZ = build/design_78mhz.json

# The 78.125 MHz design description: the clock, the constraints and every bench line's
# period of that grade, and nothing else changed.
$(DESIGN_78MHZ): design.json flow/signoff.mk
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  period, sdc = sys.argv[2], sys.argv[3]; \
	  old = [c["period_ns"] for c in d["clocks"] if c["port"] == "clk_dec"][0]; \
	  [c.update(period_ns=float(period), target_ns=float(period)) for c in d["clocks"] if c["port"] == "clk_dec"]; \
	  runs = [run.replace(f"+period_ns={old}", f"+period_ns={period}") for run in d["bench"]["plusargs"]]; \
	  assert all(run.count("+period_ns=") == 1 and run.endswith(f"+period_ns={period}") for run in runs), runs; \
	  d["bench"]["plusargs"] = runs; \
	  d["flow"]["sdc"] = [sdc]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(GRADE_78MHZ_PERIOD_NS) $(GRADE_78MHZ_SDC)

design-78mhz: $(DESIGN_78MHZ)

# The 78.125 MHz timing models, beside the 93.75 MHz ones under names of their own. The
# 93.75 MHz model of a corner comes first, since it writes the corner's extraction.
HANDOFF_78MHZ = $(HANDOFF_DIR)/$(DESIGN_NAME)_func_78mhz.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_78mhz_$(corner).lib)

$(HANDOFF_DIR)/func_78mhz_views.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_func_78mhz.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_78mhz_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib \
    $(HANDOFF_DIR)/func_78mhz_views.sdc flow/views.tcl $(LAYOUT_INPUTS)
	VIEW_CORNER=$* VIEW_STAGE=$(HANDOFF_STAGE) VIEW_SDC=$(HANDOFF_DIR)/func_78mhz_views.sdc \
	  VIEW_NAME=$(DESIGN_NAME)_78mhz VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_78mhz_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_78mhz_$*.log; exit 1; }

handoff-78mhz: $(HANDOFF_78MHZ)

.PHONY: design-78mhz handoff-78mhz

# SIGN-OFF
# Every stage from a clean build to the GDS and the views of both grades, then the two
# sign-off runs one after another. They run alone, since the mutants' proofs and the RTL
# check's reading run against time limits that a second run beside them pushed over
# (run 34). The own checks follow on the routed database, at each grade's period where
# the period enters (the four-state reset check and the gate check), and the pins
# against the reference release's abstract (PINS_REFERENCE_LEF, built from that
# release's commit in a worktree of its own). Each run's verdict waits in a file, so
# that the own checks run after a failing run too. Not part of the landing checks.
SIGNOFF_CONFIGS = $(DESIGN_NAME)_94mhz $(DESIGN_NAME)

signoff-layout: $(HANDOFF_VIEWS) $(HANDOFF_78MHZ) $(DESIGN_78MHZ)

signoff-run: signoff-layout
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out build/signoff/$$config 2>&1 | tee $(LOG_DIR)/signoff_$$config.log; \
	  echo $${PIPESTATUS[0]} > $(LOG_DIR)/signoff_$$config.status; \
	done

RELEASE_CHECKS = CHECKS_STAGE=$(HANDOFF_STAGE) CLOCK_TREE_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef
RELEASE_CHECKS_78MHZ = CHECKS_STAGE=$(HANDOFF_STAGE) CHECKS_DIR=build/checks_78mhz DEC_PERIOD_NS=$(GRADE_78MHZ_PERIOD_NS)
PERIOD_CHECKS = xprop gate-check

own-checks-release:
	@own=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(RELEASE_CHECKS) \
	  OWN_CHECKS="$(OWN_CHECKS) reset-domains reset-domains-bad" || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks $(RELEASE_CHECKS_78MHZ) \
	  OWN_CHECKS="$(PERIOD_CHECKS)" || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-hclk $(RELEASE_CHECKS) || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pins-compare || own=1; \
	test $$own -eq 0

signoff: signoff-layout
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-run; \
	  own=0; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks-release || own=1; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    echo "signoff $$config: exit $$(cat $(LOG_DIR)/signoff_$$config.status)"; \
	    test "$$(cat $(LOG_DIR)/signoff_$$config.status)" -eq 0 || own=1; \
	  done; \
	  test $$own -eq 0

.PHONY: signoff-layout signoff-run own-checks-release signoff
