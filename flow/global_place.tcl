source flow/load.tcl
load_stage 5_pdn
source flow/rules.tcl
set_kit_padding

# STRIPS
# The edge strips and the capture strips are rows for the registers at the macros'
# faces, and their wires leave only through the channels. Partial blockages hold
# other logic in the band while the cells are spread, and go again before
# legalization, which would take them as hard.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_low [[$block getCoreArea] yMax]
set macro_high [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_low [expr {min($macro_low, [[$inst getBBox] yMin])}]
    set macro_high [expr {max($macro_high, [[$inst getBBox] yMax])}]
  }
}
set strips [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $macro_low || [$box yMin] >= $macro_high || [$box dx] <= ($::env(CAPTURE_STRIP) + 1) * $dbu} {
    dict lappend strips [list [$box xMin] [$box xMax] [expr {[$box yCenter] < [[$block getCoreArea] yCenter]}]] \
      [$box yMin] [$box yMax]
  }
}
set blockages {}
dict for {key ys} $strips {
  lassign $key x1 x2
  set region [lmap value [list $x1 [tcl::mathfunc::min {*}$ys] $x2 [tcl::mathfunc::max {*}$ys]] {expr {$value / double($dbu)}}]
  lappend blockages [create_blockage -region $region -max_density $::env(STRIP_DENSITY)]
}
puts "strips: [llength $blockages] partial blockages at $::env(STRIP_DENSITY)% during global placement"

# DECISION STORE
# The store's 1,920 registers form 32 bit lanes of 60 words, each a shift register
# whose nets run from one word to the next, so they need almost no routing, while the
# band has none to spare. They stand in the edge strips instead, fixed before the band
# is spread. A lane takes two rows of a column, words 0 to 29 westward along the
# first and 30 to 59 back eastward along the second, so that its first and last word,
# which meet iteration control, lie at the column's east end, and a cut across the
# strip meets at most two of its nets. A column holds one clock-gated segment of four
# lanes in its eight rows. The registers are packed between the strip's tap cells,
# which stand every 13.8 um in the outer rows and every 27.6 um in the others, so a
# lane row takes about 414 um. Segments 0 to 3 fill four columns of the south strip
# from the east end, 4 and 5 two columns at the east end of the north strip, clear of
# the channel that brings the AHB ports down from the north edge, and 6 and 7 two
# columns at the north strip's west end, which leaves each strip about a third free
# for its own registers.
set site_width [expr {round(0.46 * $dbu)}]
set store_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_store\.g_segment\\?\[(\d+)\\?\]\.lane_word\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> segment word bit]} {
    dict set store_flops [list $segment $bit $word] $inst
  }
}
if {[dict size $store_flops] != 1920} {
  stop_flow "expected the decision store's 1,920 registers, found [dict size $store_flops]"
}

# rows of each edge strip, outermost first
set strip_rows {south {} north {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $macro_low} {
    dict lappend strip_rows south [list [$box yMin] $row]
  } elseif {[$box yMin] >= $macro_high} {
    dict lappend strip_rows north [list [$box yMin] $row]
  }
}
dict set strip_rows south [lmap entry [lsort -integer -index 0 [dict get $strip_rows south]] {lindex $entry 1}]
dict set strip_rows north [lmap entry [lsort -integer -decreasing -index 0 [dict get $strip_rows north]] {lindex $entry 1}]
foreach side {south north} {
  if {[llength [dict get $strip_rows $side]] < 8} {
    stop_flow "the $side edge strip has [llength [dict get $strip_rows $side]] rows, the store needs 8"
  }
}

# fixed cells of a row, as x intervals
proc fixed_intervals {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set ibox [$inst getBBox]
      if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
  }
  return $taken
}

set core [$block getCoreArea]
set column_width [expr {420 * $dbu}]
set east_end [expr {[$core xMax] - 20 * $dbu}]
set north_west_end [expr {[$core xMin] + 100 * $dbu + $column_width}]
foreach {segment side east} [list \
    0 south $east_end \
    1 south [expr {$east_end - $column_width}] \
    2 south [expr {$east_end - 2 * $column_width}] \
    3 south [expr {$east_end - 3 * $column_width}] \
    4 north $east_end \
    5 north [expr {$east_end - $column_width}] \
    6 north [expr {$north_west_end + $column_width}] \
    7 north $north_west_end] {
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach row_in_pair {0 1} {
      set row [lindex [dict get $strip_rows $side] [expr {2 * $lane + $row_in_pair}]]
      set origin [[$row getBBox] xMin]
      if {$origin > $east - $column_width || [[$row getBBox] xMax] < $east} {
        stop_flow "edge strip row [$row getName] does not hold the store's column at [expr {$east / $dbu}] um"
      }
      set taken [fixed_intervals $row]
      set x $east
      for {set position 0} {$position < 30} {incr position} {
        # westward on the first row, eastward on the second
        set word [expr {$row_in_pair == 0 ? $position : 59 - $position}]
        set inst [dict get $store_flops [list $segment $lane $word]]
        set width [[$inst getMaster] getWidth]
        set x [expr {$origin + (($x - $width - $origin) / $site_width) * $site_width}]
        set moved 1
        while {$moved} {
          set moved 0
          foreach interval $taken {
            lassign $interval low high
            if {$x < $high && $x + $width > $low} {
              set x [expr {$origin + (($low - $width - $origin) / $site_width) * $site_width}]
              set moved 1
            }
          }
        }
        if {$x < $east - $column_width} {
          stop_flow "no room for [$inst getName] in its column of row [$row getName]"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
      }
    }
  }
}
puts "decision store: [dict size $store_flops] registers fixed in the edge strips"

# PLACEMENT
# Timing-driven, with the clocks still ideal. The scan inputs are still open, so the
# chains do not pull on the placement; they are stitched by place afterwards.
# scan_en is left alone here; the scan stage builds its tree by the placed flops.
set_dont_touch [get_nets scan_en]

# The reset synchronizers' test bypass stays the kit mux that the RTL instantiates,
# since the specification and the scan check take it as that cell.
set bypasses [get_cells -hierarchical *u_bypass]
if {[llength $bypasses] != 2} {
  error "expected the two reset synchronizers' bypass cells, found [llength $bypasses]"
}
set_dont_touch $bypasses
puts "reset bypasses: [llength $bypasses] set dont_touch"

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

check_supply_pins
save_stage 6_global_place
