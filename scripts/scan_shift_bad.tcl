lassign $argv mode source output

set channel [open $source r]
set text [read $channel]
close $channel

# SCAN FLOPS
# Each statement of a scan flop, with the nets on its scan data, scan enable and Q pins
# as written, since an escaped name needs the space that ends it.
set flops {}
foreach {statement name pins} [regexp -all -inline {sky130_fd_sc_hd__sdf\w+\s+(\S+)\s+\(([^;]*)\);} $text] {
  set nets [dict create]
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set nets $pin $net
  }
  if {[dict exists $nets SCD] && [dict exists $nets SCE] && [dict exists $nets Q]} {
    lappend flops [list $name $statement $nets]
  }
}
if {[llength $flops] < 2} {
  puts "scan_shift_bad: no scan flops in $source"
  exit 1
}

# Replaces one pin's net inside one statement, and that statement once in the text
proc reconnect {statement pin net} {
  set replacement [string map {\\ \\\\ & \\&} ".$pin\($net\)"]
  set edited [regsub "\\.$pin\\(\[^()\]*\\)" $statement $replacement]
  set start [string first $statement $::text]
  if {$start < 0 || $edited eq $statement} {
    puts "scan_shift_bad: cannot edit pin $pin"
    exit 1
  }
  set ::text [string replace $::text $start [expr {$start + [string length $statement] - 1}] $edited]
  return $edited
}

set middle [expr {[llength $flops] / 2}]
switch $mode {
  cut {
    # One flop in the middle of the netlist loses its scan enable
    lassign [lindex $flops $middle] name statement nets
    reconnect $statement SCE ""
    puts "scan_shift_bad: $name has lost its scan enable ([dict get $nets SCE])"
  }
  swap {
    # A flop and the next one of its chain exchange their scan data nets, which takes
    # the first into a loop of its own
    set by_scan_data [dict create]
    foreach flop $flops {
      dict set by_scan_data [string trim [dict get [lindex $flop 2] SCD]] $flop
    }
    set pair ""
    foreach flop [concat [lrange $flops $middle end] [lrange $flops 0 $middle]] {
      set q [string trim [dict get [lindex $flop 2] Q]]
      if {[dict exists $by_scan_data $q]} {
        set pair [list $flop [dict get $by_scan_data $q]]
        break
      }
    }
    if {$pair eq ""} {
      puts "scan_shift_bad: no flop drives the scan data of another directly"
      exit 1
    }
    lassign $pair first second
    lassign $first first_name first_statement first_nets
    lassign $second second_name second_statement second_nets
    reconnect $first_statement SCD [dict get $second_nets SCD]
    reconnect $second_statement SCD [dict get $first_nets SCD]
    puts "scan_shift_bad: $first_name and $second_name have exchanged their scan data nets"
  }
  stuck {
    # The bypass's inputs of one role (reset or test) are tied to the values that hold
    # the bypass off, from the trace's table (synchronizer, role, instance, pin, value)
    lassign [lrange $argv 3 end] bypasses synchronizer role
    set channel [open $bypasses r]
    set rows {}
    foreach line [split [read $channel] "\n"] {
      if {[lindex $line 0] eq $synchronizer && [lindex $line 1] eq $role} {
        lappend rows $line
      }
    }
    close $channel
    if {![llength $rows]} {
      puts "scan_shift_bad: $bypasses has no $role input of $synchronizer's bypass"
      exit 1
    }
    foreach row $rows {
      lassign $row synchronizer role name pin value
      set quoted [regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]
      if {![regexp "(?:^|\\s)(?:\\\\$quoted |$quoted)\\s*\\((?:\[^;\]*)\\);" $::text statement]} {
        puts "scan_shift_bad: no instance $name in $source"
        exit 1
      }
      reconnect [string trimleft $statement] $pin "1'b$value"
      puts "scan_shift_bad: $synchronizer's bypass $name has its $role input $pin tied to $value"
    }
  }
  default {
    puts "scan_shift_bad: mode is cut, swap or stuck"
    exit 1
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
