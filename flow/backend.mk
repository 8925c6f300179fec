# LATER STAGES
# Clock tree, routing, fill, the routed database's ECO and the hand-off views. Each
# stage reads the database of the one before and writes its own, with a DEF.

# MODES AND CORNERS
export SHIFT_SDC_FILE = constraints/shift.sdc
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# CLOCK TREE
export CLOCK_TRUNK_PORT = clk_dec
# inv_16 drives the trunk and the root nets 0.11 ns faster than clkinv_16 at ss
export CLOCK_TRUNK_BUFFER = sky130_fd_sc_hd__inv_16
export CLOCK_SPINE_BUFFER = sky130_fd_sc_hd__clkbuf_16
# Buffers in each level of the spine, from the root out
export CLOCK_SPINE = 2
# A clock gate with more sinks than a leaf of the tree drives stays on the root net
export CLOCK_LEAF_SINKS = 64
# The cells that the tree is built of
export CLOCK_TREE_INVERTERS = sky130_fd_sc_hd__*inv_*
# Nets of the tree tried for each SRAM port gate, nearest first
export CLOCK_GATE_TRIALS = 24
# The buffers tried for the feed of each SRAM port gate
export CLOCK_GATE_FEED_BUFFERS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
# Slew at a port gate's clock pin, estimated at placement, above which a feed is not
# tried: the second ECO round sizes drivers above 0.64 ns (15% under the 0.75 ns
# limit), and routed feed slews came up to 0.12 ns above their estimates
export CLOCK_GATE_FEED_MAX_SLEW = 0.5
# How much later than the median branch a weak inverter's registers may come
export CLOCK_LATE_MARGIN = 0.15
# How much later than the latest register a hung gate may make the registers below it
export CLOCK_GATE_LOAD_DELAY = 0.02
export CTS_MAX_SKEW = 0.25
export CTS_MAX_SLEW = 0.2
export CTS_DONT_USE = sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__buf_* \
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* \
  sky130_fd_sc_hd__dlymetal*
export SETUP_MARGIN = 0.05
export TEST_CONSTANT_PORTS = test_mode scan_en
export HOLD_MARGIN = 0.1
# Percent of the slew limit that the routed database's repair keeps free. The edit's
# new wiring read 6% over the repair's estimate on one net in 1.3 (0.756 ns against
# 0.75 with 5% kept, run 22).
export ECO_SLEW_MARGIN = 15
# The constraints' design limit on slew, which the second round holds with that margin
export ECO_MAX_TRANSITION = 0.75
# Reads of the slews on the second round's own wiring, the first included
export ECO_RESIZE_ROUNDS = 3
# A resized cell that legalization would move further than this keeps its old master
export ECO_RESIZE_MOVE_UM = 20

# Margin of the lower layers blocked round a trunk net's stray shape while it is routed
# again, and the rounds tried; 1 um reached a neighbour's pin access
export CLOCK_TRUNK_STRAY_MARGIN = 0.2
# Contacts of the cells' GDS that their LEF leaves out, and the contact blockage's
# reach beyond one while a net that clashed with it is routed again (the contact
# spacing is 0.19 um)
export HIDDEN_CONTACTS = $(VIEWS_DIR)/hidden_contacts.txt
export HIDDEN_CONTACT_MARGIN = 0.2
export CLOCK_TRUNK_STRAY_ROUNDS = 3

# PLACEMENT BEHIND THE TREE
export NPC_PADDED_CELLS = sky130_fd_sc_hd__and2_0

# ROUTING
export ROUTE_ALLOW_CONGESTION ?= 0
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_GATE_AREA = 0.06
export ANTENNA_MARGIN = 10
export ANTENNA_ROUNDS = 3
export ANTENNA_REROUTE_TOP_LAYER = met3
export ROUTE_THREADS = 8
export ROUTE_SEED = 0
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Run-time SRAM views: LEF with the inputs' gate area, and GDS
SRAM_ANTENNA_LEF_FILES = $(foreach macro,$(MACRO_NAMES),$(VIEWS_DIR)/$(macro).lef)
SRAM_GDS_FILES = $(foreach macro,$(MACRO_NAMES),$(VIEWS_DIR)/$(macro).gds)

export LAYOUT_HOOKS = tools/layout_hooks.tcl
BACKEND_INPUTS = flow/backend.tcl flow/backend.mk flow/rules.tcl $(SHIFT_SDC_FILE) $(LAYOUT_HOOKS)
ROUTE_LAYOUT = $(LAYOUT_EXE) -exit -no_splash -threads $(ROUTE_THREADS)

