source flow/load.tcl
load_stage 7_scan_stitch
source flow/rules.tcl
set_kit_padding

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# CLOCK GATES AT THE MACROS
# A gate whose gated clock reaches a macro pin stands just outside the halo at that
# pin, so that the gated net is a few microns of wire on the pin's face and the tree
# builder reaches the gate where it would have reached the pin.
set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    set box [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]] \
      [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] \
      [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance gate_x gate_y
    $inst setLocation [expr {max([$core xMin], min($gate_x, [$core xMax] - $width))}] \
      [expr {max([$core yMin], min($gate_y, [$core yMax] - $height))}]
    $inst setPlacementStatus PLACED
    incr moved
    puts [format "clock gate %s beside %s/%s at %.1f %.1f um" [$inst getName] [$macro getName] \
      [[$iterm getMTerm] getName] {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
  }
}
if {$moved != $::env(MACRO_CLOCK_GATES)} {
  stop_flow "$moved clock gates drive a macro pin, against $::env(MACRO_CLOCK_GATES) expected"
}

# SPARE CELLS
# Groups of spare gates and flops for a metal-only fix after hand-off. Each group has
# its own tie cell on every input, and its flops on clk_dec, so that they are clocked
# and timed as the design's are. The gates are dont_touch; the flops are left to repair.
# A fix needs a strong cell near the logic that it changes: release 1.2.1's bypass
# could not use a group 150 um from the reset synchronizer, whose weak buffer then
# drove the wire at over the slew limit. So every reset synchronizer and every SRAM
# wrapper gets a group within reach, and every group holds cells of drive 4.
set band_low [$core yMin]
set band_high [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yCenter] < [$core yCenter]} {
    set band_low [expr {max($band_low, [$box yMax] + $halo)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - $halo)}]
  }
}
set band_middle [expr {($band_low + $band_high) / 2}]

# Band grid
set places {}
set columns $::env(SPARE_BAND_COLUMNS)
set rows $::env(SPARE_BAND_ROWS)
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend places [list \
      [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $column + 1) / (2 * $columns)}] \
      [expr {$band_low + ($band_high - $band_low) * (2 * $row + 1) / (2 * $rows)}] band]
  }
}

# Channels: each gap between neighbouring macros of a row, wide enough for a group, just
# outside its mouth in the band, since the channel's own rows are its capture strips
# (a group inside took their rows and the channel filled to 86%)
set least [expr {round($::env(SPARE_CHANNEL_MIN_WIDTH) * $dbu)}]
set depth [expr {round($::env(SPARE_CHANNEL_DEPTH) * $dbu)}]
foreach half {south north} {
  set row_boxes [lsort -integer -index 0 [lmap box $macros {
    expr {(([lindex $box 1] + [lindex $box 3]) / 2 < [$core yCenter]) == ($half eq "south") ? $box : [continue]}
  }]]
  foreach west [lrange $row_boxes 0 end-1] east [lrange $row_boxes 1 end] {
    if {[lindex $east 0] - [lindex $west 2] < $least} {
      continue
    }
    set mouth [expr {$half eq "south" ? max([lindex $west 3], [lindex $east 3]) + $depth : min([lindex $west 1], [lindex $east 1]) - $depth}]
    lappend places [list [expr {([lindex $west 2] + [lindex $east 0]) / 2}] $mouth channel]
  }
}

# Targets, found by query: the reset synchronizers that the settings name, and the
# wrapper of every macro. A wrapper is measured to its cells beside the macro (port
# gates, read-data registers), because the placer draws some of its read-data registers
# far into the band, where a group would tell nothing of the macro's surroundings.
proc target_cells {prefix {macro ""}} {
  set reach [expr {round($::env(SPARE_BESIDE_MACRO) * $::dbu)}]
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string first $prefix. $name] != 0 && [string first $prefix/ $name] != 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$macro ne ""} {
      set outside [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax], \
        [$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])}]
      if {$outside > $reach} {
        continue
      }
    }
    lappend cells [list [$box xCenter] [$box yCenter]]
  }
  return $cells
}

proc target_list {} {
  set targets {}
  foreach name $::env(SPARE_SYNCHRONIZERS) {
    lappend targets [list $name [target_cells $name]]
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper]} {
      lappend targets [list $wrapper [target_cells $wrapper [$inst getBBox]]]
    }
  }
  foreach target $targets {
    if {![llength [lindex $target 1]]} {
      stop_flow "spare cells: no cells of [lindex $target 0] found"
    }
  }
  return $targets
}

# Manhattan distance from a place to the nearest cell of a target, in um
proc reach {x y cells} {
  set nearest 1e12
  foreach cell $cells {
    set nearest [expr {min($nearest, abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y))}]
  }
  return [expr {$nearest / double($::dbu)}]
}

