source flow/load.tcl
source flow/backend.tcl
load_routed_stage 13_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# METAL-ONLY ECO OF RELEASE 1.2.1: EDITS AND GLOBAL ROUTE
# The routed 1.2 database keeps every cell where and as it is. Synthesis merged the
# decoder reset's test bypass into one complex gate with a consensus term that passes
# the raw reset in functional mode. Two methods are written: the term's inputs are
# tied low (consensus), or the bypass is built again from a spare group's mux and, for
# polarity, inverter, with the merged gate and the cells that then drive nothing cut
# off and tied (spare). The clock trunk nets with wire off the trunk layers lose their
# wire. Only the changed nets are routed again.

foreach corner {slow fast} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $::env(RESULTS_DIR)/13_eco_$corner.spef
  }
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc reset_paths {file_name} {
  set release [get_pins -of_objects [get_cells $::env(ECO_SYNC_STAGE)] -filter "direction == output"]
  with_output_to_variable text {
    report_checks -path_delay max -scenes func_slow -from $release -group_path_count 5 \
      -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes func_fast -from $release -group_path_count 5 \
      -fields {slew cap fanout} -digits 3
    report_checks -path_delay max -scenes func_slow -from [get_ports $::env(ECO_RESET_PORT)] -digits 3
    report_checks -path_delay min -scenes func_fast -from [get_ports $::env(ECO_RESET_PORT)] -digits 3
    report_check_types -scenes func_slow -recovery -removal
    report_check_types -scenes func_fast -recovery -removal
  }
  set file [open $file_name w]
  puts $file $text
  close $file
}
reset_paths $::env(REPORTS_DIR)/14_spare_eco_before_reset.rpt

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
global_route -start_incremental

# SOURCES THROUGH BUFFERS
# The cell, flop or port that a pin's value comes from, through buffers and inverters,
# with the number of inversions on the way.
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(buf|clkbuf)_\d+$} $name]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv)_\d+$} $name]} {
    return inverter
  }
  return other
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

proc source_of {net} {
  set inversions 0
  while 1 {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return [list $object $inversions]
    }
    if {$kind ne "iterm"} {
      stop_flow "eco: net [$net getName] has no driver"
    }
    set inst [$object getInst]
    set kind [cell_kind $inst]
    if {$kind eq "other"} {
      return [list [$inst getName] $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# THE MERGED BYPASS
# The gate that reads both the synchronizer's last flop and the raw reset pin, past
# buffers.
set stage_name $::env(ECO_SYNC_STAGE)
set reset_port $::env(ECO_RESET_PORT)
set test_port $::env(ECO_TEST_PORT)
set stage_inst [$block findInst $stage_name]
if {$stage_inst eq "NULL"} {
  stop_flow "eco: no flop $stage_name"
}
set queue [list [[$stage_inst findITerm Q] getNet]]
set candidates {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_kind $inst] {
      buffer {
        lappend queue [[$inst findITerm X] getNet]
      }
      other {
        set sources {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend sources [lindex [source_of [$input getNet]] 0]
          }
        }
        if {$reset_port in $sources && [$inst getName] ni $candidates} {
          lappend candidates [$inst getName]
        }
      }
    }
  }
}
if {[llength $candidates] != 1} {
  stop_flow "eco: expected one gate that reads $stage_name and $reset_port, found [llength $candidates]: $candidates"
}
set old [$block findInst [lindex $candidates 0]]
set old_master [[$old getMaster] getName]
set old_output ""
set old_inputs {}
foreach iterm [$old getITerms] {
  if {[$iterm isOutputSignal]} {
    set old_output $iterm
  } elseif {[$iterm isInputSignal]} {
    lassign [source_of [$iterm getNet]] source inversions
    lappend old_inputs [list [[$iterm getMTerm] getName] [$iterm getNet] $source $inversions]
  }
}
set reset_net [$old_output getNet]
puts "eco: merged bypass [$old getName] ($old_master) at ([um [lindex [$old getLocation] 0]] [um [lindex [$old getLocation] 1]]),\
  output [$reset_net getName]"
foreach input $old_inputs {
  lassign $input pin net source inversions
  puts "eco:   $pin on [$net getName] from $source, [expr {$inversions ? "inverted" : "true"}]"
}

# The mux's data and select nets: of the old gate's inputs that carry each source
# true, the one with the fewest loads.
proc input_net {inputs source} {
  set best ""
  foreach input $inputs {
    lassign $input pin net from inversions
    if {$from eq $source && $inversions % 2 == 0} {
      if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
        set best $net
      }
    }
  }
  if {$best eq ""} {
    stop_flow "eco: no input of the merged gate carries $source"
  }
  return $best
}
set select_net [input_net $old_inputs $test_port]
set raw_net [input_net $old_inputs $reset_port]
set released_net [input_net $old_inputs $stage_name]

