set action $::env(SDC_ACTION)
set source $::env(SDC_SOURCE)
set netlist $::env(SDC_NETLIST)
set corners $::env(SDC_CORNERS)

proc stop {message} {
  puts "FAIL standalone-sdc: $message"
  exit 1
}

foreach file [concat $source $netlist] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# DESIGN
# One scene a corner: its cells' Liberty, the SRAMs' typical view and its extraction
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(SDC_LIB_$corner)
  foreach view $::env(MACRO_LIB_FILES) {
    read_liberty -corner $corner $view
  }
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

# CONSTRAINTS
# Read as sign-off reads them, behind the built tree
set ::clock_tree_built 1
read_sdc $source

switch $action {
  write {
    # Each reference to the mean clock arrival becomes the register that the helper
    # picks on this database, nearest the mean at every corner loaded, and the helper's
    # source line goes, so that the file reads in any SDC reader.
    set channel [open $source r]
    set text [read $channel]
    close $channel
    set clocks [lsort -unique [lmap {whole clock} [regexp -all -inline {\[at_mean_arrival\s+([^\]\s]+)\s*\]} $text] {set clock}]]
    if {![llength $clocks]} {
      stop "$source takes no port budget from the mean clock arrival"
    }
    foreach clock $clocks {
      set words [at_mean_arrival $clock]
      if {[lsearch -exact $words -reference_pin] < 0} {
        stop "no reference pin for $clock: the clock is not propagated through a built tree"
      }
      set pin [get_full_name [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]]
      if {[string match {*[{}]*} $pin]} {
        stop "the reference pin of $clock, $pin, cannot be written in braces"
      }
      set resolved "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      set text [regsub -all "\\\[at_mean_arrival\\s+$clock\\s*\\\]" $text [string map {\\ \\\\ & \\&} $resolved]]
      puts "standalone-sdc: $clock from $pin"
    }
    # The helper propagates every clock once the tree is built, so the file does it in
    # the helper's place.
    set helper {^\s*source\s+\S*/sdc\.tcl\s*$}
    set text [regsub -all -line $helper $text [join [list \
      "# Behind the built tree: propagated clocks, and as each port budget's reference the" \
      "# register nearest the mean clock arrival of [file tail $netlist] at its [join $corners { and }] corners" \
      "set_propagated_clock \[all_clocks\]"] "\n"]]
    set left [regexp -all -inline -line {^\s*source\s.*$|^.*(?:at_mean_arrival|mean_clock_arrival).*$} $text]
    if {[llength $left]} {
      stop "still sourcing or measuring after the rewrite: [lindex $left 0]"
    }
    set channel [open $::env(SDC_OUTPUT) w]
    puts $channel "# $source with its port budgets' reference resolved on [file tail $netlist], written by scripts/standalone_sdc.tcl"
    puts -nonewline $channel $text
    close $channel
    puts "standalone-sdc: wrote $::env(SDC_OUTPUT)"
  }
  slacks {
    # Worst setup and hold slack at each port and corner, one line each. The SPEF is
    # read again, since a load set after it is timed wrongly until then.
    foreach corner $corners {
      read_spef -corner $corner $::env(SDC_SPEF_$corner)
    }
    foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
      set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
      foreach corner $corners {
        set line "port $port $corner"
        foreach delay {max min} {
          set ends [find_timing_paths -corner $corner -path_delay $delay $direction [get_ports $port] -group_path_count 1 -sort_by_slack]
          if {[llength $ends]} {
            append line [format " %s %.4f" $delay [get_property [lindex $ends 0] slack]]
          } else {
            append line " $delay none"
          }
        }
        puts $line
      }
    }
  }
  default {
    stop "SDC_ACTION is write or slacks"
  }
}
