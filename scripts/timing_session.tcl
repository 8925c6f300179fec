set layout $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
set clock_name $::env(CLOCK_TREE_CLOCK)
set report_file $::env(TIMING_REPORT)
set label $::env(TIMING_LABEL)

proc stop {detail} {
  puts "FAIL $::label: $::corner, $detail"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# VIEWS
# The SRAMs have a typical view only, which stands in at every corner.
foreach file [concat $::env(CHECK_LIBS) $::env(MACRO_LIB_FILES)] {
  need $file
  read_liberty $file
}

# DATABASE AND PARASITICS
# An extraction of another database leaves nets without parasitics, so a warning or
# a message that names an object not found stops the session.
proc guarded {step script} {
  if {[catch {with_output_to_variable messages {uplevel 1 $script}} error]} {
    stop "$step failed: $error"
  }
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|has no|WARNING|ERROR).*$} $messages]
  if {[llength $unmatched]} {
    stop "$step: [llength $unmatched] messages, such as [lindex $unmatched 0]"
  }
}

need $layout
read_db $layout
need $::env(CHECK_SDC)
guarded read_sdc {read_sdc $::env(CHECK_SDC)}
set_propagated_clock [all_clocks]
need $::env(CHECK_SPEF)
guarded read_spef {read_spef $::env(CHECK_SPEF)}

set block [ord::get_db_block]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  stop "the constraints define no clock $clock_name"
}
set clock_port [get_full_name [get_property $clock sources]]
set report [open $report_file w]
proc note {line} {
  puts $::report $line
  puts $line
}
note "$label: [file tail $layout] at $corner, clock $clock_name, parasitics from $::env(CHECK_SPEF), SRAMs by their typical view"

# CELL PINS
# From the Liberty arcs: the inputs that pass the clock to an output, and the pin
# that clocks a register.
proc lib_cell_of {master_name} {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell eq ""} {
    stop "no Liberty view of $master_name"
  }
  return $cell
}

proc arc_pins {master_name roles} {
  set pins {}
  foreach arcs [[lib_cell_of $master_name] timing_arc_sets] {
    if {$roles eq "any" || [$arcs role] in $roles} {
      lappend pins [[$arcs from] name] [[$arcs to] name]
    }
  }
  return $pins
}

proc register_clock_pin {inst_name master_name} {
  foreach {from to} [arc_pins $master_name {"Reg Clk to Q"}] {
    return [sta::find_pin "$inst_name/$from"]
  }
  return ""
}

proc is_clock_gate {master_name} {
  set cell [lib_cell_of $master_name]
  return [expr {![$cell is_buffer] && ![$cell is_inverter] && [llength [arc_pins $master_name combinational]]}]
}

# CLOCK PATH
# From a sink's clock pin back to the clock port, returned from the port down as a list
# of {pin inverted}, each pin named as the timer names it, where inverted counts the
# inverters above the pin. The tree has one driver a net, so the path is unique.
proc clock_path {sink} {
  set pin [sta::find_pin $sink]
  if {$pin eq "" || $pin eq "NULL"} {
    stop "the timer has no pin $sink"
  }
  set chain {}
  while {1} {
    lappend chain [list [get_full_name $pin] 0]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      stop "[get_full_name $pin] is on no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $ports] != 1 || [get_full_name $ports] ne $::clock_port} {
        stop "the clock path of $sink reaches [get_full_name $net] with no driver and no clock port"
      }
      lappend chain [list $::clock_port 0]
      break
    }
    if {[llength $drivers] != 1} {
      stop "net [get_full_name $net] on the clock path of $sink has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    lappend chain [list [get_full_name $driver] [[lib_cell_of $master] is_inverter]]
    set pin ""
    foreach {from to} [arc_pins $master combinational] {
      if {$to eq [get_property $driver name]} {
        set pin [sta::find_pin "[get_full_name $inst]/$from"]
      }
    }
    if {$pin eq ""} {
      stop "the clock path of $sink meets [get_full_name $driver], which passes no clock"
    }
  }
  set path {}
  set inverted 0
  foreach entry [lreverse $chain] {
    lassign $entry name flips
    incr inverted $flips
    lappend path [list $name $inverted]
  }
  return $path
}

