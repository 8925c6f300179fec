source flow/load.tcl

# PARASITICS AND CONSTRAINTS
# A placed stage is estimated from its placement with ideal clocks. A routed one reads
# its extraction first, and its constraints behind the built tree, so that each port
# budget counts from the mean register clock arrival as sign-off counts it.
if {$::env(PATHS_SPEF) eq ""} {
  load_stage $::env(PATHS_STAGE)
  estimate_parasitics -placement
  set source "placement estimate, clocks ideal"
} else {
  read_views
  read_db $::env(RESULTS_DIR)/$::env(PATHS_STAGE).odb
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set source "extraction $::env(PATHS_SPEF), clocks propagated"
}
set near $::env(PATHS_NEAR)
set report [open $::env(PATHS_REPORT) w]
puts $report "path classes of $::env(PATHS_STAGE) at ss, $source"

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc point_name {path which} {
  set pin [get_property $path $which]
  if {[get_property -quiet $pin full_name] ne ""} {
    return [get_full_name $pin]
  }
  return [get_name $pin]
}

proc write_class {report label paths} {
  if {[llength $paths] == 0} {
    puts $report [format "%-44s %9s  no path" $label ""]
    puts "FAIL path-classes: $label has no path"
    return
  }
  set path [lindex $paths 0]
  puts $report [format "%-44s %9.3f  %s -> %s" $label [get_property $path slack] \
    [point_name $path startpoint] [point_name $path endpoint]]
}

# REGISTER TO REGISTER BY UNIT
# The unit is the endpoint's top-level instance.
set units {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit] && $unit ni $units} {
    lappend units $unit
  }
}
puts $report "\nregister to register, launched on clk_dec, worst path ending in each unit"
foreach unit [lsort $units] {
  set ends [get_pins -quiet -hierarchical "$unit.*/D"]
  if {[llength $ends] == 0} {
    continue
  }
  write_class $report $unit [find_timing_paths -from [all_registers -clock clk_dec -clock_pins] -to $ends \
    -path_delay max -group_path_count 1]
}

# STATE-METRIC RECURSIONS
puts $report "\nstate-metric recursions, one cycle each"
foreach {label from to} {
  "inner forward recursion"  u_inner_decoder.u_forward.metric*  u_inner_decoder.u_forward.metric*
  "inner backward recursion" u_inner_decoder.u_backward.metric* u_inner_decoder.u_backward.metric*
  "outer forward recursion"  u_outer_decoder.alpha\[*           u_outer_decoder.alpha\[*
  "outer backward recursion" u_outer_decoder.beta\[*            u_outer_decoder.beta\[*
} {
  set starts [get_pins -quiet -hierarchical "$from/CLK"]
  set ends [get_pins -quiet -hierarchical "$to/D"]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts "FAIL path-classes: $label matches no register"
    puts $report [format "%-44s %9s  no register" $label ""]
    continue
  }
  write_class $report $label [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
}

# RESET RECOVERY AND REMOVAL
puts $report "\nreset recovery and removal"
write_class $report "recovery, decoder reset synchronizer" \
  [find_timing_paths -from [get_pins -hierarchical u_dec_reset_sync.stage2*/CLK] -path_delay max -group_path_count 1]
write_class $report "recovery, dec_rst_n port" \
  [find_timing_paths -from [get_ports dec_rst_n] -path_delay max -group_path_count 1]
write_class $report "recovery, HRESETn port" \
  [find_timing_paths -from [get_ports HRESETn] -to [all_registers -async_pins] -path_delay max -group_path_count 1]
write_class $report "removal, HRESETn port" \
  [find_timing_paths -from [get_ports HRESETn] -to [all_registers -async_pins] -path_delay min -group_path_count 1]

# SRAM READS
# Read data leaves each macro after its clock's falling edge, half a period before the
# read-data registers take it.
puts $report "\nSRAM read data to the read-data registers"
set macros [get_cells -hierarchical *u_macro]
write_class $report "SRAM read data, worst of ten macros" \
  [find_timing_paths -through [get_pins -of_objects $macros -filter "direction == output"] \
    -path_delay max -group_path_count 1]
write_class $report "SRAM inputs, worst of ten macros" \
  [find_timing_paths -to [get_pins -of_objects $macros -filter "direction == input"] \
    -path_delay max -group_path_count 1]

# CLOCK GATE ENABLES
puts $report "\nclock gate enables"
set gate_cells [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"]
write_class $report "unit and table gates" \
  [find_timing_paths -to [get_pins -of_objects [get_cells $gate_cells -filter "full_name !~ *ram*"] -filter "direction == input && name == GATE"] \
    -path_delay max -group_path_count 1]
write_class $report "SRAM port gates" \
  [find_timing_paths -to [get_pins -of_objects [get_cells $gate_cells -filter "full_name =~ *ram*"] -filter "direction == input && name == GATE"] \
    -path_delay max -group_path_count 1]
write_class $report "loader gate, from s_valid" \
  [find_timing_paths -from [get_ports s_valid] -to [get_pins -hierarchical u_loader_gate.u_cell/GATE] \
    -path_delay max -group_path_count 1]

# PORT GROUPS
# The constraints count each budget from the mean register clock arrival.
puts $report "\nport groups against their budgets"
foreach {label ports direction} {
  "s_valid, s_data, s_last inputs (5.1 ns)"   {s_valid s_data[*] s_last} in
  "s_ready output (5.1 ns)"                   {s_ready} out
  "m_ready input (5.8 ns)"                    {m_ready} in
  "m_valid, m_data, m_last, m_error (5.8 ns)" {m_valid m_data[*] m_last m_error} out
  "AHB inputs (11.0 ns)"                      {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY} in
  "AHB outputs and irq (11.0 ns)"             {HRDATA[*] HREADYOUT HRESP irq} out
  "scan inputs in func (5.1 ns)"              {scan_in[*]} in
  "scan outputs in func (5.8 ns)"             {scan_out[*]} out
} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 1]
  }
  write_class $report $label $paths
}

# ENDPOINTS NEAR THE WORST
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
set worst_slack [get_property [lindex $worst 0] slack]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$worst_slack + $near}]]
puts $report [format "\nworst setup slack %.3f ns, %d endpoints within %.2f ns of it" $worst_slack [llength $paths] $near]
set counts [dict create]
foreach path $paths {
  set end [point_name $path endpoint]
  regexp {^(u_[A-Za-z0-9_]+)[.]} $end -> end
  dict incr counts $end
}
dict for {unit count} $counts {
  puts $report [format "  %-42s %6d" $unit $count]
}
close $report
puts "path-classes: $::env(PATHS_STAGE), report $::env(PATHS_REPORT)"
