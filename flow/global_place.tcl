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
