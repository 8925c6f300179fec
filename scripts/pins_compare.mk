# PINS AGAINST A REFERENCE RELEASE
# The abstract of this build is held to a reference release's: outline, pins, their
# directions, uses and shapes, the order along each edge, and the pin tables made from
# both. The reference is built from its own tag in a worktree of its own and named on
# the command line as PINS_REFERENCE_LEF. Each netlist is taken from beside its abstract.
PINS_COMPARE_DIR = $(CHECKS_DIR)/pins_compare
PINS_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
PINS_NETLIST ?= $(dir $(PINS_LEF))$(DESIGN_NAME).v
PINS_REFERENCE_LEF ?=
PINS_REFERENCE_NETLIST ?= $(dir $(PINS_REFERENCE_LEF))$(DESIGN_NAME).v

pins_reference = test -n "$(PINS_REFERENCE_LEF)" || { echo "FAIL $@: no reference, give PINS_REFERENCE_LEF=FILE"; exit 1; }

# $(call pins_compare,LEF,NETLIST,TABLE DIR)
pins_compare = python3 scripts/compare_pins.py $(PINS_REFERENCE_LEF) $(1) --macro $(DESIGN_NAME) \
  --reference-netlist $(PINS_REFERENCE_NETLIST) --netlist $(2) --tables $(3)

pins-compare:
	@$(pins_reference)
	@mkdir -p $(PINS_COMPARE_DIR)
	@$(call pins_compare,$(PINS_LEF),$(PINS_NETLIST),$(PINS_COMPARE_DIR)) | tee $(PINS_COMPARE_DIR)/report.txt

# BAD INPUTS
# One copy of the reference has HADDR[0] moved 0.69 um west, past HADDR[1], and
# m_error renamed. The comparison must report the shape, the order on the north edge,
# both names, and a checked table that cannot be made, since m_fault is no netlist port.
# A second copy with the move alone must fail on the text of the pin tables.
PINS_BAD_DIR = $(PINS_COMPARE_DIR)/bad
PINS_BAD_SHIFTED = HADDR[0]
PINS_BAD_SHIFT = -0.69
PINS_BAD_RENAMED = m_error
PINS_BAD_NAME = m_fault

# $(call pins_bad_copy,RENAMED PIN,OUTPUT)
pins_bad_copy = awk -v shifted='$(PINS_BAD_SHIFTED)' -v shift=$(PINS_BAD_SHIFT) -v renamed='$(1)' \
    -v name='$(PINS_BAD_NAME)' \
  'renamed != "" && ($$1 == "PIN" || $$1 == "END") && $$2 == renamed { $$2 = name; $$0 = "  " $$0 } \
   $$1 == "PIN" && $$2 == shifted { pin = 1 } \
   pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + shift); $$4 = sprintf("%.3f", $$4 + shift); $$0 = "        " $$0 } \
   $$1 == "END" && $$2 == shifted { pin = 0 } \
   { print }' $(PINS_REFERENCE_LEF) > $(2)

# $(call pins_expect_fail,NAME)
pins_expect_fail = if $(call pins_compare,$(PINS_BAD_DIR)/$(1).lef,$(PINS_REFERENCE_NETLIST),$(PINS_BAD_DIR)/$(1)) \
  > $(PINS_BAD_DIR)/$(1).txt 2>&1; then cat $(PINS_BAD_DIR)/$(1).txt; echo "FAIL $@: $(1).lef passed"; exit 1; fi; \
  cat $(PINS_BAD_DIR)/$(1).txt

pins-compare-bad:
	@$(pins_reference)
	@mkdir -p $(PINS_BAD_DIR)
	@$(call pins_bad_copy,$(PINS_BAD_RENAMED),$(PINS_BAD_DIR)/shifted_renamed.lef)
	@test "$$(diff $(PINS_REFERENCE_LEF) $(PINS_BAD_DIR)/shifted_renamed.lef | grep -c '^>')" -eq 3
	@$(call pins_expect_fail,shifted_renamed)
	@grep -q '^compare_pins: FAIL pin HADDR\[0\]: shape met2 RECT .* in the checked abstract only$$' $(PINS_BAD_DIR)/shifted_renamed.txt
	@grep -q '^compare_pins: FAIL north edge: pin order differs at place [0-9]* of [0-9]*: HADDR\[1\]' $(PINS_BAD_DIR)/shifted_renamed.txt
	@grep -q '^compare_pins: FAIL pin $(PINS_BAD_RENAMED): in the reference only' $(PINS_BAD_DIR)/shifted_renamed.txt
	@grep -q '^compare_pins: FAIL pin $(PINS_BAD_NAME): in the checked abstract only' $(PINS_BAD_DIR)/shifted_renamed.txt
	@grep -q '^compare_pins: FAIL pin table: the checked table could not be made' $(PINS_BAD_DIR)/shifted_renamed.txt
	@$(call pins_bad_copy,,$(PINS_BAD_DIR)/shifted.lef)
	@test "$$(diff $(PINS_REFERENCE_LEF) $(PINS_BAD_DIR)/shifted.lef | grep -c '^>')" -eq 1
	@$(call pins_expect_fail,shifted)
	@grep -q '^compare_pins: FAIL pin tables: [1-9][0-9]* lines differ$$' $(PINS_BAD_DIR)/shifted.txt
	@echo "PASS pins-compare-bad: the moved HADDR[0] and the renamed m_error both failed the comparison"

.PHONY: pins-compare pins-compare-bad

# TIMING MODELS AGAINST A REFERENCE RELEASE
# The largest table value of each arc, corner by corner, and the arcs that move by more
# than the threshold, for the integration notes. VIEWS_REFERENCE_DIR holds the reference
# release's Liberty views.
VIEWS_REFERENCE_DIR ?=
VIEWS_DIFF_THRESHOLD = 0.05

views-diff:
	@test -n "$(VIEWS_REFERENCE_DIR)" || { echo "FAIL $@: no reference, give VIEWS_REFERENCE_DIR=FOLDER"; exit 1; }
	@mkdir -p $(PINS_COMPARE_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner"; \
	  python3 scripts/compare_views.py $(VIEWS_REFERENCE_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib $(VIEWS_DIFF_THRESHOLD) || exit 1; \
	done | tee $(PINS_COMPARE_DIR)/views_diff.txt

.PHONY: views-diff
