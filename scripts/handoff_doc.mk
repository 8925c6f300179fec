# HAND-OFF DOCUMENTS
# The picture and the pin table read the abstract as it stands and do not depend on it,
# so that redrawing them never starts the flow. Run make handoff first.
HANDOFF_ABSTRACT = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_DOC_DIR = build/checks/handoff_doc
HANDOFF_RUN ?= the release run, release-1.0  # the run whose routed database the views came from

# $(call handoff_input,FILE)
handoff_input = test -s $(1) || { echo "FAIL $@: no $(1), run make handoff first"; exit 1; }

# ABSTRACT PICTURE
abstract-picture:
	@$(call handoff_input,$(HANDOFF_ABSTRACT))
	$(PYTHON_EXE) scripts/abstract_picture.py $(HANDOFF_ABSTRACT) $(TECH_LEF) doc/abstract_corner.png

# The raw abstract, before the reserved tracks are opened, must fail the picture's check.
abstract-picture-bad:
	@$(call handoff_input,$(HANDOFF_DIR)/$(DESIGN_NAME).raw.lef)
	@mkdir -p $(HANDOFF_DOC_DIR)
	@rm -f $(HANDOFF_DOC_DIR)/raw.png
	@if $(PYTHON_EXE) scripts/abstract_picture.py $(HANDOFF_DIR)/$(DESIGN_NAME).raw.lef $(TECH_LEF) \
	  $(HANDOFF_DOC_DIR)/raw.png > $(HANDOFF_DOC_DIR)/raw.log 2>&1; then cat $(HANDOFF_DOC_DIR)/raw.log; exit 1; fi
	@cat $(HANDOFF_DOC_DIR)/raw.log
	@grep -q "^abstract_picture: FAIL no open reserved met4 track" $(HANDOFF_DOC_DIR)/raw.log
	@test ! -e $(HANDOFF_DOC_DIR)/raw.png
	@echo "PASS abstract-picture-bad: the raw abstract failed for want of open reserved tracks"

# PIN TABLE
pin-table:
	@$(call handoff_input,$(HANDOFF_ABSTRACT))
	@$(call handoff_input,$(HANDOFF_NETLIST))
	$(PYTHON_EXE) scripts/pin_table.py $(HANDOFF_ABSTRACT) $(HANDOFF_NETLIST) doc/pins.rst \
	  --run "$(strip $(HANDOFF_RUN))" --title "SCPPM decoder block: pins of the LEF abstract"

# One copy of the abstract loses the pin s_last, another has m_valid moved 10 um in
# from the east edge, and each must fail the table.
pin-table-bad:
	@$(call handoff_input,$(HANDOFF_ABSTRACT))
	@$(call handoff_input,$(HANDOFF_NETLIST))
	@mkdir -p $(HANDOFF_DOC_DIR)
	@awk '/^ *PIN s_last$$/ { skip = 1 } !skip { print } /^ *END s_last$$/ { skip = 0 }' \
	  $(HANDOFF_ABSTRACT) > $(HANDOFF_DOC_DIR)/missing_pin.lef
	@test "$$(grep -c 'PIN s_last' $(HANDOFF_DOC_DIR)/missing_pin.lef)" -eq 0
	@if $(PYTHON_EXE) scripts/pin_table.py $(HANDOFF_DOC_DIR)/missing_pin.lef $(HANDOFF_NETLIST) \
	  $(HANDOFF_DOC_DIR)/missing_pin.rst > $(HANDOFF_DOC_DIR)/missing_pin.log 2>&1; then exit 1; fi
	@cat $(HANDOFF_DOC_DIR)/missing_pin.log
	@grep -q "^pin_table: FAIL ports of module $(DESIGN_NAME) .* missing .*(1 of [0-9]*): s_last$$" $(HANDOFF_DOC_DIR)/missing_pin.log
	@awk '/^ *PIN m_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 -= 10; $$4 -= 10; $$0 = "        " $$0 } \
	  { print } /^ *END m_valid$$/ { pin = 0 }' $(HANDOFF_ABSTRACT) > $(HANDOFF_DOC_DIR)/inner_pin.lef
	@test "$$(diff $(HANDOFF_ABSTRACT) $(HANDOFF_DOC_DIR)/inner_pin.lef | grep -c '^>')" -eq 1
	@if $(PYTHON_EXE) scripts/pin_table.py $(HANDOFF_DOC_DIR)/inner_pin.lef $(HANDOFF_NETLIST) \
	  $(HANDOFF_DOC_DIR)/inner_pin.rst > $(HANDOFF_DOC_DIR)/inner_pin.log 2>&1; then exit 1; fi
	@cat $(HANDOFF_DOC_DIR)/inner_pin.log
	@grep -q "^pin_table: FAIL signal pin m_valid lies on no edge" $(HANDOFF_DOC_DIR)/inner_pin.log
	@echo "PASS pin-table-bad: the missing s_last and the inner m_valid both failed the table"

.PHONY: abstract-picture abstract-picture-bad pin-table pin-table-bad

# LAYOUT PICTURE
# The routed database as the open tool draws it, reduced for the README.
layout-picture:
	@$(call handoff_input,$(RESULTS_DIR)/$(HANDOFF_STAGE).def)
	@mkdir -p $(HANDOFF_DOC_DIR)
	PICTURE_DEF=$(RESULTS_DIR)/$(HANDOFF_STAGE).def PICTURE_FILE=$(abspath $(HANDOFF_DOC_DIR))/layout_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl > $(HANDOFF_DOC_DIR)/layout.log 2>&1
	convert $(HANDOFF_DOC_DIR)/layout_full.png -resize 1000x -colors 64 PNG8:doc/layout.png

.PHONY: layout-picture
