# LAYOUT
# A database, or a DEF read with the kit's LEFs. The stage is start (before
# placement) or placed (stitched and legal).
set layout $::env(CHECK_LAYOUT)
set stage $::env(CHECK_STAGE)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS floorplan-$::stage-$name: $detail"
  } else {
    incr ::failed
    puts "FAIL floorplan-$::stage-$name: $detail"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $::env(DIE_ASPECT_RATIO)) < 0.001}] \
  [format "die %.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $ratio]

# UTILIZATION
# Cells, taps included and fill and decap left out, over the rows. The floorplan cuts
# the rows away under the macros, their halos and the channel keep-outs, so the rows
# are the placeable area, capture strips included.
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
}
set cells 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]]} {
    continue
  }
  set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr count
}
set utilization [expr {100.0 * $cells / $rows}]
set target $::env(CHECK_UTILIZATION)
# The outline is solved to a site's width, and the taps are estimated from their
# pitch, so the floorplan lands within half a point of the target. Placement repair
# and the scan enable tree may add up to the placement allowance on top.
if {$stage eq "start"} {
  set ok [expr {abs($utilization - $target) <= 0.5}]
  set bound "$target +- 0.5%"
} else {
  set ok [expr {$utilization >= $target - 0.5 && $utilization <= $target + $::env(CHECK_PLACED_GROWTH)}]
  set bound "$target% to [expr {$target + $::env(CHECK_PLACED_GROWTH)}]%"
}
verdict utilization $ok [format "%.2f%% of %.0f um2 placeable by %d cells (%.0f um2), target %s" \
  $utilization $rows $count $cells $bound]

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
set expected [concat $::env(NORTH_ROW) $::env(SOUTH_ROW)]
verdict macros [expr {[lsort [dict keys $macros]] eq [lsort $expected]}] "[dict size $macros] macros found, [llength $expected] planned"

proc face_of {inst pin} {
  set box [$inst getBBox]
  set shape [[$inst findITerm $pin] getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  lindex [lsort -stride 2 -index 1 -integer [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]] 0
}

# Port 0's control faces the band, port 1's data the face that the settings name
set port1_faces [dict create {*}$::env(PORT1_FACES)]
set wrong {}
foreach row {NORTH_ROW SOUTH_ROW} band_face {south north} {
  set previous ""
  foreach wrapper $::env($row) {
    if {![dict exists $macros $wrapper]} {
      continue
    }
    set inst [dict get $macros $wrapper]
    set control [face_of $inst csb0]
    set data [face_of $inst dout1\[0\]]
    if {$control ne $band_face || $data ne [dict get $port1_faces $wrapper]} {
      lappend wrong "$wrapper ([$inst getOrient]: port 0 control $control, port 1 data $data)"
    }
    if {$previous ne "" && [[$previous getBBox] xMax] > [[$inst getBBox] xMin]} {
      lappend wrong "$wrapper is not east of [$previous getName]"
    }
    set previous $inst
  }
}
verdict orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong {; }] : "every macro upright, faces as planned, rows in order"}]

# Macros inside the core, clear of each other, with the edge strips beyond them
set problems {}
set least_strip 1e9
foreach {wrapper inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "$wrapper outside the core"
  }
  set least_strip [expr {min($least_strip, [um [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]])}]
  foreach {other other_inst} $macros {
    set other_box [$other_inst getBBox]
    if {$other ne $wrapper && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$wrapper overlaps $other"
    }
  }
}
set need [expr {$::env(EDGE_STRIP) + $::env(MACRO_HALO)}]
if {$least_strip < $need} {
  lappend problems [format "a macro stands %.1f um from the north or south core edge, under %.1f" $least_strip $need]
}
verdict macro-placement [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {; }] : [format "inside the core, no overlap, %.1f um or more from the north and south edges" $least_strip]}]

# KEEP-OUTS AND HALOS
# Every gap of a row that a data face looks into holds a hard blockage, no row runs
# under a blockage or within a halo of a macro, and no cell stands in a blockage.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set problems {}
foreach row {NORTH_ROW SOUTH_ROW} {
  set members [concat [list ""] $::env($row) [list ""]]
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set west [lindex $members $i]
    set east [lindex $members $i+1]
    set reference [dict get $macros [expr {$west ne "" ? $west : $east}]]
    set x1 [expr {$west eq "" ? [$core xMin] : [[[dict get $macros $west] getBBox] xMax]}]
    set x2 [expr {$east eq "" ? [$core xMax] : [[[dict get $macros $east] getBBox] xMin]}]
    # The back-to-back gaps of the slot banks carry no data and are too narrow for rows
    if {[um [expr {$x2 - $x1}]] < $::env(ROW_MIN_WIDTH)} {
      continue
    }
    set y [expr {([[$reference getBBox] yMin] + [[$reference getBBox] yMax]) / 2}]
    set found 0
    foreach box $blockages {
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] <= $y && [$box yMax] >= $y} {
        set found 1
      }
    }
    if {!$found} {
      lappend problems "no keep-out between [expr {$west eq "" ? "the edge" : $west}] and [expr {$east eq "" ? "the edge" : $east}]"
    }
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage $blockages {
    if {[overlap $box $blockage]} {
      lappend problems "row [$row getName] runs under a keep-out"
      break
    }
  }
  foreach inst [dict values $macros] {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax]
        && [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      lappend problems "row [$row getName] runs within the halo of [$inst getName]"
    }
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[overlap $box $blockage]} {
      incr inside
      break
    }
  }
}
if {$inside} {
  lappend problems "$inside cells in keep-outs"
}
verdict keepouts [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "[llength $blockages] keep-outs, every channel with a data face has one, no rows or cells in them or in the halos"}]

