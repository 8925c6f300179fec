source flow/load.tcl
source flow/backend.tcl
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
set second_round [info exists ::env(ECO_SECOND_ROUND)]
load_routed_stage $eco_from
source flow/rules.tcl
set_kit_padding
set_pair_padding
pad_trunk_cells
set block [ord::get_db_block]
if {$second_round} {
  foreach scene {func_slow shift_slow func_fast shift_fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/${eco_from}_[lindex [split $scene _] 1].spef
  }
}

# CELLS BEFORE THE EDIT
# The fill is taken out for legalization and put back afterwards where no new cell
# stands, so that no cell of the routed database moves or goes but the gates that the
# plan removes and the fill under new cells.
set fill {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# EDIT
# The plan adds the patched cones, reconnects the changed registers, joins the new
# register to its chain and removes the gates that drive nothing afterwards.
global_route -start_incremental
if {!$second_round} {
  source $::env(ECO_PLAN)
  puts "logic-eco: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed,\
    [llength $eco_rerouted] nets to route again"
} else {
  set file [open $::env(RESULTS_DIR)/${eco_from}_cells.txt]
  set eco_new_cells [split [string trim [read $file]] "\n"]
  close $file
  set file [open $::env(RESULTS_DIR)/${eco_from}_nets.txt]
  set first_round_nets [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set first_round_nets $name 1
  }
  close $file
  set eco_rerouted {}
}

# SECOND ROUND
# On the first round's extracted wiring, a new cell that drives a slew near or over
# the limit takes the strongest drive of its kind. An old cell whose net gained new
# readers gets a buffer beside it that drives those readers alone, and one whose net
# was routed again further than before a buffer beside it for the whole net, since it
# cannot be sized in its place.
if {$second_round} {
  set new_cells [dict create]
  foreach name $eco_new_cells {
    dict set new_cells $name 1
  }
  set_max_transition [expr {$::env(ECO_MAX_TRANSITION) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  read_mode_sdcs
  foreach corner {slow fast} {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $::env(RESULTS_DIR)/${eco_from}_$corner.spef
    }
  }
  set done [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    # An output port's own slew reads against the margin too. Its driver is a
    # routed cell with no new reader, which this step leaves alone.
    if {[get_ports -quiet [string map {[ \\[ ] \\]} $pin]] ne ""} {
      continue
    }
    set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$pin_object eq ""} {
      stop_flow "the slew report names $pin, which the timer does not find"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin_object]]]
    if {$net eq "NULL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set driver ""
    set readers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[dict exists $new_cells [$inst getName]]} {
        lappend readers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $new_cells [$driver getName]]} {
      if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
        continue
      }
      set strongest $master
      foreach cell [get_lib_cells */${base}_*] {
        set other [get_name $cell]
        if {[regexp "^${base}_(\\d+)\$" $other -> drive] && $drive > $size} {
          set size $drive
          set strongest $other
        }
      }
      if {$strongest ne $master} {
        replace_cell [$driver getName] $strongest
      }
      puts "logic-eco: slew on [$net getName] cured by $strongest at [$driver getName] ($master)"
    } elseif {[llength $readers]} {
      set box [$driver getBBox]
      set buffer [insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $readers \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name eco_split -net_name eco_split_net]
      dict set new_cells [get_full_name $buffer] 1
      puts "logic-eco: [llength $readers] new readers of [$net getName] behind a buffer of their own"
    } elseif {![dict exists $first_round_nets [$net getName]]} {
      # A net that the first round did not route again keeps its routed wires.
      puts "logic-eco: slew on [$net getName] as routed before the ECO, left as it is"
    } else {
      set box [$driver getBBox]
      set buffer [insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name eco_split -net_name eco_split_net]
      dict set new_cells [get_full_name $buffer] 1
      puts "logic-eco: slew on [$net getName], routed again, cured by a buffer after [$driver getName] ($master)"
    }
  }
}

