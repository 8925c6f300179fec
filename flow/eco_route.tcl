source flow/load.tcl
source flow/backend.tcl
load_routed_stage 14_eco_place
source flow/rules.tcl
source flow/eco_common.tcl
set_kit_padding
set_pair_padding
pad_trunk_cells

# FUNCTIONAL ECO OF RELEASE 1.1: DETAILED ROUTE, REPAIR, ANTENNAS AND FILL
# The router wires the nets that the placement stage left with global routes alone;
# the rest keep their 1.0 wires.
set block [ord::get_db_block]
frame_trunk_cells [clock_trunk_nets]
detailed_route -output_drc $::env(REPORTS_DIR)/15_eco_route_drc.rpt -or_seed $::env(ROUTE_SEED)
unframe_trunk_cells

# REPAIR ON EXTRACTED WIRES
# The new cone reads registers and ports across the core, so its leaf nets grow long
# branches. With the routed wires extracted as sign-off extracts them, slew,
# capacitance and setup are repaired by buffers alone, and only new cells move.
proc read_extracted {stage} {
  foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
  }
  foreach scene {func_slow shift_slow func_fast shift_fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/${stage}_[lindex [split $scene _] 1].spef
  }
}
read_extracted 15_eco_route
report_stage 15_eco_route_first

# The cells of 1.0 are held; those that the placement stage added may be resized and
# moved.
set before [eco_snapshot $block]
set stage_start $before
set file [open $::env(RESULTS_DIR)/14_eco_place_added.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict unset before $name
}
close $file
global_route -start_incremental
set held [eco_hold $block $before]
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
eco_release $held
set changed [eco_legalize $block $before]
set resized [eco_resized $block $before]
if {[llength $resized]} {
  stop_flow "eco: cells resized by repair: $resized"
}
set rerouted [dict create]
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $stage_start $name] && [lrange [dict get $stage_start $name] 2 3] eq [list [$inst getLocation] [$inst getOrient]] \
      && [lindex [dict get $stage_start $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  incr moved
  puts "eco: repair added, moved or resized $name [[$inst getMaster] getName] at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: repair added, moved or resized $moved cells, [dict size $rerouted] nets to route again"
rule_clock_trunks
protect_clock_nets
global_route -end_incremental

# ROUTE AGAIN AND ANTENNAS
frame_trunk_cells [clock_trunk_nets]
detailed_route -output_drc $::env(REPORTS_DIR)/15_eco_route_drc.rpt -or_seed $::env(ROUTE_SEED)
set violations [check_antennas -report_file $::env(REPORTS_DIR)/15_eco_antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/15_eco_route_drc.rpt -or_seed $::env(ROUTE_SEED)
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/15_eco_antenna.rpt]
}
puts "eco: antenna violations $violations"
unframe_trunk_cells

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supply_pins

save_stage 15_eco_route
write_verilog $::env(RESULTS_DIR)/15_eco_route.v
read_extracted 15_eco_route
report_stage 15_eco_route

# PATHS INTO THE CHANGED PINS
source $::env(ECO_CONE)
eco_root_paths $eco_roots $::env(REPORTS_DIR)/15_eco_root_paths.rpt
