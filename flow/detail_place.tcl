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
# Groups of spare gates and flops for a metal-only fix after hand-off, spread over the
# band and across the channels. Each group has its own tie cell on every input, and
# its flops on clk_dec, so that they are clocked and timed as the design's are. The
# gates are dont_touch; the flops are left to repair.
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
set points {}
set columns $::env(SPARE_BAND_COLUMNS)
set rows $::env(SPARE_BAND_ROWS)
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend points [list \
      [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $column + 1) / (2 * $columns)}] \
      [expr {$band_low + ($band_high - $band_low) * (2 * $row + 1) / (2 * $rows)}]]
  }
}

# Channels: each gap between neighbouring macros of a row, wide enough for a group, just
# outside its mouth in the band, since the channel's own rows are its capture strips
# (a group inside took their rows and the channel filled to 86%)
set least [expr {round($::env(SPARE_CHANNEL_MIN_WIDTH) * $dbu)}]
foreach half {south north} {
  set row_boxes [lsort -integer -index 0 [lmap box $macros {
    expr {(([lindex $box 1] + [lindex $box 3]) / 2 < [$core yCenter]) == ($half eq "south") ? $box : [continue]}
  }]]
  foreach west [lrange $row_boxes 0 end-1] east [lrange $row_boxes 1 end] {
    if {[lindex $east 0] - [lindex $west 2] < $least} {
      continue
    }
    set depth [expr {round($::env(SPARE_CHANNEL_DEPTH) * $dbu)}]
    set mouth [expr {$half eq "south" ? max([lindex $west 3], [lindex $east 3]) + $depth : min([lindex $west 1], [lindex $east 1]) - $depth}]
    lappend points [list [expr {([lindex $west 2] + [lindex $east 0]) / 2}] $mouth]
  }
}

set tie_master [$db findMaster $::env(TIE_CELL)]
set clock_net [[$block findBTerm $::env(CLOCK_TRUNK_PORT)] getNet]
set spares {}
set spare_flops {}
set group 0
foreach point $points {
  lassign $point x y
  set low [odb::dbNet_create $block spare_${group}_low]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  [$tie findITerm LO] connect $low
  $tie setLocation [expr {round($x)}] [expr {round($y)}]
  $tie setPlacementStatus PLACED
  set offset 0
  foreach name [concat $::env(SPARE_GATES) $::env(SPARE_FLOPS)] {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_[string map {sky130_fd_sc_hd__ {}} $name]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    incr offset [$master getWidth]
    $inst setLocation [expr {round($x) + $offset}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {$name in $::env(SPARE_FLOPS)} {
      lappend spare_flops [$inst getName]
    } else {
      lappend spares [$inst getName]
    }
  }
  incr group
}
set_dont_touch [get_cells $spares]
puts "spare cells: $group groups, [llength $spares] gates and [llength $spare_flops] flops, [llength $points] places"

# REPAIR
# Slew, capacitance and fanout, with wires estimated from the placement.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

check_supply_pins
save_stage 8_detail_place
write_verilog $::env(RESULTS_DIR)/8_detail_place.v
