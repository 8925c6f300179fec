source flow/load.tcl
source flow/backend.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "12_final"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "13_eco"}]
load_routed_stage $eco_from
source flow/rules.tcl
set_kit_padding
set_pair_padding
pad_trunk_cells
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit's maximum RC for the slow corner and minimum for the fast one, as sign-off
# reads them.
foreach corner {slow fast} rules {max min} {
  extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/${eco_stage}_$corner.spef
}
foreach scene {func_slow shift_slow func_fast shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/${eco_stage}_[lindex [split $scene _] 1].spef
}
report_stage ${eco_stage}_before

# SIZING OF SLOW DRIVERS
# The drivers of the slews over the limit, less the margin, each replaced by the
# strongest drive of its cell. A new buffer can be legalized far from its net and
# routed round the channels, so this adds none.
proc slow_drivers {} {
  set_max_transition [expr {$::env(ECO_MAX_TRANSITION) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  read_mode_sdcs
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}

# A port buffer is dont_touch so that repair never removes it (section PORT BUFFERS of
# the tree stage), but it may take a stronger drive here: an output buffer of HRDATA
# reached 0.7544 ns at the port's load against 0.75 (run 43).
proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc size_up {names} {
  set block [ord::get_db_block]
  set sized 0
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    if {($held && ![port_buffer $inst]) || ![regexp {^(.*)_(\d+)$} $master -> base size]} continue
    set strongest $master
    foreach cell [get_lib_cells */${base}_*] {
      set other [get_name $cell]
      if {[regexp "^${base}_(\\d+)\$" $other -> drive] && $drive > $size} {
        set size $drive
        set strongest $other
      }
    }
    if {$strongest ne $master} {
      $inst setDoNotTouch 0
      replace_cell $name $strongest
      $inst setDoNotTouch $held
      incr sized
    }
    puts "eco: slew at $name ($master) cured by $strongest"
  }
  return $sized
}

# Cells of the block with their masters, places, placement states and orientations
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
  }
  return $states
}

# Only new and resized cells move in legalization: the rest are locked around it. Nets
# whose pins changed or moved lose their wires, with the nets given, and are routed
# again.
proc lock_and_place {before} {
  set block [ord::get_db_block]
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
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  return $changed
}

# A resized cell that legalization moves far, because no place near it has room for
# the wider master, tries the weaker drives between its old and new masters in turn,
# strongest first, and keeps the first that stays near, or else its old master: a far
# move costs more slew than the stronger drive saves (run 43: a flop moved 245 um, and
# the net into it reached 2.9 ns).
proc displacement {inst x y} {
  lassign [$inst getLocation] new_x new_y
  return [expr {abs($new_x - $x) + abs($new_y - $y)}]
}

proc keep_resized_near {before} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(ECO_RESIZE_MOVE_UM) * $units}]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status orient
    set resized [[$inst getMaster] getName]
    if {$master eq $resized} continue
    lassign $location x y
    set moved [displacement $inst $x $y]
    if {$moved <= $limit} continue
    if {![regexp {^(.*)_(\d+)$} $master -> base old_drive] || ![regexp {_(\d+)$} $resized -> new_drive]} continue
    set candidates {}
    foreach cell [get_lib_cells */${base}_*] {
      if {[regexp "^${base}_(\\d+)\$" [get_name $cell] -> drive] && $drive > $old_drive && $drive < $new_drive} {
        lappend candidates [list $drive [get_name $cell]]
      }
    }
    lappend candidates [list $old_drive $master]
    set held [$inst isDoNotTouch]
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
      set kept [lindex $candidate 1]
      $inst setDoNotTouch 0
      replace_cell $name $kept
      $inst setDoNotTouch $held
      $inst setOrient $orient
      $inst setLocation $x $y
      if {$kept eq $master} break
      lock_and_place $before
      if {[displacement $inst $x $y] <= $limit} break
      $inst setLocation $x $y
      $inst setOrient $orient
    }
    puts "eco: $name moved [expr {$moved / $units}] um as $resized, kept as $kept"
    incr changed
  }
  return $changed
}

