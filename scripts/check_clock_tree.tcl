set layout $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
set clock_name $::env(CLOCK_TREE_CLOCK)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)

set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}
proc stop {name detail} {
  verdict $name 0 $detail
  exit 1
}

# VIEWS
# The SRAMs have a typical view only, which stands in at every corner.
foreach file [concat $::env(CHECK_LIBS) $::env(MACRO_LIB_FILES)] {
  if {![file readable $file]} {
    stop clock-tree "cannot read $file"
  }
  read_liberty $file
}

# DATABASE
if {![file readable $layout]} {
  stop clock-tree "cannot read $layout"
}
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef $::env(CHECK_SPEF)
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop clock-tree "cannot read $spef"
  }
  read_spef $spef
  set parasitics "from $spef"
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the stage has no SPEF"
}
puts "clock-tree: [file tail $layout] at $corner, parasitics $parasitics, SRAMs by their typical view"

# CLOCK NETWORK
# Followed from the clock's port through every cell whose Liberty view passes the clock
# combinationally to an output (buffers, inverters, clock gates). Its sinks are the pins
# that clock a register or a macro. A sink with no buffer or inverter above it has no
# tree, since clock gates alone don't count.
set block [ord::get_db_block]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  stop clock-tree "the constraints define no clock $clock_name"
}
set root [$block findBTerm [get_full_name [get_property $clock sources]]]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  stop clock-tree "clock $clock_name has no port net"
}

proc pin_role {master pin} {
  global roles
  set key "[$master getName]/$pin"
  if {[dict exists $roles $key]} {
    return [dict get $roles $key]
  }
  set role other
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell ne ""} {
    foreach arcs [$cell timing_arc_sets] {
      if {[[$arcs from] name] ne $pin} {
        continue
      }
      switch -- [$arcs role] {
        combinational {
          set role [expr {[$cell is_inverter] ? "invert" : "pass"}]
          break
        }
        "Reg Clk to Q" - "Latch En to Q" {
          set role sink
        }
      }
    }
    if {$role eq "pass" && [$cell is_buffer]} {
      set role buffer
    }
  }
  dict set roles $key $role
  return $role
}
set roles [dict create]

set registers {}
set srams {}
set unbuffered 0
set others {}
set queue [list [list [$root getNet] 0 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted buffered
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set role [pin_role $master $pin]
    switch $role {
      sink {
        set sink [list "[$inst getName]/$pin" $inverted]
        if {[$master isBlock]} {
          lappend srams $sink
        } else {
          lappend registers $sink
        }
        if {!$buffered} {
          incr unbuffered
        }
      }
      buffer - invert - pass {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$role eq "invert" ? !$inverted : $inverted}] \
              [expr {$buffered || $role ne "pass"}]]
          }
        }
      }
      default {
        lappend others "[$inst getName]/$pin"
      }
    }
  }
}
set sinks [expr {[llength $registers] + [llength $srams]}]
if {[llength $registers] == 0} {
  stop clock-tree "no register is clocked by $clock_name"
}
if {[llength $others]} {
  puts "clock-tree: $clock_name also reaches [llength $others] pins that neither pass the clock on nor clock a register, such as [lindex $others 0]"
}
if {$unbuffered == $sinks} {
  verdict clock-tree 0 "no clock tree on $clock_name: all $sinks clock pins hang on the port or a clock gate with no buffer, so this database is from before clock tree synthesis"
} elseif {$unbuffered > 0} {
  verdict clock-tree 0 "$unbuffered of $sinks $clock_name clock pins have no clock buffer above them"
} else {
  verdict clock-tree 1 "$sinks $clock_name clock pins, each below a clock buffer"
}

# ARRIVALS
# Of the clock's rising edge at the port. Every pin takes its late arrival, so the
# constraints' derates scale the skew but don't widen it.
proc arrivals {sinks} {
  set values {}
  foreach sink $sinks {
    lassign $sink name inverted
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      stop clock-tree "the timer has no pin $name"
    }
    set value [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $value]} {
      stop clock-tree "no clock arrival at $name"
    }
    lappend values [list $value [string map {\\ ""} $name]]
  }
  return [lsort -real -index 0 $values]
}

set register_arrivals [arrivals $registers]
lassign [lindex $register_arrivals 0] earliest earliest_pin
lassign [lindex $register_arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock-tree: %s at %s, %d register clock pins from %.3f ns (%s) to %.3f ns (%s)" \
  $clock_name $corner [llength $registers] $earliest $earliest_pin $latest $latest_pin]

set insertion $latest
set sram_detail "no SRAM clock pins"
if {[llength $srams]} {
  set sram_arrivals [arrivals $srams]
  set sram_earliest [lindex $sram_arrivals 0 0]
  set sram_latest [lindex $sram_arrivals end 0]
  set sram_detail [format "SRAMs %d clock pins from %.3f to %.3f ns, %.3f ns apart, %+.3f to %+.3f ns from the registers' mean" \
    [llength $srams] $sram_earliest $sram_latest [expr {$sram_latest - $sram_earliest}] \
    [expr {$sram_earliest - ($earliest + $latest) / 2}] [expr {$sram_latest - ($earliest + $latest) / 2}]]
  puts "clock-tree: $clock_name at $corner, $sram_detail"
  set insertion [expr {max($insertion, $sram_latest)}]
}

# LIMITS
# Skew and insertion count the SRAMs' clock pins with the registers', since each SRAM
# pin is launched against registers and captured by them.
set skew_detail [format "%.3f ns between register clock pins" $skew]
if {[llength $srams]} {
  set all_earliest [expr {min($earliest, $sram_earliest)}]
  set all_latest [expr {max($latest, $sram_latest)}]
  set skew_detail [format "%.3f ns between register and SRAM clock pins (registers alone %.3f ns)" \
    [expr {$all_latest - $all_earliest}] $skew]
  set skew [expr {$all_latest - $all_earliest}]
}
verdict clock-skew [expr {$skew <= $skew_limit}] \
  [format "%s at %s, %s, limit %s ns" $clock_name $corner $skew_detail $skew_limit]
verdict clock-insertion [expr {$insertion <= $insertion_limit}] \
  [format "%s at %s, latest arrival %.3f ns (registers %.3f ns), limit %s ns" $clock_name $corner $insertion $latest $insertion_limit]

exit [expr {$failed > 0}]
