source flow/load.tcl
source flow/backend.tcl

# METAL-ONLY ECO OF RELEASE 1.2.1: THE ROUTED DATABASE
# The edited database's DEF with the changed nets' wiring spliced in becomes the 1.2.1
# database. No cell moves, so the fill of 1.2 stays as it is.
read_scene_views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_ANTENNA_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/15_spare_route_spliced.def
define_scenes
set ::clock_tree_built 1
read_mode_sdcs
source $::env(RC_TCL)
apply_sram_antenna
set block [ord::get_db_block]

# WIRING AND ANTENNAS
set opens [check_wiring]
if {$opens} {
  stop_flow "eco: $opens wiring faults after the splice"
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/15_spare_route_antenna_all.rpt]
puts "eco: antenna violations over the whole database $violations"
check_placement -verbose
check_supply_pins

save_stage 15_spare_route
write_verilog $::env(RESULTS_DIR)/15_spare_route.v

# EXTRACTED PARASITICS
foreach corner {slow fast} rules {max min} {
  extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/15_spare_route_$corner.spef
}
foreach scene {func_slow shift_slow func_fast shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/15_spare_route_[lindex [split $scene _] 1].spef
}
report_stage 15_spare_route

# RESET PATHS
set release [get_pins -of_objects [get_cells $::env(ECO_SYNC_STAGE)] -filter "direction == output"]
with_output_to_variable text {
  foreach scene {func_slow func_fast} type {max min} {
    report_checks -path_delay $type -scenes $scene -from $release -group_path_count 5 \
      -fields {slew cap fanout} -digits 3
  }
  report_check_types -scenes func_slow -recovery -removal
  report_check_types -scenes func_fast -recovery -removal
}
with_output_to_variable paths {
  foreach scene {func_slow func_fast} {
    foreach type {max min} {
      puts "five worst $type paths, $scene"
      report_checks -path_delay $type -scenes $scene -group_path_count 5 -format end -digits 3
    }
  }
}
append text $paths
set file [open $::env(REPORTS_DIR)/15_spare_route_reset.rpt w]
puts $file $text
close $file