proc legalize_and_route {before extra_nets stage} {
  set block [ord::get_db_block]
  set changed [lock_and_place $before]
  if {[keep_resized_near $before] > 0} {
    set changed [lock_and_place $before]
  }
  check_placement -verbose

  set rerouted $extra_nets
  foreach inst $changed {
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
  set removed [expr {[dict size $before] - ([llength [$block getInsts]] - [llength $changed])}]
  puts "eco: [llength $changed] new or resized cells, $removed removed, [dict size $rerouted] nets to route again"
  rule_clock_trunks
  protect_clock_nets
  global_route -end_incremental

  frame_trunk_cells [clock_trunk_nets]
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -or_seed $::env(ROUTE_SEED)
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antenna.rpt]
  for {set round 1} {$violations > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_route_drc.rpt -or_seed $::env(ROUTE_SEED)
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antenna.rpt]
  }
  puts "eco: antenna violations $violations"
  repair_trunk_strays $::env(REPORTS_DIR)/${stage}_route_drc.rpt
  repair_hidden_contacts $::env(REPORTS_DIR)/${stage}_route_drc.rpt
  unframe_trunk_cells
}

# CELLS BEFORE THE EDIT
remove_fillers
set before [cell_states]

# EDIT
# Sizing and buffering alone, so that logic and pin order stay as routed.
global_route -start_incremental

# Nets that the open tool's antenna check names, which the layout tool's own check
# passes, are routed again below met4: their long met4 runs end on SRAM pins, which
# are on met4 themselves.
set report [open $::env(ANTENNA_OPEN_REPORT)]
set net_name ""
set antenna_nets [dict create]
foreach line [split [read $report] "\n"] {
  regexp {^Net: (\S+)} $line -> net_name
  if {[string match *VIOLATED* $line] && [$block findNet $net_name] ne "NULL"} {
    dict set antenna_nets $net_name [$block findNet $net_name]
  }
}
close $report
dict for {name net} $antenna_nets {
  hold_net_layers $net $::env(MIN_ROUTING_LAYER)-$::env(ANTENNA_REROUTE_TOP_LAYER)
}
puts "eco: [dict size $antenna_nets] nets that the open tool's antenna check names, routed again below met4"
if {[info exists ::env(ECO_RESIZE_ONLY)]} {
  # Second round: the slews that the first round's wiring left near or over the limit.
  size_up [slow_drivers]
} else {
  # The new wiring of the edit shifts the extracted slews, so the repair keeps a margin
  # below the limit, and repairs slews again after timing repair, which may size a
  # driver down.
  repair_design_all_nets -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
  repair_design_all_nets -slew_margin $::env(ECO_SLEW_MARGIN)
}
legalize_and_route $before $antenna_nets $eco_stage

# SLEWS AFTER THE ROUTE
# While it repairs a neighbour, the router can take a net that it was not asked to
# route again round a crowded channel (run 37: a two-pin net of an a22o_1 from 83 um to
# about 400 um, 1.28 ns at ss). The second round reads the slews again on the new
# wiring and sizes up their drivers, up to ECO_RESIZE_ROUNDS times.
if {[info exists ::env(ECO_RESIZE_ONLY)]} {
  for {set round 2} {$round <= $::env(ECO_RESIZE_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre
    write_spef $::env(RESULTS_DIR)/${eco_stage}_slow.spef
    foreach scene {func_slow shift_slow} {
      read_spef -corner $scene $::env(RESULTS_DIR)/${eco_stage}_slow.spef
    }
    set drivers [slow_drivers]
    puts "eco: round $round, [llength $drivers] drivers of slews over the limit less the margin"
    if {[llength $drivers] == 0} {
      break
    }
    set before [cell_states]
    global_route -start_incremental
    if {[size_up $drivers] == 0} {
      global_route -end_incremental
      puts "eco: round $round, every driver is at its strongest drive"
      break
    }
    legalize_and_route $before [dict create] $eco_stage
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supply_pins

save_stage $eco_stage
write_verilog $::env(RESULTS_DIR)/$eco_stage.v
foreach corner {slow fast} rules {max min} {
  extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/${eco_stage}_$corner.spef
}
foreach scene {func_slow shift_slow func_fast shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/${eco_stage}_[lindex [split $scene _] 1].spef
}
report_stage $eco_stage