# Arrival at a pin of the port's rising edge, which is a falling edge below an odd
# number of inverters
proc edge_arrival {name inverted min_max} {
  if {$name eq $::clock_port} {
    set object [get_ports $name]
  } else {
    set object [sta::find_pin $name]
  }
  set value [get_property $object arrival_${min_max}_[expr {$inverted % 2 ? "fall" : "rise"}]]
  if {![string is double -strict $value]} {
    stop "no clock arrival at $name"
  }
  return $value
}

# ROUTED WIRE
# A net's wire as a graph of points keyed by x, y and layer: each segment joins its
# two ends, each via its two layers, and a point that lies inside a segment of its
# layer splits it. Lengths are in database units.
proc wire_graph {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "the database has no net $net_name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    stop "net $net_name has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set current ""
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        # path, junction, short, virtual wire
        set current ""
        set layer [[$decoder getLayer] getName]
      }
      4 - 5 {
        # point
        lassign [$decoder getPoint] x y
        if {$current ne ""} {
          lappend segments [list $layer {*}$current $x $y]
        }
        set current [list $x $y]
      }
      6 - 7 {
        # via
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign [$decoder getPoint] x y
        lappend vias [list $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set layer [[$decoder getLayer] getName]
        set current [list $x $y]
      }
    }
  }
  set total 0
  set points [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    incr total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend points $bottom [list $x $y]
    dict lappend points $top [list $x $y]
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set inside [list [list $x1 $y1 0]]
    foreach point [lsort -unique [dict get $points $layer]] {
      lassign $point x y
      if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
          || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend inside [list $x $y [expr {abs($x - $x1) + abs($y - $y1)}]]
      }
    }
    lappend inside [list $x2 $y2 [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    set inside [lsort -integer -index 2 $inside]
    for {set i 1} {$i < [llength $inside]} {incr i} {
      lassign [lindex $inside [expr {$i - 1}]] xa ya da
      lassign [lindex $inside $i] xb yb db
      dict lappend edges "$xa $ya $layer" [list "$xb $yb $layer" [expr {$db - $da}]]
      dict lappend edges "$xb $yb $layer" [list "$xa $ya $layer" [expr {$db - $da}]]
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend edges "$x $y $bottom" [list "$x $y $top" 0]
    dict lappend edges "$x $y $top" [list "$x $y $bottom" 0]
  }
  # The database's length also counts the wire's end extensions.
  if {abs($total - [$wire getLength]) > 1000 + [$wire getLength] / 1000} {
    stop "net $net_name: segments add up to $total, the database gives [$wire getLength]"
  }
  return [list [$wire getLength] $edges]
}

# The graph's points within a pin's shapes, lowest layer first
proc pin_points {edges name} {
  set block [ord::get_db_block]
  if {$name eq $::clock_port} {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set pin [sta::find_pin $name]
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      stop "the database has no instance [get_full_name [$pin instance]]"
    }
    set box [[$inst findITerm [get_property $pin name]] getBBox]
  }
  set found {}
  foreach node [dict keys $edges] {
    lassign $node x y layer
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend found [list [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] $node]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Length of the routed wire from a driver pin to a load pin, in um
proc routed_length {net_name driver load} {
  lassign [wire_graph $net_name] total edges
  set starts [pin_points $edges $driver]
  set ends [pin_points $edges $load]
  if {![llength $starts] || ![llength $ends]} {
    stop "net $net_name: no routed point on [expr {[llength $starts] ? $load : $driver}]"
  }
  set distance [dict create]
  foreach node $starts {
    dict set distance $node 0
  }
  set open $starts
  set done [dict create]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] - [dict get $distance $b]}
    }} $distance] $open]
    set open [lassign $open node]
    if {[dict exists $done $node]} {
      continue
    }
    dict set done $node 1
    if {$node in $ends} {
      return [list [expr {[dict get $distance $node] / 1000.0}] [expr {$total / 1000.0}]]
    }
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        lappend open $next
      }
    }
  }
  stop "net $net_name: the wire does not join $driver to $load"
}