define backend_stage
$$(RESULTS_DIR)/$(1).odb: $(2) flow/$(3).tcl $$(BACKEND_INPUTS) $$(LAYOUT_INPUTS) | $$(RESULTS_DIR) $$(LOG_DIR) $$(REPORTS_DIR)
	$$(ROUTE_LAYOUT) flow/$(3).tcl > $$(LOG_DIR)/$(1).log 2>&1 || { tail -30 $$(LOG_DIR)/$(1).log; exit 1; }
	echo "$(1) done $$$$(date -u +%FT%TZ)" >> $$(LOG_DIR)/stages.txt
endef

$(eval $(call backend_stage,9_cts,$(RESULTS_DIR)/8_detail_place.odb,cts))

$(eval $(call backend_stage,10_global_route,$(RESULTS_DIR)/9_cts.odb,global_route))

# Nets across each macro channel on the vertical layers, from the global route
channels: $(RESULTS_DIR)/10_global_route.odb scripts/channel_use.py
	python3 scripts/channel_use.py $(RESULTS_DIR)/10_global_route.def $(RESULTS_DIR)/10_global_route.guide \
	  $(SRAM_ANTENNA_LEF_FILES) | tee $(REPORTS_DIR)/10_channels.rpt

$(eval $(call backend_stage,11_detail_route,$(RESULTS_DIR)/10_global_route.odb,detail_route))
$(eval $(call backend_stage,12_final,$(RESULTS_DIR)/11_detail_route.odb,fill))

# ANTENNAS BY THE OPEN TOOL
ANTENNA_OPEN_REPORT = $(REPORTS_DIR)/12_antenna_open.rpt

$(ANTENNA_OPEN_REPORT): $(RESULTS_DIR)/12_final.odb flow/antenna_check.tcl $(SRAM_ANTENNA_LEF_FILES)
	ANTENNA_DEF=$(RESULTS_DIR)/12_final.def ANTENNA_REPORT=$@ SRAM_ANTENNA_LEF_FILES="$(SRAM_ANTENNA_LEF_FILES)" \
	  openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/antenna_check.tcl > $(LOG_DIR)/12_antenna_open.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/12_antenna_open.log; exit 1; }
	touch $@
	grep "ANT-000[12]" $(LOG_DIR)/12_antenna_open.log || true

export ANTENNA_OPEN_REPORT
$(eval $(call backend_stage,13_eco,$(RESULTS_DIR)/12_final.odb $(ANTENNA_OPEN_REPORT) $(HIDDEN_CONTACTS),eco))

# A second round on the first round's database, whose extraction holds the first
# round's wiring: the router took some of the first round's new nets twice as far as
# the repair had estimated them (a buffer's 409 um span routed in 904 um, 0.82 ns of
# slew, run 22). It only sizes the drivers of the slews left near the limit, since a
# further repair buffered them again and the router took the new nets as far.
$(RESULTS_DIR)/14_eco.odb: $(RESULTS_DIR)/13_eco.odb $(HIDDEN_CONTACTS) flow/eco.tcl $(BACKEND_INPUTS) $(LAYOUT_INPUTS) | $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	ECO_FROM=13_eco ECO_STAGE=14_eco ECO_RESIZE_ONLY=1 $(ROUTE_LAYOUT) flow/eco.tcl > $(LOG_DIR)/14_eco.log 2>&1 || { tail -30 $(LOG_DIR)/14_eco.log; exit 1; }
	echo "14_eco done $$(date -u +%FT%TZ)" >> $(LOG_DIR)/stages.txt

cts: $(RESULTS_DIR)/9_cts.odb
global_route: $(RESULTS_DIR)/10_global_route.odb
detail_route: $(RESULTS_DIR)/11_detail_route.odb
final: $(RESULTS_DIR)/12_final.odb
eco: $(RESULTS_DIR)/14_eco.odb

.PHONY: cts global_route channels detail_route final eco

# SRAM VIEWS FOR ROUTING AND SIGN-OFF
# The kit's SRAM LEFs give their inputs no gate area; the copies give each input the
# gate area that the routing stages put into the database, so antenna checks see them.

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef flow/backend.mk | $(VIEWS_DIR)
	awk '{ print } /^ *PIN / { pin = 1 } pin && /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA $(ANTENNA_GATE_AREA) ;"; pin = 0 } \
	     /DIRECTION/ { pin = 0 }' $< > $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

$(VIEWS_DIR)/%.gds: $(SRAM_DIR)/gds/%.gds | $(VIEWS_DIR)
	cp $< $@

# HAND-OFF VIEWS
# From the ECO stage, the last routed database.
export HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_STAGE = 14_eco
HANDOFF_SDC = $(HANDOFF_DIR)/func_views.sdc
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

$(HIDDEN_CONTACTS): flow/hidden_contacts.py $(SC_LEF) $(CELL_GDS) | $(VIEWS_DIR)
	$(PYTHON_EXE) flow/hidden_contacts.py $(SC_LEF) $(CELL_GDS) $@
