source flow/load.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# MACROS
# Each SRAM sits in a wrapper, so the macro is found by its wrapper's name.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
      stop_flow "macro [$inst getName] is not inside an SRAM wrapper"
    }
    dict set macros $wrapper $inst
  }
}
foreach wrapper [concat $::env(NORTH_ROW) $::env(SOUTH_ROW)] {
  if {![dict exists $macros $wrapper]} {
    stop_flow "no macro inside $wrapper"
  }
}
if {[dict size $macros] != [llength [concat $::env(NORTH_ROW) $::env(SOUTH_ROW)]]} {
  stop_flow "the rows name [llength [concat $::env(NORTH_ROW) $::env(SOUTH_ROW)]] macros, the netlist has [dict size $macros]"
}

# A net counts toward a channel if it reaches another pin and no tie cell drives it.
proc is_live {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(TIE_CELL)} {
      return 0
    }
  }
  return 1
}

# The face (north, south, east, west) of each signal pin, for the orientation that the
# instance has now.
proc pin_faces {inst} {
  set box [$inst getBBox]
  set faces [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict set faces [$mterm getName] $face
  }
  return $faces
}

# ORIENTATION
# Macros stand upright, with their data pins facing east and west. Port 0's control
# pins face the logic band, and port 1's data pins face as the settings say.
set port1_faces [dict create {*}$::env(PORT1_FACES)]
set orientations [dict create]
set faces [dict create]
foreach row {NORTH_ROW SOUTH_ROW} band_face {south north} {
  foreach wrapper $::env($row) {
    set inst [dict get $macros $wrapper]
    set found ""
    foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
      $inst setOrient $orient
      $inst setLocation 0 0
      set pins [pin_faces $inst]
      if {[dict get $pins csb0] eq $band_face && [dict get $pins dout1\[0\]] eq [dict get $port1_faces $wrapper]} {
        set found $orient
        break
      }
    }
    if {$found eq ""} {
      stop_flow "no orientation of $wrapper puts port 0 control $band_face and port 1 data [dict get $port1_faces $wrapper]"
    }
    $inst setOrient $found
    dict set orientations $wrapper $found
    dict set faces $wrapper [pin_faces $inst]
  }
}

# Live nets on each face of each macro
proc face_nets {wrapper face} {
  set inst [dict get $::macros $wrapper]
  set count 0
  dict for {pin side} [dict get $::faces $wrapper] {
    if {$side eq $face && [is_live [[$inst findITerm $pin] getNet]]} {
      incr count
    }
  }
  return $count
}

foreach wrapper [concat $::env(NORTH_ROW) $::env(SOUTH_ROW)] {
  puts [format "macro %-14s %-6s nets facing west %3d east %3d north %3d south %3d" $wrapper \
    [dict get $orientations $wrapper] [face_nets $wrapper west] [face_nets $wrapper east] \
    [face_nets $wrapper north] [face_nets $wrapper south]]
}

# CHANNELS
# A channel carries its nets on the vertical layers, on the tracks that the reserved
# met4 tracks leave, at the use set for channels.
set tech [ord::get_db_tech]
set tracks_per_um 0.0
foreach name $::env(CHANNEL_LAYERS) {
  set layer [$tech findLayer $name]
  set share [expr {$name eq $::env(RESERVED_TRACK_LAYER) ? 1.0 - 1.0 / $::env(RESERVED_TRACK_PERIOD) : 1.0}]
  set tracks_per_um [expr {$tracks_per_um + $share / [um [$layer getPitchX]]}]
}
set north_ports [llength [get_ports {HCLK HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY HRDATA[*] HREADYOUT HRESP irq}]]

