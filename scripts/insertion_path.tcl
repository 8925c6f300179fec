source [file join [file dirname [info script]] timing_session.tcl]

# CLOCK SINKS
# Found down the tree from the clock's port, as the clock-tree check finds them: the
# pins that clock a register, a latch or a macro, with the inverters above each and
# whether a clock gate stands above it.
set sinks {}
set queue [list [list [get_nets -of_objects [get_ports $clock_port]] 0 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted gated
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set name [get_property $pin name]
    set outputs {}
    foreach {from to} [arc_pins $master combinational] {
      if {$from eq $name} {
        lappend outputs $to
      }
    }
    if {[llength $outputs]} {
      set flips [[lib_cell_of $master] is_inverter]
      set below [expr {$gated || [is_clock_gate $master]}]
      foreach output [lsort -unique $outputs] {
        set output_net [get_nets -quiet -of_objects [sta::find_pin "[get_full_name $inst]/$output"]]
        if {$output_net ne ""} {
          lappend queue [list $output_net [expr {$inverted + $flips}] $below]
        }
      }
    } elseif {$name in [arc_pins $master {"Reg Clk to Q" "Latch En to Q"}]} {
      set odb_inst [$block findInst [get_full_name $inst]]
      if {$odb_inst eq "NULL"} {
        stop "the database has no instance [get_full_name $inst]"
      }
      set macro [[$odb_inst getMaster] isBlock]
      set pin_name [get_full_name $pin]
      lappend sinks [list [edge_arrival $pin_name $inverted max] $pin_name $inverted $macro $gated]
    }
  }
}
if {![llength $sinks]} {
  stop "no register or macro is clocked by $clock_name"
}
set sinks [lsort -real -decreasing -index 0 $sinks]
set macro_sinks [llength [lsearch -all -exact -index 3 $sinks 1]]
note [format "%d %s clock pins: %d of registers, %d of macros" [llength $sinks] $clock_name \
  [expr {[llength $sinks] - $macro_sinks}] $macro_sinks]

# Paths broken down: the latest sink of all, the latest SRAM clock pin, and the latest
# register below a clock gate
set chosen [list "latest sink" [lindex $sinks 0]]
foreach {title macro gated} {"latest SRAM clock pin" 1 any "latest register below a clock gate" 0 1} {
  foreach sink $sinks {
    if {[lindex $sink 3] == $macro && ($gated eq "any" || [lindex $sink 4] == $gated)} {
      lappend chosen $title $sink
      break
    }
  }
}

# THE TIMER'S OWN PATH
# The clock path of a path that the latest register launches to another register, as
# the timer reports it (a path to a scan output takes the clock as ideal). The port's arrival there holds the delay of the constraints' driving cell, which
# the port's pin property leaves to the port wire.
set register_sink ""
foreach sink $sinks {
  if {![lindex $sink 3] && [lindex $sink 2] % 2 == 0} {
    set register_sink $sink
    break
  }
}
if {$register_sink eq ""} {
  stop "no register takes the clock's rising edge"
}
set register [file dirname [lindex $register_sink 1]]
with_output_to_variable json {
  report_checks -path_delay max -from [sta::find_pin [lindex $register_sink 1]] -to [all_registers -data_pins] \
    -group_path_count 1 -format json -digits 6
}
set from [string first {"source_clock_path": [} $json]
set to [string first "\n  \]," $json $from]
if {$from < 0 || $to < 0} {
  stop "the timer gives no clock path for a path from $register"
}
set timer_arrivals [dict create]
foreach point [split [string range $json $from $to] "\{"] {
  if {[regexp {"pin": "([^"]*)"} $point -> pin] && [regexp {"arrival": ([-0-9.e+]+)} $point -> arrival]} {
    dict set timer_arrivals [string map {\\ ""} $pin] [expr {$arrival * 1e9}]
  }
}
if {![dict exists $timer_arrivals $clock_port]} {
  stop "the timer's clock path from $register does not start at $clock_port"
}
set port_driver [dict get $timer_arrivals $clock_port]

# STAGES
# pin to root: the port's driver, the port wire and the trunk's first inverter at the
# pin. trunk: the trunk wire and the inverter at its end, which drives the tree.
# branch: the tree's buffers and inverters. gate and feed buffer: a clock gate, and the
# buffer that feeds it alone. leaf: the last cell and its wire to the sink.
proc feeds_gate_alone {pin_name} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $pin_name]] -filter "direction == input"]
  return [expr {[llength $loads] == 1 && [is_clock_gate [get_property [[lindex $loads 0] instance] ref_name]]}]
}