# POLARITY
# The old gate's function over the three sources against the mux's, and against the
# mux's behind an inverter. Only an exact match of either is taken.
proc evaluate {function values} {
  set expression [string map {* && + || ^ ^} $function]
  dict for {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  return [expr "$expression ? 1 : 0"]
}
proc function_of {master pin} {
  set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
  if {$function eq ""} {
    stop_flow "eco: no function for $master/$pin"
  }
  return $function
}
set old_function [function_of $old_master [[$old_output getMTerm] getName]]
set mux_master $::env(ECO_SPARE_MUX)
set mux_function [function_of $mux_master X]
set same 1
set inverted 1
foreach test {0 1} {
  foreach raw {0 1} {
    foreach released {0 1} {
      set sources [dict create $test_port $test $reset_port $raw $stage_name $released]
      set values [dict create]
      foreach input $old_inputs {
        lassign $input pin net source inversions
        dict set values $pin [expr {[dict get $sources $source] ^ ($inversions % 2)}]
      }
      set old_value [evaluate $old_function $values]
      set mux_value [evaluate $mux_function [dict create S $test A1 $raw A0 $released]]
      set expected [expr {$test ? $raw : $released}]
      if {$mux_value != $expected} {
        stop_flow "eco: $mux_master does not select $reset_port in test mode"
      }
      if {$old_value != $mux_value} {
        set same 0
      }
      if {$old_value == $mux_value} {
        set inverted 0
      }
    }
  }
}
if {!$same && !$inverted} {
  stop_flow "eco: [$old getName] is not the bypass mux, true or inverted"
}
puts "eco: [$old getName] gives the bypass [expr {$same ? "true" : "inverted"}]"

# TIES
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Tied inputs go to the low output of the tie cell nearest the old gate.
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TIE_CELL)} {
    lappend ties [list [distance [center $inst] [center $old]] $inst]
  }
}
set tie [lindex [lsort -integer -index 0 $ties] 0 1]
set tie_iterm [$tie findITerm LO]
set tie_net [$tie_iterm getNet]
if {$tie_net eq "NULL"} {
  set tie_net [odb::dbNet_create $block eco_bypass_tie_low]
  $tie_iterm connect $tie_net
}
puts "eco: tie [$tie getName] low output on [$tie_net getName],\
  [um [distance [center $tie] [center $old]]] um from [$old getName]"

# EDIT
set changed [dict create]
proc changed {net reason} {
  if {[dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] [list $net "[lindex [dict get $::changed [$net getName]] 1]; $reason"]
  } else {
    dict set ::changed [$net getName] [list $net $reason]
  }
}

set method $::env(ECO_BYPASS_METHOD)