# Gaps of a row from west to east: the macros that bound each ("" for the core edge),
# its nets and its least width. Gaps between banks whose facing sides carry no data
# are the narrow back-to-back gaps of the slot banks.
proc row_gaps {row} {
  set gaps {}
  set members [concat [list ""] $row [list ""]]
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set west [lindex $members $i]
    set east [lindex $members $i+1]
    set nets 0
    set data_faces 0
    foreach wrapper [list $west $east] face {east west} {
      if {$wrapper ne ""} {
        set count [face_nets $wrapper $face]
        incr nets $count
        if {$count > 8} {
          incr data_faces
        }
      }
    }
    set least $::env(CHANNEL_MIN_WIDTH)
    set use $::env(CHANNEL_TRACK_USE)
    if {[string match u_ext_ram* $west] && [string match u_ext_ram* $east]} {
      set least $::env(EXT_CHANNEL_MIN_WIDTH)
    }
    if {$west eq "u_ext_ram2" && $east eq "u_ext_ram3"} {
      incr nets $::north_ports
      set least $::env(AHB_CHANNEL_MIN_WIDTH)
      set use $::env(AHB_CHANNEL_TRACK_USE)
    }
    set width [expr {max($least, ceil($nets / ($::tracks_per_um * $use)))}]
    if {$data_faces == 0} {
      set width $::env(SLOT_PAIR_GAP)
    }
    lappend gaps [dict create west $west east $east nets $nets width $width data_faces $data_faces]
  }
  return $gaps
}

proc macro_size {wrapper} {
  set box [[dict get $::macros $wrapper] getBBox]
  list [um [$box getDX]] [um [$box getDY]]
}

proc row_width {gaps row} {
  set width 0.0
  foreach gap $gaps {
    set width [expr {$width + [dict get $gap width]}]
  }
  foreach wrapper $row {
    set width [expr {$width + [lindex [macro_size $wrapper] 0]}]
  }
  return $width
}

proc row_height {row} {
  set height 0.0
  foreach wrapper $row {
    set height [expr {max($height, [lindex [macro_size $wrapper] 1])}]
  }
  return $height
}

set north_gaps [row_gaps $::env(NORTH_ROW)]
set south_gaps [row_gaps $::env(SOUTH_ROW)]
foreach row {NORTH_ROW SOUTH_ROW} gaps [list $north_gaps $south_gaps] {
  foreach gap $gaps {
    puts [format "channel %-12s %-12s nets %4d  least width %6.1f um" \
      [expr {[dict get $gap west] eq "" ? "edge" : [dict get $gap west]}] \
      [expr {[dict get $gap east] eq "" ? "edge" : [dict get $gap east]}] \
      [dict get $gap nets] [dict get $gap width]]
  }
}

# OUTLINE
# The die is 1.4:1 and the core lies inside it by the margin. Placeable area is the
# core less the macros with their halos and the channels, where only the capture
# strips beside the macros' data faces count. The width is solved so that the cells
# of the scan-inserted netlist, taps included, fill the set share of it.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set halo $::env(MACRO_HALO)
set margin $::env(CORE_MARGIN)
set strip [expr {ceil($::env(EDGE_STRIP) / $row_height) * $row_height}]

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $::env(TAP_DISTANCE))}]

set north_height [row_height $::env(NORTH_ROW)]
set south_height [row_height $::env(SOUTH_ROW)]
set least_width [expr {max([row_width $north_gaps $::env(NORTH_ROW)], [row_width $south_gaps $::env(SOUTH_ROW)])}]

