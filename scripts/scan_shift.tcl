set netlist $::env(CHECK_NETLIST)
set chains_file $::env(CHECK_CHAINS)

proc fail {message} {
  puts "FAIL scan-trace: $message"
  exit 1
}

# NETLIST
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB_FILES)
foreach view $::env(MACRO_LIB_FILES) {
  read_liberty $view
}
if {[catch {read_verilog $netlist; link_design $::env(DESIGN_NAME)} message]} {
  fail "cannot read $netlist: $message"
}
set block [ord::get_db_block]

# CELL KINDS
# Scan flops are known by their scan data and enable pins, the rest by their Liberty view.
proc kind_of {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    set kind scan
  } elseif {$cell eq ""} {
    set kind other
  } elseif {[$cell is_buffer]} {
    set kind buffer
  } elseif {[$cell is_inverter]} {
    set kind inverter
  } else {
    set kind other
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "Latch D to Q"} {
        set kind latch
      }
    }
  }
  dict set kinds $name $kind
  return $kind
}
set kinds [dict create]

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# TRACE
# Each chain is followed backward from its scan output, through scan data pins, lockup
# latches and the buffers and inverters that repair put on the way, to a scan input.
set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  $bterm getName
}]]
if {[llength $outputs] != $::env(SCAN_CHAINS)} {
  fail "[llength $outputs] scan outputs, $::env(SCAN_CHAINS) chains planned"
}

set on_chain [dict create]
set starts [dict create]
set rows {}
set problems {}
foreach output $outputs {
  set net [[$block findBTerm $output] getNet]
  set flops 0
  set latches 0
  set buffers 0
  set inverted 0
  set start ""
  while {$start eq ""} {
    if {$net eq "NULL"} {
      lappend problems "$output: the chain is open after $flops flops"
      break
    }
    set input ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input [$bterm getName]
      }
    }
    if {$input ne ""} {
      if {![string match scan_in* $input]} {
        lappend problems "$output: the chain reaches port $input after $flops flops"
      } elseif {[dict exists $starts $input]} {
        lappend problems "$output: $input already starts the chain to [dict get $starts $input]"
      } else {
        set start $input
        dict set starts $input $output
      }
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      lappend problems "$output: net [$net getName] has no driver, after $flops flops"
      break
    }
    set inst [$driver getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend problems "$output: [$inst getName] is reached twice"
      break
    }
    dict set on_chain [$inst getName] $output
    set pin [[$driver getMTerm] getName]
    switch [kind_of [$inst getMaster]] {
      scan {
        incr flops
        if {$pin eq "Q_N"} {
          set inverted [expr {!$inverted}]
        }
        set net [input_net $inst SCD]
      }
      latch {
        incr latches
        set net [input_net $inst D]
      }
      buffer {
        incr buffers
        set net [input_net $inst A]
      }
      inverter {
        incr buffers
        set inverted [expr {!$inverted}]
        set net [input_net $inst A]
      }
      default {
        lappend problems "$output: the chain passes through [$inst getName] ([[$inst getMaster] getName]) after $flops flops"
        break
      }
    }
  }
  if {$start ne ""} {
    lappend rows [list $output $start $flops $latches $inverted]
    puts [format "  chain %-12s to %-13s %5d flops, lockup latches %d, buffers %d%s" \
      $start $output $flops $latches $buffers [expr {$inverted ? "  inverted" : ""}]]
  }
}

# COVERAGE
set total 0
set missed {}
foreach inst [$block getInsts] {
  if {[kind_of [$inst getMaster]] ne "scan"} {
    continue
  }
  incr total
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  }
}
if {[llength $missed]} {
  lappend problems "[llength $missed] of $total scan flops are on no chain, such as [join [lrange $missed 0 2] ", "]"
}

if {[llength $problems]} {
  fail "[join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
}

# CHAIN TABLE
# One line a chain, read by the shift testbench: scan output bit, scan input bit,
# flops, lockup latches, inversion.
set channel [open $chains_file w]
foreach row $rows {
  lassign $row output start flops latches inverted
  regexp {\[(\d+)\]} $output -> out_bit
  regexp {\[(\d+)\]} $start -> in_bit
  puts $channel "$out_bit $in_bit $flops $latches $inverted"
}
close $channel

# RESETS THROUGH THE TEST BYPASS
# Each synchronizer's bypass is the one cell behind its last stage, through buffers and
# inverters, that drives set or reset pins; its inputs are named by where they come
# from, and a test input is not required of it, so that the testbench and not the
# trace judges a bypass that test_mode does not reach. Every flop whose asynchronous
# set or reset pin lies on the bypass output's net, followed through buffers and
# inverters, is listed with its reset value, for the testbench to see it reset and
# released with test_mode high.
set test_port $::env(SCAN_TEST_PORT)
set reset_port $::env(SCAN_RESET_PORT)