# MERGED TERM
# The old gate keeps its place and stays the bypass: the inputs of the product that
# joins the raw reset and the released reset, the consensus term, are tied low. What
# is left is exactly the bypass, in the polarity that the gate had.
if {$method eq "consensus"} {
  set term {}
  set pins [lmap input $old_inputs {lindex $input 0}]
  foreach first $old_inputs {
    foreach second $old_inputs {
      lassign $first raw_pin raw_net_ raw_source raw_inversions
      lassign $second released_pin released_net_ released_source released_inversions
      if {$raw_source ne $reset_port || $released_source ne $stage_name} {
        continue
      }
      set exact 1
      foreach test {0 1} {
        foreach raw {0 1} {
          foreach released {0 1} {
            set sources [dict create $test_port $test $reset_port $raw $stage_name $released]
            set values [dict create]
            foreach input $old_inputs {
              lassign $input pin net source inversions
              dict set values $pin [expr {[dict get $sources $source] ^ ($inversions % 2)}]
            }
            dict set values $raw_pin 0
            dict set values $released_pin 0
            set expected [expr {($test ? $raw : $released) ^ ($same ? 0 : 1)}]
            if {[evaluate $old_function $values] != $expected} {
              set exact 0
            }
          }
        }
      }
      if {$exact} {
        lappend term [list $raw_pin $released_pin]
      }
    }
  }
  if {[llength $term] != 1} {
    stop_flow "eco: expected one term of [$old getName] that joins $reset_port and $stage_name, found [llength $term]"
  }
  foreach pin [lindex $term 0] {
    set iterm [$old findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $tie_net
    changed $net "[$old getName]/$pin tied"
    puts "eco: [$old getName]/$pin tied low, off [$net getName]"
  }
  changed $tie_net "[$old getName]'s consensus term tied"
  set used {}
  set cut_names {}
  set group none
  set input_points {}
  set load_points {}
} elseif {$method eq "spare"} {
  # OUTPUT NET
  # An inverted bypass is taken back to the true reset where the old gate's output runs
  # through a single chain of buffers and inverters to it: the mux then drives that net,
  # and the chain is cut off with the old gate. Otherwise the spare inverter restores the
  # polarity on the old gate's own output net.
  set target $reset_net
  set parity [expr {$same ? 0 : 1}]
  set chain {}
  while {$parity} {
    set loads [lmap iterm [$target getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$target getBTerms]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set kind [cell_kind $inst]
    if {$kind eq "other"} {
      break
    }
    lappend chain $inst
    if {$kind eq "inverter"} {
      set parity 0
      set target [[$inst findITerm Y] getNet]
    } else {
      set target [[$inst findITerm X] getNet]
    }
  }
  if {$parity} {
    set target $reset_net
    set chain {}
  }
  set use_inverter $parity
  puts "eco: the bypass drives [$target getName][expr {$use_inverter ? " through the spare inverter" : ""}],\
    [llength $chain] chain cells cut off: [lmap inst $chain {$inst getName}]"

  # SPARE GROUP
  # The group whose mux and inverter lie nearest the bypass's sources and loads, by the
  # sum of distances from the mux to the drivers of its inputs and from the output cell
  # to the reset net's loads.
  set input_points {}
  foreach net [list $select_net $raw_net $released_net] {
    lassign [driver_of $net] kind object
    lappend input_points [center [$object getInst]]
  }
  set load_points {}
  foreach iterm [$target getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_points [center [$iterm getInst]]
    }
  }
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]] || [[$inst getMaster] getName] ne $mux_master} {
      continue
    }
    regexp {^(spare_\d+)_} [$inst getName] -> group
    set mux $inst
    set inverter [$block findInst ${group}_[string map {sky130_fd_sc_hd__ {}} $::env(ECO_SPARE_INVERTER)]]
    if {$inverter eq "NULL"} {
      continue
    }
    set free 1
    foreach spare [list $mux $inverter] {
      foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
    }
    if {!$free} {
      continue
    }
    set output [expr {$use_inverter ? $inverter : $mux}]
    set total 0
    foreach point $input_points {
      incr total [distance $point [center $mux]]
    }
    foreach point $load_points {
      incr total [distance $point [center $output]]
    }
    if {$use_inverter} {
      incr total [distance [center $mux] [center $inverter]]
    }
    lappend groups [list $total $group $mux $inverter]
  }
  if {![llength $groups]} {
    stop_flow "eco: no spare group with a free $mux_master and $::env(ECO_SPARE_INVERTER)"
  }
  set groups [lsort -integer -index 0 $groups]
  set file [open $::env(REPORTS_DIR)/14_spare_eco_groups.txt w]
  puts $file "group wire_um mux_x_um mux_y_um"
  foreach group $groups {
    lassign $group total name mux inverter
    lassign [center $mux] x y
    puts $file "$name [um $total] [um $x] [um $y]"
  }
  close $file
  lassign [lindex $groups 0] total group mux inverter
  puts "eco: spare group $group, [um $total] um from the bypass's sources and loads by Manhattan distance"

  # The spare cells in use leave their group's tie. They are dont_touch, which stops
  # every edit of their pins, so it is lifted for the edit and set again after it.
  set used [expr {$use_inverter ? [list $mux $inverter] : [list $mux]}]
  foreach spare $used {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        changed [$iterm getNet] "[$spare getName]/[[$iterm getMTerm] getName] taken off"
        $iterm disconnect
      }
    }
  }
  [$mux findITerm S] connect $select_net
  [$mux findITerm A1] connect $raw_net
  [$mux findITerm A0] connect $released_net
  changed $select_net "[$mux getName]/S"
  changed $raw_net "[$mux getName]/A1"
  changed $released_net "[$mux getName]/A0"

  # The old gate and the chain behind it: outputs cut off, inputs tied. A cell that then
  # drives nothing, and read only cut-off cells, is cut off and tied the same way; nets
  # left with no pin are removed.
  set cut [concat [list $old] $chain]
  set cut_names {}
  set emptied {}
  while {[llength $cut]} {
    set cut [lassign $cut inst]
    lappend cut_names "[$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        lappend emptied $net
      } elseif {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tie_net
        changed $net "[$inst getName]/[[$iterm getMTerm] getName] tied"
        lassign [driver_of $net] kind object
        if {$kind eq "iterm" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
          set driver [$object getInst]
          if {[cell_kind $driver] eq "other"} {
            stop_flow "eco: [$driver getName] would drive nothing, and is no buffer or inverter"
          }
          if {$driver ni $cut} {
            lappend cut $driver
          }
        }
      }
    }
  }
  foreach net [lsort -unique $emptied] {
    if {$net eq $target} {
      continue
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      stop_flow "eco: [$net getName] still has pins once its driver is cut off"
    }
    puts "eco: net [$net getName] removed, it connects nothing"
    dict unset ::changed [$net getName]
    odb::dbNet_destroy $net
  }

  # The rebuilt bypass drives the reset net.
  if {$use_inverter} {
    set between [odb::dbNet_create $block eco_bypass_rst_n]
    [$mux findITerm X] connect $between
    [$inverter findITerm A] connect $between
    [$inverter findITerm Y] connect $target
    changed $between "[$mux getName]/X to [$inverter getName]/A"
    set used [list $mux $inverter]
  } else {
    [$mux findITerm X] connect $target
    set used [list $mux]
  }
  changed $target "driven by [[lindex $used end] getName] in place of [[lindex [concat [list $old] $chain] end] getName]"
  changed $tie_net "inputs of the cut-off cells tied"

  foreach spare $used {
    $spare setDoNotTouch 1
  }
  foreach line $cut_names {
    puts "eco: cut off and tied $line"
  }

} else {
  stop_flow "eco: no bypass method $method"
}

