# TIMING NOTES
# Figures that sign-off does not time, from a routed database and its extraction, in
# one layout session a corner. They rest on the SRAMs' typical view and are estimates.
# Any stage and its views can be named, as for the hand-off: HANDOFF_STAGE and
# HANDOFF_DIR, or TIMING_NOTES_LAYOUT and TIMING_NOTES_SPEF alone.
TIMING_NOTES_DIR = build/timing_notes
TIMING_NOTES_STAGE ?= $(HANDOFF_STAGE)
TIMING_NOTES_LAYOUT ?= $(RESULTS_DIR)/$(TIMING_NOTES_STAGE).odb
# A % in TIMING_NOTES_SPEF stands for the corner.
TIMING_NOTES_SPEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef
TIMING_NOTES_OUT = $(TIMING_NOTES_DIR)/$(basename $(notdir $(TIMING_NOTES_LAYOUT)))

# $(call timing_session,SCRIPT,CORNER,LABEL,REPORT,EXTRA ENVIRONMENT)
timing_session = CHECK_LAYOUT=$(TIMING_NOTES_LAYOUT) CHECK_CORNER=$(2) \
  CHECK_LIBS=$(CHECKS_CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib CHECK_SDC=$(CLOCK_TREE_SDC) \
  CHECK_SPEF="$(subst %,$(2),$(TIMING_NOTES_SPEF))" CLOCK_TREE_CLOCK=$(CLOCK_TREE_CLOCK) \
  TIMING_LABEL=$(3) TIMING_REPORT=$(4) $(5) $(CHECKS_LAYOUT) $(1)

# READ DATA AGAINST THE MODEL'S EARLY CHANGE
# The simulation model drives dout unknown soon after each rising edge of the port's
# clock, which no Liberty view holds, so the read-data registers' hold at that edge is
# estimated from the model's delay at the fast and slow corners.
DOUT_HOLD_CORNERS = ff_n40C_1v95 ss_100C_1v60
SRAM_MODEL_FILES = $(foreach macro,$(MACRO_NAMES),tb/models/$(macro).v)

dout-hold:
	@mkdir -p $(TIMING_NOTES_OUT) && failed=0 && \
	for corner in $(DOUT_HOLD_CORNERS); do \
	  start=$$SECONDS; \
	  $(call timing_session,scripts/dout_hold.tcl,$$corner,dout-hold,$(TIMING_NOTES_OUT)/dout_hold_$$corner.txt, \
	    SRAM_MODEL_FILES="$(SRAM_MODEL_FILES)") > $(TIMING_NOTES_OUT)/dout_hold_$$corner.log 2>&1 \
	    && grep -E '^dout-hold: .* worst margin' $(TIMING_NOTES_OUT)/dout_hold_$$corner.log \
	    && echo "dout-hold: $$corner in $$((SECONDS - start)) s, report $(TIMING_NOTES_OUT)/dout_hold_$$corner.txt" \
	    || { grep '^FAIL ' $(TIMING_NOTES_OUT)/dout_hold_$$corner.log \
	      || echo "FAIL dout-hold: $$corner: no result, see $(TIMING_NOTES_OUT)/dout_hold_$$corner.log"; failed=1; }; \
	done && test $$failed -eq 0

# LATEST CLOCK ARRIVAL BY STAGE
# The stages must add up to the latest arrival that the clock-tree check reports on the
# same database and corner.
INSERTION_PATH_CORNERS = ss_100C_1v60

insertion-path:
	@mkdir -p $(TIMING_NOTES_OUT) && failed=0 && \
	for corner in $(INSERTION_PATH_CORNERS); do \
	  start=$$SECONDS; \
	  $(call timing_session,scripts/insertion_path.tcl,$$corner,insertion-path,$(TIMING_NOTES_OUT)/insertion_path_$$corner.txt,) \
	    > $(TIMING_NOTES_OUT)/insertion_path_$$corner.log 2>&1 || failed=1; \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	    $(call timing_session,scripts/check_clock_tree.tcl,$$corner,clock-tree,/dev/null,) \
	    > $(TIMING_NOTES_OUT)/clock_tree_$$corner.log 2>&1; \
	  sum=$$(sed -n 's/^insertion-path: .* stages add up to \([0-9.]*\) ns$$/\1/p' $(TIMING_NOTES_OUT)/insertion_path_$$corner.log); \
	  latest=$$(sed -n 's/^[A-Z]* clock-insertion: .* latest arrival \([0-9.]*\) ns .*/\1/p' $(TIMING_NOTES_OUT)/clock_tree_$$corner.log); \
	  grep -E '^FAIL |^insertion-path: .* stages add up' $(TIMING_NOTES_OUT)/insertion_path_$$corner.log; \
	  if [ -z "$$sum" ] || [ -z "$$latest" ]; then \
	    echo "FAIL insertion-path: $$corner: no sum or no latest arrival, see $(TIMING_NOTES_OUT)/insertion_path_$$corner.log and clock_tree_$$corner.log"; \
	    failed=1; \
	  elif awk -v a=$$sum -v b=$$latest 'BEGIN { exit !((a - b) ^ 2 > 0.001 ^ 2) }'; then \
	    echo "FAIL insertion-path: $$corner: stages add up to $$sum ns, the clock-tree check gives $$latest ns"; \
	    failed=1; \
	  else \
	    echo "insertion-path: $$corner: stages add up to $$sum ns, the clock-tree check gives $$latest ns"; \
	    echo "insertion-path: $$corner in $$((SECONDS - start)) s, report $(TIMING_NOTES_OUT)/insertion_path_$$corner.txt"; \
	  fi; \
	done && test $$failed -eq 0

timing-notes: dout-hold insertion-path

.PHONY: dout-hold insertion-path timing-notes

# WORST PATHS BY CLASS
# Register to register by unit, the state-metric recursions, resets, SRAM reads and the
# port groups, at the slow corner, and the endpoints near the worst. A placed stage is
# judged on its placement's estimate; give PATHS_SPEF for a routed one.
PATHS_STAGE ?= 8_detail_place
PATHS_SPEF ?=
PATHS_NEAR = 0.75
PATHS_REPORT = $(REPORTS_DIR)/$(PATHS_STAGE)_path_classes.rpt

path-classes: $(RESULTS_DIR)/$(PATHS_STAGE).odb scripts/path_classes.tcl
	PATHS_STAGE=$(PATHS_STAGE) PATHS_SPEF=$(PATHS_SPEF) PATHS_NEAR=$(PATHS_NEAR) PATHS_REPORT=$(PATHS_REPORT) \
	  $(LAYOUT) scripts/path_classes.tcl > $(LOG_DIR)/$(PATHS_STAGE)_path_classes.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(PATHS_STAGE)_path_classes.log; exit 1; }
	! grep '^FAIL ' $(LOG_DIR)/$(PATHS_STAGE)_path_classes.log
	cat $(PATHS_REPORT)

.PHONY: path-classes
