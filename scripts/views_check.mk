# HAND-OFF TIMING MODELS
# Each corner's model is timed in a wrapper top, then the flat routed netlist with that
# corner's cells and parasitics, one session a side, and their port slacks compared.
# The hand-off files are read by name only, so that no check rebuilds the layout.
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
VIEWS_CHECK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_CHECK_SDC = constraints/func.sdc
VIEWS_MODEL_DIR ?= $(HANDOFF_DIR)
VIEWS_SPEF_DIR ?= $(HANDOFF_DIR)
VIEWS_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN_NAME).v
# A model written from the same netlist and parasitics meets the flat slacks to within
# 5 ps, the error of its table lookups at the constraints' loads. A lost derate or wire
# load moves them by 0.2 ns and more.
VIEWS_TOLERANCE = 0.02
# Drivers without a wire in the routed netlist (unused SRAM outputs, tie cells) number
# about 400. A SPEF that misses the signal nets leaves tens of thousands.
VIEWS_UNANNOTATED_LIMIT = 1000
VIEWS_BAD_MODEL = ff_n40C_1v95
VIEWS_BAD_FLAT = ss_100C_1v60

# $(call views_side,SIDE,CORNER,LABEL,DIR,MODEL)
views_side = VIEWS_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_LABEL=$(3) VIEWS_OUT=$(4) VIEWS_MODEL=$(5) \
  VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SDC=$(VIEWS_CHECK_SDC) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$(DESIGN_NAME)_$(2).spef \
  VIEWS_CELL_LIB=$(CHECKS_CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib VIEWS_UNANNOTATED_LIMIT=$(VIEWS_UNANNOTATED_LIMIT) \
  $(CHECKS_LAYOUT) scripts/check_views.tcl > $(4)/$(2)_$(1).log 2>&1; \
  grep -E '^(PASS|FAIL) ' $(4)/$(2)_$(1).log

# $(call views_compare,MODEL CORNER,FLAT CORNER,DIR), where the corners can be shell words
views_compare = mkdir -p $(3) && rm -f $(3)/$(1)_model.txt $(3)/$(2)_flat.txt && \
  { start=$$SECONDS; \
    $(call views_side,model,$(1),views-$(1),$(3),$(VIEWS_MODEL_DIR)/$(DESIGN_NAME)_$(1).lib); \
    $(call views_side,flat,$(2),views-$(1),$(3),); \
    tclsh scripts/views_compare.tcl $(3)/$(1)_model.txt $(3)/$(2)_flat.txt views-$(1) $(1) $(2) $(VIEWS_TOLERANCE) \
      $(VIEWS_MODEL_DIR)/$(DESIGN_NAME)_$(1).lib > $(3)/$(1).rpt; \
    status=$$?; cat $(3)/$(1).rpt; echo "views-$(1): $$((SECONDS - start)) s"; \
    grep -q "^PASS views-$(1): " $(3)/$(1).rpt || grep -q "^FAIL " $(3)/$(1).rpt || echo "FAIL views-$(1): no verdict, see $(3)/$(1).rpt"; \
    test $$status -eq 0 && grep -q "^PASS views-$(1): " $(3)/$(1).rpt && ! grep -q "^FAIL " $(3)/$(1).rpt; }

# Corners one after another
views-check:
	@failed=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  $(call views_compare,$${corner},$${corner},$(VIEWS_CHECK_DIR)/$${corner}) || failed=1; \
	done; \
	test $$failed -eq 0

# The fast corner's model against the flat netlist at the slow corner must fail as
# optimistic.
views-check-bad:
	@if $(call views_compare,$(VIEWS_BAD_MODEL),$(VIEWS_BAD_FLAT),$(VIEWS_CHECK_DIR)/bad); then exit 1; fi
	@grep -q '^FAIL views-$(VIEWS_BAD_MODEL): model optimistic against the flat netlist at $(VIEWS_BAD_FLAT) ' \
	  $(VIEWS_CHECK_DIR)/bad/$(VIEWS_BAD_MODEL).rpt
	@echo "PASS views-check-bad: the $(VIEWS_BAD_MODEL) model failed as optimistic against the flat netlist at $(VIEWS_BAD_FLAT)"

.PHONY: views-check views-check-bad