# CLOCK TRUNK
# Every trunk net with wire off the trunk layers outside its cells is routed again.
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
foreach net [clock_trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  set outside 0
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$layer in $trunk_layers || [[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"} {
        continue
      }
      set inside 0
      foreach inst $cells {
        set bbox [$inst getBBox]
        if {$x1 >= [$bbox xMin] && $x2 <= [$bbox xMax] && $y1 >= [$bbox yMin] && $y2 <= [$bbox yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  if {$outside} {
    changed $net "clock trunk with $outside shapes off [join $trunk_layers { and }] outside its cells"
  }
}

# NETS ROUTED AGAIN
dict for {name entry} $changed {
  set net [lindex $entry 0]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $::env(RESULTS_DIR)/14_spare_eco_nets.txt w]
dict for {name entry} $changed {
  puts $file "$name\t[lindex $entry 1]"
  puts "eco: route again $name: [lindex $entry 1]"
}
close $file
set file [open $::env(REPORTS_DIR)/14_spare_eco_cells.txt w]
puts $file "group $group"
foreach spare $used {
  set nearest [lindex [lsort -integer [lmap point [concat $input_points $load_points] {distance $point [center $spare]}]] 0]
  puts $file "used [$spare getName] [[$spare getMaster] getName] at [um [lindex [center $spare] 0]] [um [lindex [center $spare] 1]],\
    [um $nearest] um from the nearest source or load"
}
foreach line $cut_names {
  puts $file "cut off and tied $line"
}
puts $file "tie [$tie getName] LO on [$tie_net getName]"
close $file

# NO CELL ADDED, REMOVED, MOVED OR RESIZED
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    stop_flow "eco: cell $name was added"
  }
  lassign [dict get $before $name] master location orient status
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    stop_flow "eco: cell $name changed"
  }
  incr count
}
if {$count != [dict size $before]} {
  stop_flow "eco: [expr {[dict size $before] - $count}] cells removed"
}
puts "eco: $count cells, none added, removed, moved or resized; [dict size $changed] nets to route again"

# GLOBAL ROUTE OF THE CHANGED NETS
# The trunk net keeps to the trunk layers, as in the routing stages.
rule_clock_trunks
global_route -end_incremental

# TIMING AT GLOBAL ROUTE
# The changed nets take estimates from their global routes, every other net keeps the
# parasitics extracted from its 1.2 wires: estimates for all would slow the clock tree.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set held $::env(RESULTS_DIR)/14_spare_eco_held_$corner.spef
  exec python3 scripts/spef_without.py $::env(RESULTS_DIR)/14_spare_eco_nets.txt \
    $::env(RESULTS_DIR)/13_eco_$corner.spef $held >@ stdout
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $held
  }
}
reset_paths $::env(REPORTS_DIR)/14_spare_eco_reset.rpt
report_stage 14_spare_eco
save_stage 14_spare_eco