proc breakdown {title sink} {
  lassign $sink arrival sink_pin
  set path [clock_path $sink_pin]
  set cells [expr {([llength $path] - 2) / 2}]
  set rows {}

  # port
  lassign [lindex $path 0] port inverted
  set port_arrival [expr {[edge_arrival $port $inverted max] + $::port_driver}]
  lappend rows [list "pin to root" "$port (driving cell of the constraints)" "" "" "" $port_arrival $port_arrival]
  set previous $port_arrival
  set stage "pin to root"

  for {set index 1} {$index < [llength $path]} {incr index 2} {
    lassign [lindex $path [expr {$index - 1}]] driver
    lassign [lindex $path $index] load inverted
    set load_arrival [edge_arrival $load $inverted max]
    set net [get_full_name [get_nets -of_objects [sta::find_pin $load]]]
    lassign [routed_length $net $driver $load] length total
    lappend rows [list $stage "wire $net" "" $length $total [expr {$load_arrival - $previous}] $load_arrival]
    set previous $load_arrival
    if {$index == [llength $path] - 1} {
      break
    }

    set cell [expr {($index + 1) / 2}]
    lassign [lindex $path [expr {$index + 1}]] output inverted
    set output_arrival [edge_arrival $output $inverted max]
    set inst [[sta::find_pin $output] instance]
    set master [get_property $inst ref_name]
    if {$cell == 1} {
      set cell_stage "pin to root"
      set stage trunk
    } elseif {$cell == 2} {
      set cell_stage trunk
      set stage branch
    } elseif {[is_clock_gate $master] || ([[lib_cell_of $master] is_buffer] && [feeds_gate_alone $output])} {
      set cell_stage "gate and feed buffer"
      set stage [expr {[is_clock_gate $master] ? "branch" : "gate and feed buffer"}]
    } else {
      set cell_stage branch
      set stage branch
    }
    if {$cell == $cells} {
      set stage leaf
      if {![is_clock_gate $master]} {
        set cell_stage leaf
      }
    }
    lappend rows [list $cell_stage "cell [get_full_name $inst]" $master "" "" \
      [expr {$output_arrival - $previous}] $output_arrival]
    set previous $output_arrival
  }

  note ""
  note [format "%s: %s, late arrival %.3f ns, %d cells, %d inverters" $title $sink_pin $arrival $cells [lindex $path end 1]]
  set format "%-20s %-58s %-28s %9s %9s %8s %8s"
  note [format $format stage element master "wire um" "net um" "delay" "arrival"]
  set sum 0.0
  set stages [dict create]
  foreach row $rows {
    lassign $row stage element master length total delay at
    set sum [expr {$sum + $delay}]
    dict set stages $stage [expr {[dict exists $stages $stage] ? [dict get $stages $stage] + $delay : $delay}]
    if {$length ne ""} {
      set length [format %.1f $length]
      set total [format %.1f $total]
    }
    note [format $format $stage [string map {\\ ""} $element] $master $length $total [format %.4f $delay] [format %.4f $at]]
  }
  note "by stage:"
  foreach stage {"pin to root" trunk branch "gate and feed buffer" leaf} {
    set cells_in [llength [lsearch -all -index 0 [lsearch -all -inline -glob -index 1 $rows "cell *"] $stage]]
    set wire_in 0.0
    foreach row $rows {
      if {[lindex $row 0] eq $stage && [lindex $row 3] ne ""} {
        set wire_in [expr {$wire_in + [lindex $row 3]}]
      }
    }
    set delay [expr {[dict exists $stages $stage] ? [dict get $stages $stage] : 0.0}]
    note [format "  %-22s %2d cells %9.1f um of wire %8.4f ns" $stage $cells_in $wire_in $delay]
  }
  note [format "  %-22s %2d cells %9s %8.4f ns, against %.4f ns at the sink" sum $cells "" $sum $arrival]
  if {abs($sum - $arrival) > 0.0005} {
    stop [format "%s: the stages add up to %.4f ns, the sink's arrival is %.4f ns" $title $sum $arrival]
  }

  # Every pin of the path against the timer's report, where the timer has reported it
  if {[string map {\\ ""} $sink_pin] eq [string map {\\ ""} "$::register/[file tail $sink_pin]"]} {
    set compared 0
    foreach entry $path {
      lassign $entry name inverted
      set key [string map {\\ ""} $name]
      if {![dict exists $::timer_arrivals $key]} {
        stop "$title: the timer's clock path has no pin $key"
      }
      set own [expr {$name eq $::clock_port ? $::port_driver : [edge_arrival $name $inverted max]}]
      if {abs($own - [dict get $::timer_arrivals $key]) > 0.001} {
        stop [format "%s: %s arrives at %.4f ns, the timer's path gives %.4f ns" $title $key $own [dict get $::timer_arrivals $key]]
      }
      incr compared
    }
    note "  $compared pins of the path agree within 1 ps (the report's precision) with the timer's"
    note "  clock path of a path from $::register"
  }
  return $sum
}

set latest [breakdown {*}[lrange $chosen 0 1]]
foreach {title sink} [lrange $chosen 2 end] {
  breakdown $title $sink
}
close $report
puts [format "insertion-path: %s at %s, latest %s arrival %.4f ns at %s, stages add up to %.4f ns" \
  [file tail $layout] $corner $clock_name [lindex $sinks 0 0] [string map {\\ ""} [lindex $sinks 0 1]] $latest]
