source [file join [file dirname [info script]] timing_session.tcl]

# MODEL DELAY
# The macro's simulation model drives dout unknown a fixed delay after each rising
# edge of the port's clock. No Liberty view has that change, so the model's figure
# stands in, at every corner.
set model_delays [dict create]
set units {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6}
foreach file $::env(SRAM_MODEL_FILES) {
  need $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {module\s+(\w+)} $text -> module]} {
    stop "$file: no module"
  }
  if {![regexp {`timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s*/} $text -> count unit]} {
    stop "$file: no time unit"
  }
  foreach {statement delay port} [regexp -all -inline {#\s*\(?\s*(\w+(?:\.\d+)?)\s*\)?\s*dout([01])\s*=\s*\d*'bx} $text] {
    if {![string is double -strict $delay] && ![regexp "parameter\\s+$delay\\s*=\\s*(\[0-9.\]+)" $text -> delay]} {
      stop "$file: the delay $delay of dout$port is no number"
    }
    if {![regexp "posedge\\s+clk$port" $text]} {
      stop "$file: dout$port goes unknown outside a rising edge of clk$port"
    }
    dict set model_delays $module $port [expr {$delay * $count * [dict get $units $unit]}]
  }
}
dict for {module ports} $model_delays {
  dict for {port delay} $ports {
    note [format "model %s: dout%s unknown %.3f ns after the rising edge of clk%s" $module $port $delay $port]
  }
}

# READ-DATA REGISTERS
# For each macro port, the registers that its dout pins reach. Each is taken at the
# rising edge that makes the macro drive dout unknown, so the change must come after
# that edge's hold window at the register.
proc common_credit {macro_path register_path} {
  set common ""
  foreach first $macro_path second $register_path {
    if {[lindex $first 0] ne [lindex $second 0]} {
      break
    }
    set common $first
  }
  lassign $common name inverted
  return [expr {[edge_arrival $name $inverted max] - [edge_arrival $name $inverted min]}]
}

proc nanoseconds {value} {
  expr {$value * 1e9}
}

set rows {}
set details {}
set idle {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {![llength $macros]} {
  stop "no macro in the database"
}
foreach name $macros {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $model_delays $master]} {
    stop "no simulation model of $master"
  }
  foreach port {0 1} {
    set clock_pin "$name/clk$port"
    if {[[$inst findITerm clk$port] getNet] eq "NULL"} {
      lappend idle "$clock_pin not connected"
      continue
    }
    if {![dict exists $model_delays $master $port]} {
      stop "the model of $master gives no unknown dout$port"
    }
    set model_delay [dict get $model_delays $master $port]
    set macro_path [clock_path $clock_pin]
    set macro_inverted [lindex $macro_path end 1]
    if {$macro_inverted % 2} {
      stop "$clock_pin takes the clock inverted"
    }
    set macro_arrival [edge_arrival $clock_pin 0 min]

    set captures [dict create]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp "^dout$port\\\[\[0-9\]+\\\]$" $pin_name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set dout [sta::find_pin "$name/$pin_name"]
      foreach end [get_fanout -from $dout -endpoints_only] {
        if {[get_property $end direction] ne "input"} {
          stop "$name/$pin_name reaches [get_full_name $end], which is no register input"
        }
        set register [$end instance]
        set register_master [get_property $register ref_name]
        set register_clock [register_clock_pin [get_full_name $register] $register_master]
        # antenna diode inputs
        if {$register_clock eq "" && [get_property $end name] ni [arc_pins $register_master any]} {
          continue
        }
        if {$register_clock eq ""} {
          stop "$name/$pin_name reaches [get_full_name $end], which is no register input"
        }
        dict lappend captures [get_full_name $end] [list $dout [get_full_name $register_clock]]
      }
    }
    if {![dict size $captures]} {
      lappend idle "$clock_pin clocked, no read-data registers on dout$port"
      continue
    }

    set worst {}
    dict for {data sources} $captures {
      foreach source $sources {
        lassign $source dout register_clock
        set register_path [clock_path $register_clock]
        if {[lindex $register_path end 1] % 2} {
          stop "$register_clock takes the clock inverted"
        }
        set capture_arrival [edge_arrival $register_clock 0 max]
        set credit [common_credit $macro_path $register_path]
        foreach edge {rise fall} {
          set ends [find_timing_paths -path_delay min -through $dout -${edge}_to [sta::find_pin $data] \
            -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] != 1} {
            stop "no timed path from [get_full_name $dout] to $data on a $edge"
          }
          set end [lindex $ends 0]
          set start_time ""
          foreach point [$end points] {
            if {[get_full_name [$point pin]] eq [get_full_name $dout]} {
              set start_time [$point arrival]
            }
          }
          if {$start_time eq ""} {
            stop "the path to $data does not pass [get_full_name $dout]"
          }
          set delay [nanoseconds [expr {[$end data_arrival_time] - $start_time}]]
          set hold [nanoseconds [$end margin]]
          set margin [expr {$macro_arrival + $model_delay + $delay - ($capture_arrival + $hold)}]
          set row [list $margin $name clk$port $macro_arrival $model_delay $delay $capture_arrival $hold \
            [string map {\\ ""} [file dirname $data]] $edge [get_full_name $dout] $credit]
          lappend details $row
          if {![llength $worst] || $margin < [lindex $worst 0]} {
            set worst $row
          }
        }
      }
    }
    lappend rows [linsert $worst end [dict size $captures]]
  }
}

# REPORT
set format "%-20s %-5s %9s %7s %9s %9s %7s %8s %8s  %s"
note ""
note [format $format macro port "clock min" model "dout to D" "capture" hold margin credit "worst register (data edge, registers)"]
foreach row $rows {
  lassign $row margin name port macro_arrival model_delay delay capture_arrival hold register edge dout credit count
  note [format "%-20s %-5s %9.3f %7.3f %9.3f %9.3f %7.3f %+8.3f %8.3f  %s" $name $port $macro_arrival \
    $model_delay $delay $capture_arrival $hold $margin $credit "$register ($edge, $count)"]
}
foreach line $idle {
  note "no capture: $line"
}
note ""
note "The margin is the macro pin's early rising edge, plus the model's delay and the early"
note "dout-to-D delay, less the register's late rising edge and its hold time at this corner."
note "The credit is the late less the early arrival where the two clock paths part. The margin"
note "takes neither that credit nor the constraints' hold uncertainty. Times are in ns."
note ""
note "every register and data edge, worst first: margin, dout pin, clock min, dout to D, capture, hold, credit"
foreach row [lsort -real -index 0 $details] {
  lassign $row margin name port macro_arrival model_delay delay capture_arrival hold register edge dout credit
  puts $report [format "%+8.3f %-30s %9.3f %9.3f %9.3f %7.3f %8.3f  %-4s %s" $margin $dout \
    $macro_arrival $delay $capture_arrival $hold $credit $edge $register]
}

set below 0
foreach row $rows {
  if {[lindex $row 0] < 0} {
    incr below
  }
}
set worst [lindex [lsort -real -index 0 $rows] 0]
close $report
lassign $worst margin name port
puts [format "dout-hold: %s at %s, %d macro ports with read-data registers, %d below zero, %s" \
  [file tail $layout] $corner [llength $rows] $below \
  [format "worst margin %+.3f ns (%s %s, %s)" $margin $name $port [lindex $worst 8]]]