proc is_repeater {inst} {
  expr {[kind_of [$inst getMaster]] in {buffer inverter}}
}

proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Where a net comes from through buffers and inverters: {port NAME PARITY},
# {pin ITERM PARITY} or {none {} PARITY}
proc source_of {net} {
  set parity 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $parity]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list pin $driver $parity]
    }
    if {[kind_of [$inst getMaster]] eq "inverter"} {
      set parity [expr {!$parity}]
    }
    set net [input_net $inst A]
  }
  return [list none {} $parity]
}

# The nets that a net reaches through buffers and inverters, and the repeaters on them
proc fanout_nets {net} {
  set nets [list $net]
  set repeaters 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets $repeaters]
}

# Asynchronous set and clear pins of a master, from its Liberty arcs: {PIN {OUTPUT
# VALUE INACTIVE}}, the output, its value in reset and the pin's level out of reset
proc set_clear_pins {master} {
  global set_clear
  set name [$master getName]
  if {![dict exists $set_clear $name]} {
    set pins [dict create]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && ![$master isBlock]} {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] ne "Reg Set/Clr"} {
          continue
        }
        set pin [[$arcs from] name]
        set output [[$arcs to] name]
        set arc [lindex [$arcs timing_arcs] 0]
        set value [expr {[$arc to_edge_name] eq "rise" ? 1 : 0}]
        set inactive [expr {[$arc from_edge_name] eq "fall" ? 1 : 0}]
        if {![dict exists $pins $pin] || $output eq "Q"} {
          dict set pins $pin [list $output $value $inactive]
        }
      }
    }
    dict set set_clear $name $pins
  }
  return [dict get $set_clear $name]
}
set set_clear [dict create]

# Set and clear pins on a net and the nets behind it through buffers and inverters
proc set_clear_count {net} {
  set count 0
  foreach net [lindex [fanout_nets $net] 0] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists [set_clear_pins [[$iterm getInst] getMaster]] [[$iterm getMTerm] getName]]} {
        incr count
      }
    }
  }
  return $count
}

proc is_register {master} {
  global registers
  set name [$master getName]
  if {![dict exists $registers $name]} {
    set found 0
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && ![$master isBlock]} {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "Reg Clk to Q"} {
          set found 1
        }
      }
    }
    dict set registers $name $found
  }
  return [dict get $registers $name]
}
set registers [dict create]

# A name as the netlist writes it: the database escapes brackets
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1}
}

proc verilog_name {name} {
  set plain [plain_name $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
    return $plain
  }
  return "\\$plain "
}

