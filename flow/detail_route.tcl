source flow/load.tcl
source flow/backend.tcl
load_routed_stage 10_global_route
source flow/rules.tcl
set_kit_padding
set_pair_padding
pad_trunk_cells

# DETAILED ROUTE
# The global routes are kept in the database.
frame_trunk_cells [clock_trunk_nets]
detailed_route -output_drc $::env(REPORTS_DIR)/11_route_drc.rpt -or_seed $::env(ROUTE_SEED)

# ANTENNAS
# Diodes for what the router's own cure left, then the nets that they touch are routed
# again; rerouted long nets can break the rule anew, so this repeats a few rounds.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/11_antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/11_route_drc.rpt -or_seed $::env(ROUTE_SEED)
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/11_antenna.rpt]
}
puts "antenna violations after detailed routing: $violations"
repair_trunk_strays $::env(REPORTS_DIR)/11_route_drc.rpt
unframe_trunk_cells

check_supply_pins
save_stage 11_detail_route
