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
# first and 30 to 59 back eastward along the second, so that its first and last
# word, which meet iteration control, lie at the column's east end, and a cut
# across the strip meets at most two of its nets. Segments 0 to 2 (lanes 0 to 23)
# fill six columns of the south strip from the east end, and segment 3 two columns
# at the east end of the north strip, clear of the channel that brings the AHB
# ports down from the north edge.
set site_width [expr {round(0.46 * $dbu)}]
set store_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_store\.g_segment\\?\[(\d+)\\?\]\.lane_word\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> segment word bit]} {
    dict set store_flops [list [expr {8 * $segment + $bit}] $word] $inst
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

# sites already taken in a row, as a list of x intervals
proc taken_intervals {row} {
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
set margin [expr {20 * $dbu}]
set column_width [expr {([$core xMax] - [$core xMin] - 2 * $margin) / 6}]
set flop_pitch [expr {$column_width / 30}]
set taken_rows [dict create]
for {set lane 0} {$lane < 32} {incr lane} {
  set segment [expr {$lane / 8}]
  set column [expr {$segment < 3 ? 2 * $segment + ($lane % 8) / 4 : ($lane % 8) / 4}]
  set side [expr {$segment < 3 ? "south" : "north"}]
  set pair [expr {$lane % 4}]
  set east [expr {[$core xMax] - $margin - $column * $column_width}]
  foreach row_in_pair {0 1} {
    set row [lindex [dict get $strip_rows $side] [expr {2 * $pair + $row_in_pair}]]
    if {![dict exists $taken_rows [$row getName]]} {
      dict set taken_rows [$row getName] [taken_intervals $row]
    }
    set taken [dict get $taken_rows [$row getName]]
    set origin [[$row getBBox] xMin]
    if {$origin > [$core xMin] + $margin || [[$row getBBox] xMax] < [$core xMax] - $margin} {
      stop_flow "edge strip row [$row getName] does not span the core"
    }
    for {set position 0} {$position < 30} {incr position} {
      # westward on the first row, eastward on the second, and a fixed cell in
      # the way is passed on its west side
      set word [expr {$row_in_pair == 0 ? $position : 59 - $position}]
      set inst [dict get $store_flops [list $lane $word]]
      set width [[$inst getMaster] getWidth]
      set x [expr {$east - ($position + 1) * $flop_pitch}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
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
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $x [expr {$x + $width}]]
    }
    dict set taken_rows [$row getName] $taken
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
