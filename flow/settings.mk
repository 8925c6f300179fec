# DESIGN
export DESIGN_NAME = scppm_decoder
export LANES ?= 16
export SDC_FILE = constraints/func.sdc
export NUM_CORES ?= 4
# clk_dec's period, for the own checks' and probes' simulations; the constraints give
# it to the flow
export DEC_PERIOD_NS = 10.666

# KIT
export PLATFORM = sky130hd
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = unithd
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TIE_CELL = sky130_fd_sc_hd__conb_1

# SRAM views, as run-time copies made under the build folder
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export MACRO_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_PIN_SLEW_LIMITED = addr0 addr1 wmask0

# Cells that no step may choose: the kit's unusable cells, as the platform lists them
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_*

# SYNTHESIS
# Enable flops are left out, so that every register becomes a plain scan flop.
# Scan flops come only from the scan swap.
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sky130_fd_sc_hd__edf* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
# Each SRAM wrapper's memory-test pattern stays its own, or the ten equal copies would
# merge into one driver with 32-bit buses across the macro field.
export SYNTH_KEEP_MODULES = *_prefix_adder memory_test_pattern
# Synthesis sees neither the scan flops (0.2 ns more setup and clock to output at the
# slow corner) nor the placed wires, so it builds against a tighter clock.
export SYNTH_SCAN_MARGIN = 0.20
export SYNTH_LATE_DERATE = 1.10

# SCAN
export SCAN_CHAINS = 12
export SCAN_LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
export SCAN_ENABLE_BUFFER = sky130_fd_sc_hd__buf_4
export SCAN_ENABLE_FANOUT = 24

# FLOORPLAN
export DIE_ASPECT_RATIO = 1.4
# Outline fixed at RTL freeze: die 2,495.26 x 1,782.33 um, from the core width that
# the floorplan solved for 48% on the frozen netlist. Empty solves it afresh.
export FROZEN_CORE_WIDTH ?= 2475.26
export CORE_MARGIN = 10
export CORE_UTILIZATION = 48
export NORTH_ROW = u_ext_ram0 u_ext_ram1 u_ext_ram2 u_ext_ram3 u_ext_ram4
export SOUTH_ROW = u_slot_ram0 u_slot_ram1 u_metric_ram u_slot_ram2 u_slot_ram3
# The face that each macro turns its port-1 data pins to
export PORT1_FACES = u_ext_ram0 east u_ext_ram1 east u_ext_ram2 east u_ext_ram3 west u_ext_ram4 west \
  u_slot_ram0 east u_slot_ram1 west u_metric_ram east u_slot_ram2 east u_slot_ram3 west
export MACRO_HALO = 5
export EDGE_STRIP = 20
export CAPTURE_STRIP = 15
export SLOT_PAIR_GAP = 10
export ROW_MIN_WIDTH = 14
export TAP_DISTANCE = 14
# Channel width is the nets that a channel carries over the tracks of its vertical layers at this use
export CHANNEL_LAYERS = met2 met4
export CHANNEL_TRACK_USE = 0.55
export CHANNEL_MIN_WIDTH = 50
# The channels between extrinsic banks carry two capture strips' wiring besides their
# nets, and were the fullest at global route; the AHB channel's port nets run
# straight, and it keeps the pins' 40.9 um between its strips.
export EXT_CHANNEL_MIN_WIDTH = 69
export AHB_CHANNEL_MIN_WIDTH = 85
export AHB_CHANNEL_TRACK_USE = 0.7
export PIN_LAYERS_HORIZONTAL = met3
export PIN_LAYERS_VERTICAL = met2
# Pins fixed at release 1.1 (make pins-freeze writes the file from a routed DEF).
# Empty places them afresh.
export FROZEN_PINS ?= flow/pins.tcl

# RULES
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export CLOCK_TRUNK_LAYERS = met3 met4
export CLOCK_TRUNK_NDR = clock_trunk
# Lower layers framed around every cell on a clock trunk, and its padding in sites
export CLOCK_TRUNK_FRAME_LAYERS = met1 met2
export CLOCK_TRUNK_PADDING_SITES = 1
export RESERVED_TRACK_LAYER = met4
export RESERVED_TRACK_PERIOD = 4
export PADDING_SIGNAL_PINS = 5
export PADDING_SITES = 1

# POWER GRID
export RAIL_LAYER = met1
export STRAP_WIDTH = 1.6
# met4 straps repeat every this many reserved-track periods
export MET4_STRAP_PERIODS = 12
export MET5_STRAP_PITCH = 60

# PLACEMENT
export PLACE_DENSITY = 0.55
export PLACE_SEED = 1
# Highest cell density in the edge and capture strips while the cells are spread
export STRIP_DENSITY = 15

# CLOCK GATES
# The clock gates, in any size that repair gives them
export CLOCK_GATE_CELLS = sky130_fd_sc_hd__sdlclkp_*
# One gate for each SRAM port
export MACRO_CLOCK_GATES = 20

# SPARE CELLS
# Groups in a grid over the band, and one in each channel at least this wide
export SPARE_BAND_COLUMNS = 8
export SPARE_BAND_ROWS = 2
export SPARE_CHANNEL_MIN_WIDTH = 40
# Distance from a channel's mouth out into the band to its group
export SPARE_CHANNEL_DEPTH = 30
# Every reset synchronizer and every SRAM wrapper has a group within this many um
# (Manhattan, from the group's centre to the nearest of its cells). Groups are planned
# with the margin in hand, since legalization moves them.
export SPARE_SYNCHRONIZERS = u_dec_reset_sync u_ahb_registers.u_hclk_cross_reset
export SPARE_REACH = 100
export SPARE_REACH_MARGIN = 20
# A wrapper's cells count when they stand this close to its macro
export SPARE_BESIDE_MACRO = 30
# A group of its own stands this far into the band from the target's cell nearest its middle
export SPARE_TARGET_DEPTH = 15
# Width of the rows of a group's block
export SPARE_GROUP_WIDTH = 30
export SPARE_GATES = sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2 \
  sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__buf_2 \
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__mux2_4
export SPARE_FLOPS = sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__dfxtp_1