# Placeable area for a core width: rows over the core less every macro, halo and
# channel keep-out that the plan of that width draws.
proc plan {core_width} {
  set die_width [expr {$core_width + 2 * $::margin}]
  set die_height [expr {$die_width / $::env(DIE_ASPECT_RATIO)}]
  set core_height [expr {$die_height - 2 * $::margin}]
  set plan [dict create die [list $die_width $die_height] core [list $core_width $core_height] macros {} gaps {}]
  set blocked 0.0

  foreach row {NORTH_ROW SOUTH_ROW} gaps [list $::north_gaps $::south_gaps] {
    set height [row_height $::env($row)]
    if {$row eq "NORTH_ROW"} {
      set top [expr {$core_height - $::strip - $::halo}]
      set bottom [expr {$top - $height}]
    } else {
      set bottom [expr {$::strip + $::halo}]
      set top [expr {$bottom + $height}]
    }

    # The width over the least goes to the channels, in proportion
    set spare [expr {$core_width - [row_width $gaps $::env($row)]}]
    set widened 0.0
    foreach gap $gaps {
      if {[dict get $gap data_faces] > 0} {
        set widened [expr {$widened + [dict get $gap width]}]
      }
    }

    set x 0.0
    foreach gap $gaps wrapper [concat $::env($row) [list ""]] {
      set width [dict get $gap width]
      if {[dict get $gap data_faces] > 0} {
        set width [expr {$width + $spare * $width / $widened}]
      }
      set width [expr {floor($width / $::site_width) * $::site_width}]

      # Keep-out between the capture strips, over the height of the row and its halos
      set west_edge [expr {$x + ([dict get $gap west] eq "" ? 0 : $::halo + $::env(CAPTURE_STRIP))}]
      set east_edge [expr {$x + $width - ([dict get $gap east] eq "" ? 0 : $::halo + $::env(CAPTURE_STRIP))}]
      if {[dict get $gap data_faces] == 0} {
        set blocked [expr {$blocked + $width * ($height + 2 * $::halo)}]
      } elseif {$east_edge > $west_edge} {
        set blocked [expr {$blocked + ($east_edge - $west_edge) * ($height + 2 * $::halo)}]
      }
      dict lappend plan gaps [list [dict get $gap west] [dict get $gap east] $x $width]
      set x [expr {$x + $width}]

      if {$wrapper ne ""} {
        lassign [macro_size $wrapper] macro_width macro_height
        # Macros of a row share the edge that faces the core's edge
        set y [expr {$row eq "NORTH_ROW" ? $top - $macro_height : $bottom}]
        dict lappend plan macros [list $wrapper $x $y]
        set blocked [expr {$blocked + ($macro_width + 2 * $::halo) * ($macro_height + 2 * $::halo)}]
        set x [expr {$x + $macro_width}]
      }
    }
  }
  dict set plan placeable [expr {$core_width * $core_height - $blocked}]
  dict set plan band [expr {$core_height - 2 * $::strip - 4 * $::halo - $::north_height - $::south_height}]
  return $plan
}

# The cells fill the target share of the placeable area, and the taps their share of it
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
proc shortfall {core_width} {
  set placeable [dict get [plan $core_width] placeable]
  expr {$::cell_area + $::tap_share * $placeable - $::target * $placeable}
}
set low $least_width
set high [expr {4 * $least_width}]
# With the outline frozen, a netlist that fills less than the share at the least
# width is reported and takes the frozen width like any other.
if {[shortfall $low] < 0} {
  set message [format "the rows need %.1f um of width, at which the cells fill less than %s%% of the placeable area" \
    $least_width $::env(CORE_UTILIZATION)]
  if {$::env(FROZEN_CORE_WIDTH) eq ""} {
    stop_flow $message
  }
  puts $message
  set high $low
}
while {$high - $low > $site_width} {
  set middle [expr {($low + $high) / 2}]
  if {[shortfall $middle] > 0} {
    set low $middle
  } else {
    set high $middle
  }
}
set core_width [expr {ceil($high / $site_width) * $site_width}]

# The outline was fixed at RTL freeze. The solved width is still reported, so that
# a netlist that has grown or shrunk shows against it.
if {$::env(FROZEN_CORE_WIDTH) ne ""} {
  puts [format "solved core width %.2f um, frozen at %.2f um" $core_width $::env(FROZEN_CORE_WIDTH)]
  set core_width $::env(FROZEN_CORE_WIDTH)
}
set plan [plan $core_width]
lassign [dict get $plan die] die_width die_height
set die_height [expr {round($die_height * 200) / 200.0}]
puts [format "cell area %.0f um2, taps about %.1f%% of the rows" $cell_area [expr {100 * $tap_share}]]
puts [format "die %.2f x %.2f um (%.4f:1), core %.2f um wide, logic band %.1f um high" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width [dict get $plan band]]
puts [format "placeable area %.0f um2, planned utilization %.1f%%" [dict get $plan placeable] \
  [expr {100 * ($cell_area / [dict get $plan placeable] + $tap_share)}]]
