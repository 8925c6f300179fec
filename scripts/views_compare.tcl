lassign $argv model_figures flat_figures label model_corner flat_corner tolerance model_file

proc verdict {ok detail} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::label: $detail"
}
proc stop {detail} {
  verdict 0 $detail
  exit 1
}

# PORT GROUPS
# Each group with the checks that both sides must time. The constraints make the hold of
# dec_rst_n a false path, and hold test_mode and scan_en constant in this mode.
set groups {
  {s_ inputs}     {s_valid s_data[*] s_last}                                         {setup hold}
  {s_ready}       {s_ready}                                                          {setup hold}
  {m_ready}       {m_ready}                                                          {setup hold}
  {m_ outputs}    {m_valid m_data[*] m_last m_error}                                 {setup hold}
  {AHB inputs}    {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY HRESETn} {setup hold}
  {AHB outputs}   {HRDATA[*] HREADYOUT HRESP}                                        {setup hold}
  {irq}           {irq}                                                              {setup hold}
  {dec_rst_n}     {dec_rst_n}                                                        {setup}
  {scan_in}       {scan_in[*]}                                                       {setup hold}
  {scan_out}      {scan_out[*]}                                                      {setup hold}
  {test controls} {test_mode scan_en}                                                {}
}
set checks {setup hold}