# PINS
set sides [dict create \
  west {clk_dec dec_rst_n s_valid s_ready s_data* s_last test_mode scan_en scan_in*} \
  east {m_valid m_ready m_data* m_last m_error scan_out*} \
  north {HCLK HRESETn HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY HRDATA* HREADYOUT HRESP irq}]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [$bterm getBBox]
  set actual [lindex [lsort -stride 2 -index 1 -integer [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]] 0]
  if {$want eq "" || $actual ne $want} {
    lappend misplaced "$name $actual (want [expr {$want eq "" ? "none" : $want}])"
  }
  incr checked
}
verdict pins [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {; }] : "$checked ports on their interfaces' edges"}]

# ROUTING LAYERS AND RESERVED TRACKS
set problems {}
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_low [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
  lappend problems "the settings give signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
if {[file extension $layout] ne ".def"} {
  if {$low ne "met1" || $high ne "met4"} {
    lappend problems "signals may route on $low to $high"
  }
  if {$clock_low ne "met3" || $clock_high ne "met4"} {
    lappend problems "clock trunks may route on $clock_low to $clock_high"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set name [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer met4] getRoutingLevel]} {
        lappend problems "[$net getName] routed on $name"
        break
      }
    }
  }
}
# One met4 track in four, counted from the first, is covered outside the macros
set layer [$tech findLayer $::env(RESERVED_TRACK_LAYER)]
set grid [$block findTrackGrid $layer]
set covered [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set index 0
set reserved 0
set open 0
foreach x [$grid getGridX] {
  if {$x > [$core xMin] && $x < [$core xMax]} {
    if {$index % $::env(RESERVED_TRACK_PERIOD) == 0} {
      incr reserved
      if {![dict exists $covered $x]} {
        incr open
      }
    } elseif {[dict exists $covered $x]} {
      lappend problems "met4 track at [um $x] um is covered but not reserved"
    }
  }
  incr index
}
if {$open} {
  lappend problems "$open of $reserved reserved met4 tracks have no obstruction"
}
# No power strap on a reserved track, nor nearer than the layer's spacing to a wire on it
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      dict for {x _} $covered {
        if {[$box xMin] < $x + $clearance && [$box xMax] > $x - $clearance} {
          lappend problems "a $net strap at [um [$box xMin]] um crosses the reserved track at [um $x] um"
          break
        }
      }
    }
  }
}
verdict layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "signals $low-$high, clock trunks $clock_low-$clock_high, $reserved reserved met4 tracks covered and clear of straps"}]

# SCAN CHAINS
# The next element of a chain: a scan input, a lockup latch or a scan output, found
# through any buffers and inverters that repair put on the way.
proc chain_step {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match scan_lockup* [$inst getName]]} {
        lappend found [list latch $inst]
      } elseif {$pin eq "A" && [regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set problems {}
  set lengths {}
  set seen [dict create]
  foreach bterm [lsort [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set bterm
  }]] {
    set net [$bterm getNet]
    set length 0
    set lockups 0
    set end ""
    while {$end eq ""} {
      set found [chain_step $net]
      if {[llength $found] != 1} {
        lappend problems "the chain from [$bterm getName] branches or stops after $length flops"
        break
      }
      lassign [lindex $found 0] kind object
      switch $kind {
        port {
          set end $object
        }
        flop {
          incr length
          dict incr seen [$object getName]
          set net [[$object findITerm Q] getNet]
        }
        latch {
          incr lockups
          set net [[$object findITerm Q] getNet]
        }
      }
    }
    if {$end eq ""} {
      lappend problems "the chain from [$bterm getName] reaches no scan output"
    }
    lappend lengths $length
    puts [format "  chain %-12s %5d flops, %d lockup latches, to %s" [$bterm getName] $length $lockups $end]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
      if {![dict exists $seen [$inst getName]]} {
        lappend problems "[$inst getName] is on no chain"
      } elseif {[dict get $seen [$inst getName]] > 1} {
        lappend problems "[$inst getName] is on several chains"
      }
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  if {[llength $lengths] != $::env(SCAN_CHAINS)} {
    lappend problems "[llength $lengths] chains, $::env(SCAN_CHAINS) planned"
  }
  if {$spread > 1} {
    lappend problems "chain lengths differ by $spread flops"
  }
  verdict scan [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "$::env(SCAN_CHAINS) chains over $flops scan flops, lengths within $spread"}]
}

puts "check_floorplan ($stage): $passed passed, $failed failed"
exit [expr {$failed > 0}]