if {!$second_round} {
  # REPAIR OF THE NEW NETS
  # The patched cones come from synthesis unbuffered and at small drives. Repair sizes
  # and buffers them with every other cell and net held under dont_touch for the moment.
  set changeable [dict create]
  foreach name $eco_rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changeable [$net getName] 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $changeable [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_new_cells [$inst getName]] < 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  repair_design_all_nets -slew_margin $::env(ECO_LOGIC_SLEW_MARGIN)

  # A held cell whose net gained new readers far off can be neither sized nor have its
  # own readers moved, so the new readers get a buffer of their own beside it.
  set_max_transition [expr {$::env(ECO_MAX_TRANSITION) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  read_mode_sdcs
  set split [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    # An output port's own slew reads against the margin too. Its driver is a
    # routed cell with no new reader, which this step leaves alone.
    if {[get_ports -quiet [string map {[ \\[ ] \\]} $pin]] ne ""} {
      continue
    }
    set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$pin_object eq ""} {
      stop_flow "the slew report names $pin, which the timer does not find"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin_object]]]
    if {$net eq "NULL" || [dict exists $split [$net getName]]} {
      continue
    }
    set driver ""
    set readers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![dict exists $before [$inst getName]]} {
        lappend readers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq "" || ![dict exists $before [$driver getName]] || [llength $readers] == 0} {
      continue
    }
    set box [$driver getBBox]
    set buffer [insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $readers \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name eco_split -net_name eco_split_net]
    dict set split [$net getName] $buffer
    puts "logic-eco: [llength $readers] new readers of [$net getName] behind a buffer of their own"
  }
  if {[dict size $split]} {
    repair_design_all_nets -slew_margin $::env(ECO_LOGIC_SLEW_MARGIN)
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
  repair_design_all_nets -slew_margin $::env(ECO_LOGIC_SLEW_MARGIN)
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }

}

# Only the new cells move in legalization: the rest are locked around it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "logic-eco: [llength $changed] cells to legalize"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}

# FILL BACK
set db [ord::get_db]
set taken {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set fill_removed {}
foreach entry $fill {
  lassign $entry name master location orient status
  set cell [$db findMaster $master]
  lassign $location x y
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set clash 0
  foreach box $taken {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "logic-eco: [llength $fill] fill cells, $restored put back, [llength $fill_removed] under new cells"
set file [open $::env(RESULTS_DIR)/${eco_stage}_fill_removed.txt w]
puts $file [join $fill_removed "\n"]
close $file
set cells [lsort -unique [concat $eco_new_cells [lmap inst $changed {$inst getName}]]]
set file [open $::env(RESULTS_DIR)/${eco_stage}_cells.txt w]
puts $file [join $cells "\n"]
close $file
check_placement -verbose
foreach inst $changed {
  set name [$inst getName]
  set box [$inst getBBox]
  puts [format "logic-eco: %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Nets whose pins changed lose their wires and are routed again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend eco_rerouted [$net getName]
    }
  }
}
set eco_rerouted [lsort -unique $eco_rerouted]
set file [open $::env(RESULTS_DIR)/${eco_stage}_nets.txt w]
foreach name $eco_rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop_flow "the plan names net $name, which the database does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
rule_clock_trunks
protect_clock_nets
global_route -end_incremental

# JUDGED AT GLOBAL ROUTE
# The changed nets take estimates from their global routes, every other net keeps the
# parasitics extracted from its routed wires.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set held $::env(RESULTS_DIR)/${eco_stage}_held_$corner.spef
  exec python3 scripts/spef_without.py $::env(RESULTS_DIR)/${eco_stage}_nets.txt \
    $::env(RESULTS_DIR)/${eco_from}_$corner.spef $held >@ stdout
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $held
  }
}
report_stage ${eco_stage}_groute
with_output_to_variable text {
  foreach inst $changed {
    report_checks -path_delay max -scenes func_slow -through [get_cells [$inst getName]] -digits 3
    report_checks -path_delay min -scenes func_fast -through [get_cells [$inst getName]] -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $::env(REPORTS_DIR)/${eco_stage}_groute_paths.rpt w]
puts $report $text
close $report
if {[info exists ::env(ECO_JUDGE)]} {
  puts "logic-eco: judged at global route, no database written"
  exit 0
}

# ROUTE
frame_trunk_cells [clock_trunk_nets]
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_stage}_route_drc.rpt -or_seed $::env(ROUTE_SEED)
set violations [check_antennas -report_file $::env(REPORTS_DIR)/${eco_stage}_antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $::env(REPORTS_DIR)/${eco_stage}_route_drc.rpt -or_seed $::env(ROUTE_SEED)
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/${eco_stage}_antenna.rpt]
}
puts "logic-eco: antenna violations $violations"
unframe_trunk_cells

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