GDS_TECH = $(PLATFORM_DIR)/sky130hd.lyt
HANDOFF_GDS = $(HANDOFF_DIR)/$(DESIGN_NAME).gds

$(HANDOFF_GDS): $(RESULTS_DIR)/$(HANDOFF_STAGE).odb flow/merge_gds.py $(SRAM_ANTENNA_LEF_FILES) $(SRAM_GDS_FILES) | $(HANDOFF_DIR)
	$(PYTHON_EXE) flow/merge_gds.py $(RESULTS_DIR)/$(HANDOFF_STAGE).def $@ $(GDS_TECH) $(DESIGN_NAME) \
	  $(TECH_LEF) $(SC_LEF) $(SRAM_ANTENNA_LEF_FILES) -- $(CELL_GDS) $(SRAM_GDS_FILES) > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	cat $(LOG_DIR)/gds.log

# The constraints of each mode as sign-off reads them, with each port budget's reference
# resolved on the hand-off database at the slow and fast corners, so that a chip top
# reads them without the sign-off tool. The stage wrote its netlist and both corners'
# extraction beside its database.
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(RESULTS_DIR)/$(HANDOFF_STAGE).odb scripts/standalone_sdc.tcl \
    $(MACRO_LIB_FILES) | $(HANDOFF_DIR)
	SDC_ACTION=write SDC_SOURCE=$< SDC_OUTPUT=$@ SDC_NETLIST=$(RESULTS_DIR)/$(HANDOFF_STAGE).v SDC_CORNERS="slow fast" \
	  SDC_LIB_slow="$(SLOW_LIB_FILES)" SDC_SPEF_slow=$(RESULTS_DIR)/$(HANDOFF_STAGE)_slow.spef \
	  SDC_LIB_fast="$(FAST_LIB_FILES)" SDC_SPEF_fast=$(RESULTS_DIR)/$(HANDOFF_STAGE)_fast.spef \
	  sta -no_splash -exit scripts/standalone_sdc.tcl > $(LOG_DIR)/sdc_$*.log 2>&1 || { tail -20 $(LOG_DIR)/sdc_$*.log; exit 1; }
	grep '^standalone-sdc: ' $(LOG_DIR)/sdc_$*.log

# The timing models take the port drivers from the chip, so the views' SDC drops the
# block's own driving cells.
$(HANDOFF_SDC): $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/$(HANDOFF_STAGE).odb $(HANDOFF_SDC) flow/views.tcl $(LAYOUT_INPUTS)
	VIEW_CORNER=$* VIEW_STAGE=$(HANDOFF_STAGE) VIEW_SDC=$(HANDOFF_SDC) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

# met5 carries the supply straps alone, and the chip routes over the rest of it.
ABSTRACT_SUPPLY_LAYER = met5

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_DIR)/$(DESIGN_NAME)_$(firstword $(VIEW_CORNERS)).lib flow/abstract_tracks.py
	$(PYTHON_EXE) flow/abstract_tracks.py $(HANDOFF_DIR)/$(DESIGN_NAME).raw.lef $(HANDOFF_DIR)/tracks.txt $@ \
	  $(ABSTRACT_SUPPLY_LAYER)

# RULE SCRIPT FOR THE CHIP TOP
# The rules stage's own script, with the settings that it reads from the flow given as
# defaults, so that it runs in any session that holds a database and the cells' Liberty.
RULES_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRUNK_LAYERS CLOCK_TRUNK_NDR \
  PADDING_SIGNAL_PINS PADDING_SITES RESERVED_TRACK_LAYER RESERVED_TRACK_PERIOD

$(HANDOFF_DIR)/rules.tcl: flow/rules.tcl flow/settings.mk | $(HANDOFF_DIR)
	test "$$(head -1 $<)" = "source flow/load.tcl"
	{ echo "# The manufacturability rules of $(DESIGN_NAME), made by 'make handoff' from flow/rules.tcl."; \
	  echo "# Source it once the database and the cells' Liberty are loaded, before placement, and"; \
	  echo "# again before each legalization, since padding is not kept in the database."; \
	  echo; \
	  echo "# SETTINGS"; \
	  $(foreach name,$(RULES_SETTINGS),echo 'if {![info exists ::env($(name))]} { set ::env($(name)) {$($(name))} }';) \
	  echo 'if {[info commands stop_flow] eq ""} { proc stop_flow {message} { error "rules: $$message" } }'; \
	  sed 1d $<; } > $@

HANDOFF_SDCS = $(foreach mode,func shift,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)

HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/rules.tcl $(HANDOFF_SDCS) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)

handoff: $(HANDOFF_VIEWS)
gds: $(HANDOFF_GDS)

$(HANDOFF_DIR):
	mkdir -p $@

