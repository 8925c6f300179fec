source flow/load.tcl
source flow/backend.tcl
load_routed_stage 14_eco_place
source flow/rules.tcl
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
# capacitance and setup are repaired, and only new and resized cells move.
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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose
set rerouted [dict create]
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} {
    puts "eco: repair resized [$inst getName] [lindex [dict get $before [$inst getName]] 0] to [[$inst getMaster] getName]"
  } else {
    puts "eco: repair added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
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
puts "eco: repair changed [llength $changed] cells, [dict size $rerouted] nets to route again"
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
