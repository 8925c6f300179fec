source flow/load.tcl

# One session for each corner, with that corner's cells and parasitics alone, so that
# no view takes another corner's delays.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(HANDOFF_DIR)
# A grade's own models take a name of their own and write no corner-free view.
set name $::env(DESIGN_NAME)
if {[info exists ::env(VIEW_NAME)]} {
  set name $::env(VIEW_NAME)
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view $::env(MACRO_LIB_FILES) {
  read_liberty $view
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

# PARASITICS
# The kit's rules for this corner: maximum RC at the slow corner, minimum at the fast one.
# A grade's own models read the extraction that the design's own models wrote.
if {$name eq $::env(DESIGN_NAME)} {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $views/$::env(DESIGN_NAME)_$corner.spef
}

# The extraction reaches the timer only through the SPEF, so it is read back, or the
# model would be written from wires of no delay.
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# The slow session also writes the corner-free views.
if {$corner eq [lindex $::env(VIEW_CORNERS) 0] && $name eq $::env(DESIGN_NAME)} {
  write_verilog $views/$::env(DESIGN_NAME).v
  write_abstract_lef $views/$::env(DESIGN_NAME).raw.lef

  # Reserved tracks and macros, for the abstract's openings
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $::env(RESERVED_TRACK_LAYER)]
  set reserved {}
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $::env(RESERVED_TRACK_PERIOD) == 0} {
      lappend reserved [expr {$x / double($dbu)}]
    }
    incr index
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set file [open $views/tracks.txt w]
  puts $file "layer [$layer getName]"
  puts $file "clearance [expr {([$layer getWidth] / 2 + [$layer getSpacing]) / double($dbu)}]"
  puts $file "tracks $reserved"
  foreach box $macros {
    puts $file "macro $box"
  }
  close $file
}