# A target that no place reaches with the margin in hand gets a group of its own: at
# its cell nearest the middle of the band, moved that far further towards it, so that
# the group stands in the band's rows, not in a channel or an edge strip.
set targets [target_list]
set limit [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]
set shift [expr {round($::env(SPARE_TARGET_DEPTH) * $dbu)}]
foreach target $targets {
  lassign $target name cells
  set reached 0
  foreach place $places {
    if {[reach [lindex $place 0] [lindex $place 1] $cells] <= $limit} {
      set reached 1
      break
    }
  }
  if {$reached} {
    continue
  }
  set anchor [lindex [lsort -integer -index 1 [lmap cell $cells {
    list $cell [expr {abs([lindex $cell 1] - $band_middle)}]
  }]] 0 0]
  lassign $anchor x y
  set y [expr {$y < $band_middle ? min($y + $shift, $band_middle) : max($y - $shift, $band_middle)}]
  lappend places [list $x $y $name]
}

# Each group is laid out as a block of short rows about its place; legalization
# puts its cells on the nearest free sites.
set tie_master [$db findMaster $::env(TIE_CELL)]
set clock_net [[$block findBTerm $::env(CLOCK_TRUNK_PORT)] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set block_width [expr {round($::env(SPARE_GROUP_WIDTH) * $dbu)}]
set spares {}
set spare_flops {}
set group_kinds [dict create]
set group 0
foreach place $places {
  lassign $place x y kind
  set low [odb::dbNet_create $block spare_${group}_low]
  set members [list [list $tie_master spare_${group}_tie]]
  foreach name [concat $::env(SPARE_GATES) $::env(SPARE_FLOPS)] {
    lappend members [list [$db findMaster $name] spare_${group}_[string map {sky130_fd_sc_hd__ {}} $name]]
  }
  set lines {}
  set line {}
  set used 0
  foreach member $members {
    set width [[lindex $member 0] getWidth]
    if {$used > 0 && $used + $width > $block_width} {
      lappend lines $line
      set line {}
      set used 0
    }
    lappend line $member
    incr used $width
  }
  lappend lines $line
  set line_y [expr {round($y) - [llength $lines] * $row_height / 2}]
  foreach line $lines {
    set line_width 0
    foreach member $line {
      incr line_width [[lindex $member 0] getWidth]
    }
    set line_x [expr {round($x) - $line_width / 2}]
    foreach member $line {
      lassign $member master inst_name
      set inst [odb::dbInst_create $block $master $inst_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && $master eq $tie_master && [[$iterm getMTerm] getName] eq "LO"} {
          $iterm connect $low
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      $inst setLocation $line_x $line_y
      $inst setPlacementStatus PLACED
      incr line_x [$master getWidth]
      if {$master eq $tie_master} {
        continue
      }
      if {[$master getName] in $::env(SPARE_FLOPS)} {
        lappend spare_flops $inst_name
      } else {
        lappend spares $inst_name
      }
    }
    incr line_y $row_height
  }
  dict set group_kinds spare_$group $kind
  incr group
}
set_dont_touch [get_cells $spares]
puts "spare cells: $group groups, [llength $spares] gates and [llength $spare_flops] flops,\
 [llength [lsearch -all -index 2 -not -regexp $places {^(band|channel)$}]] of the groups for a synchronizer or wrapper"

# REPAIR
# Slew, capacitance and fanout, with wires estimated from the placement.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

# SPARE REACH
# Measured again on the legal places, from each group's centre. The table goes to the
# log and to the reports, for the integration notes.
set centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> name]} {
    set box [$inst getBBox]
    dict lappend centres $name [list [$box xCenter] [$box yCenter]]
  }
}
set targets [target_list]
set lines [list [format "%-9s %9s %9s  %-36s %-36s %8s" group x_um y_um placed_for nearest_target distance_um]]
foreach name [lsort -dictionary [dict keys $centres]] {
  set points [dict get $centres $name]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  dict set centres $name [list $x $y]
  set nearest [lindex [lsort -real -index 1 [lmap target $targets {
    list [lindex $target 0] [reach $x $y [lindex $target 1]]
  }]] 0]
  lappend lines [format "%-9s %9.1f %9.1f  %-36s %-36s %8.1f" $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [dict get $group_kinds $name] {*}$nearest]
}
lappend lines "" [format "%-36s %-9s %8s  %s" target nearest_group distance_um verdict]
set unreached {}
foreach target $targets {
  lassign $target name cells
  set nearest [lindex [lsort -real -index 1 [dict values [dict map {group centre} $centres {
    list $group [reach {*}$centre $cells]
  }]]] 0]
  set ok [expr {[lindex $nearest 1] <= $::env(SPARE_REACH)}]
  if {!$ok} {
    lappend unreached $name
  }
  lappend lines [format "%-36s %-9s %8.1f  %s" $name {*}$nearest [expr {$ok ? "within $::env(SPARE_REACH) um" : "beyond $::env(SPARE_REACH) um"}]]
}
set report [open $::env(REPORTS_DIR)/8_spare_groups.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $unreached]} {
  stop_flow "spare cells: no group within $::env(SPARE_REACH) um of [join $unreached {, }]"
}
puts "spare cells: every synchronizer and wrapper has a group within $::env(SPARE_REACH) um"

check_supply_pins
save_stage 8_detail_place
write_verilog $::env(RESULTS_DIR)/8_detail_place.v