if {[dict get $plan band] < 10 * $row_height} {
  stop_flow "the logic band is under ten rows"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS_TCL)

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# MACRO PLACEMENT
# Macros go on the site grid, so that the cut rows line up with them. Each row keeps
# at least the edge strip and a halo from its core edge. The SRAM pins are on met4 at
# the macros' east and west faces, and the reserved met4 tracks may not come near the
# vias onto them, so each macro takes the site, within half a track period, that
# leaves both faces farthest from a reserved track.
set reserved_layer [[ord::get_db_tech] findLayer $::env(RESERVED_TRACK_LAYER)]
set reserved_grid [$block findTrackGrid $reserved_layer]
set reserved_first [um [lindex [$reserved_grid getGridX] 0]]
set reserved_period [expr {$::env(RESERVED_TRACK_PERIOD) * [um [$reserved_layer getPitchX]]}]
proc track_distance {x} {
  set offset [expr {fmod($x - $::reserved_first, $::reserved_period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::reserved_period}]
  }
  expr {min($offset, $::reserved_period - $offset)}
}
set shift_sites [expr {int($reserved_period / (2 * $site_width))}]

foreach entry [dict get $plan macros] {
  lassign $entry wrapper x y
  set inst [dict get $macros $wrapper]
  $inst setOrient [dict get $orientations $wrapper]
  set height [lindex [macro_size $wrapper] 1]
  set width [lindex [macro_size $wrapper] 0]
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set best ""
  set shifts [list 0]
  for {set shift 1} {$shift <= $shift_sites} {incr shift} {
    lappend shifts -$shift $shift
  }
  foreach shift $shifts {
    set candidate [expr {$x + $shift * $site_width}]
    set clearance [expr {min([track_distance $candidate], [track_distance [expr {$candidate + $width}]])}]
    if {$best eq "" || $clearance > [lindex $best 1] + 1e-6} {
      set best [list $candidate $clearance]
    }
  }
  lassign $best x clearance
  if {$wrapper in $::env(NORTH_ROW)} {
    set top [expr {[um [$core yMax]] - $strip - $halo}]
    set y [expr {$core_y + floor(($top - $height - $core_y) / $row_height) * $row_height}]
  } else {
    set y [expr {$core_y + ceil(($strip + $halo) / $row_height) * $row_height}]
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-14s %-6s at %8.2f %8.2f, pin faces %.2f um from a reserved track" \
    $wrapper [dict get $orientations $wrapper] $x $y $clearance]
}

# Macros must lie in the core and overlap nothing
set placed [dict values $macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stop_flow "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      stop_flow "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# CHANNEL KEEP-OUTS
# Each keep-out is a placement blockage, and the rows under it and under the macros
# with their halos are cut away, so that no tap or cell lands there. Row pieces too
# short for a tap go too.
set removed [list]
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set margin_dbu [dbu $halo]
  lappend removed [list [expr {[$box xMin] - $margin_dbu}] [expr {[$box yMin] - $margin_dbu}] \
    [expr {[$box xMax] + $margin_dbu}] [expr {[$box yMax] + $margin_dbu}]]
}
# Keep-outs follow the macros as placed: each gap that a data face looks into is kept
# out between the capture strips, over the height of the row and its halos.
foreach row {NORTH_ROW SOUTH_ROW} gaps [list $north_gaps $south_gaps] {
  foreach gap $gaps {
    if {[dict get $gap data_faces] == 0} {
      continue
    }
    set west [dict get $gap west]
    set east [dict get $gap east]
    set members [lmap wrapper $::env($row) {dict get $macros $wrapper}]
    set low [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set high [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    set x1 [expr {$west eq "" ? [um [$core xMin]] : [um [[[dict get $macros $west] getBBox] xMax]] + $halo + $::env(CAPTURE_STRIP)}]
    set x2 [expr {$east eq "" ? [um [$core xMax]] : [um [[[dict get $macros $east] getBBox] xMin]] - $halo - $::env(CAPTURE_STRIP)}]
    if {$x2 > $x1} {
      set region [list $x1 [expr {[um $low] - $halo}] $x2 [expr {[um $high] + $halo}]]
      create_blockage -region $region
      lappend removed [lmap value $region {dbu $value}]
    }
  }
}

set site_dbu [$site getWidth]
set least [dbu $::env(ROW_MIN_WIDTH)]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut $removed {
    lassign $cut x1 y1 x2 y2
    if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$x1 > $low} {
        lappend kept [list $low [expr {min($high, $x1)}]]
      }
      if {$x2 < $high} {
        lappend kept [list [expr {max($low, $x2)}] $high]
      }
    }
    set pieces $kept
  }
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set start [$box xMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set low [expr {$start + int(ceil(($low - $start) / double($site_dbu))) * $site_dbu}]
    set sites [expr {($high - $low) / $site_dbu}]
    if {$sites * $site_dbu >= $least} {
      odb::dbRow_create $block ${name}_$index $site $low $origin_y $orient HORIZONTAL $sites $site_dbu
      incr index
    }
  }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# PINS
# Interfaces take the edge that the floorplan gives them: the slot input and test
# inputs west, the data output and scan outputs east, each along the logic band, and
# the AHB-Lite bus north, over its channel between the capture strips. The 89 north
# pins need one met2 track each to fit there.
set band_low 0
set band_high 1e9
foreach wrapper $::env(SOUTH_ROW) {
  set band_low [expr {max($band_low, [um [[[dict get $macros $wrapper] getBBox] yMax]] + $halo)}]
}
foreach wrapper $::env(NORTH_ROW) {
  set band_high [expr {min($band_high, [um [[[dict get $macros $wrapper] getBBox] yMin]] - $halo)}]
}
foreach gap [dict get $plan gaps] {
  lassign $gap west east x width
  if {$west eq "u_ext_ram2" && $east eq "u_ext_ram3"} {
    set ahb_low [expr {$core_x + $x + $halo + $::env(CAPTURE_STRIP)}]
    set ahb_high [expr {$core_x + $x + $width - $halo - $::env(CAPTURE_STRIP)}]
  }
}
set west_pins [get_ports {clk_dec dec_rst_n s_valid s_ready s_data[*] s_last test_mode scan_en scan_in[*]}]
set east_pins [get_ports {m_valid m_ready m_data[*] m_last m_error scan_out[*]}]
set north_pins [get_ports {HCLK HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY HRDATA[*] HREADYOUT HRESP irq}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" $ahb_low $ahb_high]
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -min_distance 1 -min_distance_in_tracks

# The pins were frozen with the outline at release 1.1, since the placer above places
# them by the netlist: each is put back where that release has it.
proc frozen_pin {name layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "the frozen pins name $name, which the netlist has no port for"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}
if {$::env(FROZEN_PINS) ne ""} {
  source $::env(FROZEN_PINS)
  puts "pins: [llength [$block getBTerms]] ports, placed as $::env(FROZEN_PINS) gives them"
}

# CLOCK PINS
# The trunk rule holds a clock from its port on, so a clock pin that the edge put on
# another layer moves to the trunk layer of the same direction, onto the track nearest
# it. On the reserved-track layer that is the track halfway between two reserved ones.
# HCLK on the north edge moves from met2 to met4 this way.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$pin_layer getName] in $::env(CLOCK_TRUNK_LAYERS)} {
      continue
    }
    set layer NULL
    foreach name $::env(CLOCK_TRUNK_LAYERS) {
      if {[[$tech findLayer $name] getDirection] eq [$pin_layer getDirection]} {
        set layer [$tech findLayer $name]
      }
    }
    if {$layer eq "NULL"} {
      stop_flow "no clock trunk layer runs in the direction of [$bterm getName]'s pin"
    }
    set box [$bterm getBBox]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set centre [expr {$vertical ? [$box xCenter] : [$box yCenter]}]
    set best ""
    set index 0
    foreach track $tracks {
      set free [expr {[$layer getName] ne $::env(RESERVED_TRACK_LAYER) || !$vertical || \
        $index % $::env(RESERVED_TRACK_PERIOD) == $::env(RESERVED_TRACK_PERIOD) / 2}]
      if {$free && ($best eq "" || abs($track - $centre) < abs($best - $centre))} {
        set best $track
      }
      incr index
    }
    set location [expr {$vertical ? [list [um $best] [um [$box yCenter]]] : [list [um [$box xCenter]] [um $best]]}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location $location -force_to_die_boundary
    puts "clock pin [$bterm getName] moved from [$pin_layer getName] to [$layer getName] at [format {%.3f %.3f} {*}$location]"
  }
}

save_stage 3_floorplan