# FIGURES OF EACH SIDE
proc read_figures {file side corner} {
  if {![file readable $file]} {
    stop "no $side figures in $file, see the $side session's log"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set figures [dict create ports {} clocks {} arrivals {}]
  set count 0
  set ended 0
  foreach line $lines {
    if {$ended} {
      stop "$file goes on after its end line: $line"
    }
    if {[regexp {^views (\S+) (\S+)$} $line -> got_side got_corner]} {
      if {$got_side ne $side || $got_corner ne $corner} {
        stop "$file holds the $got_side side at $got_corner, not the $side side at $corner"
      }
    } elseif {[regexp {^clock (\S+) ([-0-9.eE+]+)$} $line -> name period]} {
      dict set figures clocks $name $period
    } elseif {[regexp {^arrival (\S+) ([-0-9.eE+]+)$} $line -> name arrival]} {
      dict set figures arrivals $name $arrival
    } elseif {[regexp {^port (\S+) (input|output) setup (\S+) hold (\S+)$} $line -> name direction setup hold]} {
      foreach value [list $setup $hold] {
        if {$value ne "-" && ![string is double -strict $value]} {
          stop "unparsed slack in $file: $line"
        }
      }
      dict set figures ports $name [dict create direction $direction setup $setup hold $hold]
    } elseif {[regexp {^end (\d+)$} $line -> expected]} {
      if {$expected != $count} {
        stop "$file ends after $count lines, its end line counts $expected"
      }
      set ended 1
      continue
    } else {
      stop "unparsed line in $file: $line"
    }
    incr count
  }
  if {!$ended} {
    stop "$file has no end line, so the $side session stopped early"
  }
  if {![dict size [dict get $figures ports]]} {
    stop "$file holds no port"
  }
  return $figures
}
set failed 0
set model [read_figures $model_figures model $model_corner]
set flat [read_figures $flat_figures flat $flat_corner]

set model_ports [dict get $model ports]
set flat_ports [dict get $flat ports]
if {[lsort [dict keys $model_ports]] ne [lsort [dict keys $flat_ports]]} {
  stop "the two sides have different ports"
}
if {[dict get $model clocks] ne [dict get $flat clocks]} {
  stop "the two sides have different clocks: [dict get $model clocks] against [dict get $flat clocks]"
}

# Each port in exactly one group, a bus bit by its bus
set members [dict create]
foreach {group patterns expected} $groups {
  dict set members $group {}
}
foreach port [lsort -dictionary [dict keys $flat_ports]] {
  set name [regsub {\[\d+\]$} $port {[*]}]
  set found {}
  foreach {group patterns expected} $groups {
    if {$name in $patterns} {
      lappend found $group
    }
  }
  if {[llength $found] != 1} {
    stop "port $port falls in [llength $found] groups ([join $found {, }]), so the group list needs updating"
  }
  dict lappend members [lindex $found 0] $port
}

# COMPARISON
# Difference is model slack less flat slack: above zero the model is optimistic.
proc worst {ports figures check} {
  set worst ""
  foreach port $ports {
    set value [dict get $figures $port $check]
    if {$value ne "-" && ($worst eq "" || $value < [lindex $worst 0])} {
      set worst [list $value $port]
    }
  }
  return $worst
}

proc signed {value} {
  string map {-0.000 +0.000} [format %+.3f $value]
}

set rows {}
set optimistic {}
set missing {}
set one_sided {}
set model_only {}
set untimed {}
set largest ""
foreach port [dict keys $flat_ports] {
  foreach check $checks {
    set model_value [dict get $model_ports $port $check]
    set flat_value [dict get $flat_ports $port $check]
    if {$model_value eq "-" && $flat_value ne "-"} {
      lappend missing "$port $check"
    } elseif {$model_value ne "-" && $flat_value eq "-"} {
      lappend model_only "$port $check"
    } elseif {$model_value ne "-"} {
      set difference [expr {$model_value - $flat_value}]
      if {$largest eq "" || $difference > [lindex $largest 0]} {
        set largest [list $difference "$port $check"]
      }
      if {$difference > $tolerance} {
        lappend optimistic [list $difference "$port $check"]
      }
    }
  }
  if {[dict get $flat_ports $port setup] eq "-" && [dict get $flat_ports $port hold] eq "-" \
      && [dict get $model_ports $port setup] eq "-" && [dict get $model_ports $port hold] eq "-"} {
    lappend untimed $port
  }
}

set group_optimistic {}
set compared 0
foreach {group patterns expected} $groups {
  set ports [dict get $members $group]
  set timed 0
  foreach port $ports {
    foreach check $checks {
      if {[dict get $flat_ports $port $check] ne "-" || [dict get $model_ports $port $check] ne "-"} {
        incr timed
        break
      }
    }
  }
  set row [list $group "$timed/[llength $ports]"]
  if {$timed} {
    incr compared
  }
  foreach check $checks {
    set model_worst [worst $ports $model_ports $check]
    set flat_worst [worst $ports $flat_ports $check]
    if {$model_worst eq "" && $flat_worst eq ""} {
      if {$check in $expected} {
        lappend one_sided "$group $check has no path on either side"
      }
      lappend row - - -
      continue
    }
    if {$model_worst eq "" || $flat_worst eq ""} {
      lappend one_sided "$group $check has paths on the [expr {$model_worst eq "" ? "flat" : "model"}] side only"
      lappend row [expr {$model_worst eq "" ? "-" : [format %.3f [lindex $model_worst 0]]}] \
        [expr {$flat_worst eq "" ? "-" : [format %.3f [lindex $flat_worst 0]]}] -
      continue
    }
    set difference [expr {[lindex $model_worst 0] - [lindex $flat_worst 0]}]
    if {$difference > $tolerance} {
      lappend group_optimistic "$group $check [signed $difference] ns"
    }
    lappend row [format %.3f [lindex $model_worst 0]] [format %.3f [lindex $flat_worst 0]] [signed $difference]
  }
  lappend rows $row
}

# TABLE
puts "$label: model [file tail $model_file] against the flat netlist at $flat_corner, worst slack in ns, difference model less flat"
set format "%-14s %6s  %8s %8s %7s  %8s %8s %7s"
puts [format $format group ports "setup" "" "" "hold" "" ""]
puts [format $format "" timed model flat diff model flat diff]
foreach row $rows {
  puts [format $format {*}$row]
}
set notes {}
dict for {clock period} [dict get $flat clocks] {
  set note [format "%s %.1f ns" $clock $period]
  if {[dict exists $flat arrivals $clock]} {
    append note [format ", mean register arrival %.3f ns" [dict get $flat arrivals $clock]]
  }
  lappend notes $note
}
puts "$label: clocks [join $notes {; }]"
puts "$label: port delays count from the clock edge at the port, the mean register arrival not added"
if {[llength $untimed]} {
  puts "$label: [llength $untimed] ports have no path on either side: [join $untimed { }]"
}
if {[llength $model_only]} {
  puts "$label: [llength $model_only] checks are in the model only: [join [lrange $model_only 0 9] {, }]"
}

# VERDICT
if {[llength $missing]} {
  verdict 0 "the model lacks [llength $missing] port checks that the flat netlist at $flat_corner times, such as [join [lrange $missing 0 4] {, }]"
}
foreach item $one_sided {
  verdict 0 $item
}
if {[llength $optimistic] || [llength $group_optimistic]} {
  set detail "model optimistic against the flat netlist at $flat_corner by more than $tolerance ns"
  if {[llength $group_optimistic]} {
    append detail " in groups [join $group_optimistic {, }]"
  }
  if {[llength $optimistic]} {
    set ranked [lsort -real -decreasing -index 0 $optimistic]
    set examples [lmap item [lrange $ranked 0 2] {format "%s %s ns" [lindex $item 1] [signed [lindex $item 0]]}]
    append detail "; [llength $optimistic] port checks, worst [join $examples {, }]"
  } else {
    append detail "; every port check timed on both sides is within it, so the groups' worst ports are ones the model lacks"
  }
  verdict 0 $detail
}
if {$largest eq ""} {
  verdict 0 "no port check is timed on both sides"
}
if {!$failed} {
  verdict 1 [format "model within %s ns of the flat netlist at %s or below it, %d groups and %d timed ports, largest difference %s ns (%s)" \
    $tolerance $flat_corner $compared [expr {[dict size $flat_ports] - [llength $untimed]}] \
    [signed [lindex $largest 0]] [lindex $largest 1]]
}
exit [expr {$failed > 0}]
