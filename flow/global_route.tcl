source flow/load.tcl
source flow/backend.tcl
load_routed_stage 9_cts
source flow/rules.tcl
set_kit_padding
set_pair_padding
pad_trunk_cells
apply_sram_antenna

# GLOBAL ROUTE
# Overflow stops the stage, unless the run is an early look at a layout known to be
# congested.
set congestion $::env(REPORTS_DIR)/10_congestion.rpt
set allow [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_report_file $congestion -verbose {*}$allow
estimate_parasitics -global_routing
report_stage 10_global_route_first

# REPAIR ON ROUTED WIRES
# The repaired placement is routed again from the start: an incremental update after
# this much repair ended in overflow that a whole route clears.
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $congestion {*}$allow

# ANTENNAS
protect_clock_nets
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
set violations [check_antennas -report_file $::env(REPORTS_DIR)/10_antenna.rpt]
puts "antenna violations left on global routes: $violations"

rule_clock_trunks
check_supply_pins
estimate_parasitics -global_routing
report_stage 10_global_route
save_stage 10_global_route
write_guides $::env(RESULTS_DIR)/10_global_route.guide
