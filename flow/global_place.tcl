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

# DECODER RESET SYNCHRONIZER
# Its output reaches every clk_dec register with an asynchronous reset, and
# through the clock gates' enables it is checked against the early clock at the
# gates, so it stands fixed beside the middle of the band, as the plan has it. Left
# free, the placer has drawn it to the reset pin at the west edge, and the gates'
# enables then missed by 1.4 ns.
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sync_cells [lsort [lmap inst [$block getInsts] {
  if {![string match "u_dec_reset_sync.*" [$inst getName]]} continue
  set inst
}]]
# two flops, the test bypass and the tie cell of the first flop's data
if {[llength $sync_cells] < 3 || [llength $sync_cells] > 4} {
  stop_flow "expected the decoder reset synchronizer's three or four cells, found [llength $sync_cells]"
}
set sync_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $center_y && [$box yMax] > $center_y && [$box xMin] <= $center_x && [$box xMax] > $center_x} {
    set sync_row $row
  }
}
if {$sync_row eq ""} {
  stop_flow "no row at the middle of the core for the decoder reset synchronizer"
}
set site [[$sync_row getSite] getWidth]
set origin [[$sync_row getBBox] xMin]
set x [expr {$origin + (($center_x - $origin) / $site) * $site}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [[$sync_row getBBox] yMax] && [$ibox yMax] > [[$sync_row getBBox] yMin]} {
      lappend fixed [list [$ibox xMin] [$ibox xMax]]
    }
  }
}
foreach inst $sync_cells {
  set width [[$inst getMaster] getWidth]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $fixed {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$sync_row getOrient]
  $inst setLocation $x [[$sync_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend fixed [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
puts "decoder reset synchronizer: fixed at [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] um"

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