set checked [dict create]
set reset_rows {}
set bypass_rows {}
foreach synchronizer $::env(SCAN_RESET_SYNCHRONIZERS) {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string first "$synchronizer." [$inst getName]] == 0 && [is_register [$inst getMaster]]} {
      lappend stages $inst
    }
  }
  set last {}
  foreach stage $stages {
    set feeds 0
    foreach other $stages {
      lassign [source_of [input_net $other D]] type driver
      if {$type eq "pin" && [$driver getInst] eq $stage} {
        set feeds 1
      }
    }
    if {!$feeds} {
      lappend last $stage
    }
  }
  if {[llength $stages] < 2 || [llength $last] != 1} {
    fail "$synchronizer: [llength $stages] registers, [llength $last] of them last in the chain"
  }
  set last [lindex $last 0]

  # The bypass: the one cell behind the last stage that drives set or reset pins
  set output_net ""
  foreach iterm [$last getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  set candidates [dict create]
  foreach net [lindex [fanout_nets $output_net] 0] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_repeater $inst] && ![is_register [$inst getMaster]]
          && [kind_of [$inst getMaster]] ne "latch"} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set bypasses {}
  foreach inst [dict values $candidates] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [set_clear_count [$iterm getNet]]} {
        lappend bypasses $inst
      }
    }
  }
  if {[llength $bypasses] > 1} {
    fail "$synchronizer: [llength $bypasses] cells behind [$last getName] drive set or reset pins, one bypass expected"
  }
  set roles [dict create stage {} test {} reset {} tie {} other {}]
  if {[llength $bypasses] == 0} {
    if {![set_clear_count $output_net]} {
      fail "$synchronizer: nothing behind [$last getName] drives a set or reset pin"
    }
    set bypass $last
    set bypass_output $output_net
  } else {
    set bypass [lindex $bypasses 0]
    foreach input [$bypass getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set pin [[$input getMTerm] getName]
      if {[$input getNet] eq "NULL"} {
        dict lappend roles other $pin
        continue
      }
      lassign [source_of [$input getNet]] type source parity
      if {$type eq "port" && $source eq $test_port} {
        dict lappend roles test [list $pin $parity]
      } elseif {$type eq "port" && $source eq $reset_port} {
        dict lappend roles reset [list $pin $parity]
      } elseif {$type eq "pin" && [$source getInst] eq $last} {
        dict lappend roles stage $pin
      } elseif {$type eq "pin" && [is_tie [$source getInst]]} {
        dict lappend roles tie $pin
      } else {
        dict lappend roles other $pin
      }
    }
    foreach iterm [$bypass getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set bypass_output [$iterm getNet]
      }
    }
  }

  # The flops on the reset net
  lassign [fanout_nets $bypass_output] nets repeaters
  set flops 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set pins [set_clear_pins [$inst getMaster]]
      if {![$iterm isInputSignal] || ![dict exists $pins $pin]} {
        continue
      }
      lassign [dict get $pins $pin] output value inactive
      if {[dict exists $checked [$inst getName]]} {
        fail "$synchronizer: [$inst getName] has a second set or reset pin on a bypassed net"
      }
      dict set checked [$inst getName] $synchronizer
      lappend reset_rows [list $synchronizer [$inst getName] $output $value $pin $inactive]
      incr flops
    }
  }
  if {$flops == 0} {
    fail "$synchronizer: no flop's set or reset pin on the net of the bypass [$bypass getName]"
  }
  set described {}
  foreach {role label} [list test $test_port stage "the last stage" reset $reset_port tie "a tie cell" other "other logic"] {
    set pins [lmap entry [dict get $roles $role] {lindex $entry 0}]
    if {[llength $pins]} {
      lappend described "$label on [join $pins /]"
    }
  }
  if {$bypass eq $last} {
    puts "  reset $synchronizer: no bypass, the last stage [$last getName] drives the reset net; $flops flops on [llength $nets] nets behind $repeaters buffers and inverters"
  } else {
    puts "  reset $synchronizer: bypass [$bypass getName] ([[$bypass getMaster] getName]), [join $described {, }]; $flops flops on [llength $nets] nets behind $repeaters buffers and inverters"
  }
  foreach entry [dict get $roles reset] {
    lassign $entry pin parity
    lappend bypass_rows [list $synchronizer reset [plain_name [$bypass getName]] $pin [expr {!$parity}]]
  }
  foreach entry [dict get $roles test] {
    lassign $entry pin parity
    lappend bypass_rows [list $synchronizer test [plain_name [$bypass getName]] $pin $parity]
  }
}

# Registers left out: those reset from elsewhere (HRESETn, the raw resets of the
# synchronizers) and those without a reset, such as the wrappers' read-data registers
set other_reset 0
set no_reset 0
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]] || [dict exists $checked [$inst getName]]} {
    continue
  }
  if {[dict size [set_clear_pins [$inst getMaster]]]} {
    incr other_reset
  } else {
    incr no_reset
  }
}
puts "  reset: [llength $reset_rows] flops listed, $other_reset reset from elsewhere and $no_reset without a reset left out"

# One line a flop for the testbench (index, value in reset, reset pin's level out of
# reset, synchronizer, flop and output), and a module that brings each flop's output
# and reset pin out under its index
set channel [open $::env(CHECK_RESETS) w]
set index 0
foreach row $reset_rows {
  lassign $row synchronizer name output value pin inactive
  puts $channel "$index $value $inactive $synchronizer [plain_name $name]/$output"
  incr index
}
close $channel

set channel [open $::env(CHECK_RESET_MODULE) w]
puts $channel "// Written by scripts/scan_shift.tcl from [file tail $netlist]: the outputs and reset pins of the flops of [file tail $::env(CHECK_RESETS)], in its order"
puts $channel "module scan_shift_resets;"
puts $channel "  int count = [llength $reset_rows];"
puts $channel "  wire \[[expr {max([llength $reset_rows], 1) - 1}]:0\] state;"
puts $channel "  wire \[[expr {max([llength $reset_rows], 1) - 1}]:0\] pin;"
set index 0
foreach row $reset_rows {
  lassign $row synchronizer name output value pin inactive
  puts $channel "  assign state\[$index\] = scan_shift_tb.dut.[verilog_name $name].$output;"
  puts $channel "  assign pin\[$index\] = scan_shift_tb.dut.[verilog_name $name].$pin;"
  incr index
}
puts $channel "endmodule"
close $channel

# The bypasses' inputs for the check's bad inputs: synchronizer, role, instance, pin and
# the value that holds the bypass off (the reset port is active low). A raw reset
# input so tied keeps the reset away in test mode, and a test input keeps the
# synchronizer's last stage selected.
set channel [open $::env(CHECK_BYPASSES) w]
foreach row $bypass_rows {
  puts $channel [join $row]
}
close $channel

set lengths [lmap row $rows {lindex $row 2}]
set latches [tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]]
puts "PASS scan-trace: [llength $rows] chains over $total scan flops, lockup latches $latches, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
