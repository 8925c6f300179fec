source flow/load.tcl
source flow/backend.tcl
read_scene_views
read_db $::env(RESULTS_DIR)/8_detail_place.odb
define_scenes
read_mode_sdcs
source $::env(RC_TCL)
source flow/rules.tcl
set_kit_padding
set_pair_padding

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# PORT BUFFERS
# Every port that switches meets a buffer of its own, not the logic behind it. A port
# that placement's repair had already buffered keeps that buffer, so every buffer at a
# port is then made dont_touch: repair behind the tree took out such a buffer that
# drove a single gate (HWDATA[5] in the third attempt of release 1.2).
buffer_ports -inputs -outputs

# CONSTANT OUTPUTS
# An output that a tie cell holds gets a tie of its own, and both stand at its pin, so
# that the port's load is not driven over a long wire from a tie shared with the logic
# (HREADYOUT's buffer sat 630 um from its pin, at 0.91 ns of slew).
set tie_master [$db findMaster $::env(TIE_CELL)]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] eq $::env(TIE_CELL)} {
    continue
  }
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    continue
  }
  set tie_output ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(TIE_CELL)} {
      set tie_output [[$iterm getMTerm] getName]
    }
  }
  if {$tie_output eq ""} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set held [odb::dbNet_create $block ${name}_held]
  [$tie findITerm $tie_output] connect $held
  $input disconnect
  $input connect $held
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xCenter], [$core xMax] - 20000))}]
  set y [expr {max([$core yMin], min([$pin yCenter], [$core yMax] - 2720))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $tie setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $y
  $tie setPlacementStatus PLACED
  puts "constant output [$bterm getName]: [$buffer getName] with tie [$tie getName] at its pin"
}

# The port buffers, the constant outputs' too, stay as they are from here on.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell ne "" && [$cell is_buffer]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] set dont_touch"

# LOGIC BAND
# Between the macro rows, from the top of the south row to the foot of the north row.
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yCenter] < [$core yCenter]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# CLOCK TRUNK
# clk_dec enters on the west edge. A buffer beside the pin drives the trunk along the
# middle of the band to a second buffer at its centre, and the tree is built from
# there, so that no register is farther from the root than half the block.
set master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
foreach mterm [$master getMTerms] {
  switch [$mterm getIoType] {
    INPUT {set trunk_input [$mterm getName]}
    OUTPUT {set trunk_output [$mterm getName]}
  }
}
set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set port_net [$port getNet]
set trunk [odb::dbNet_create $block $::env(CLOCK_TRUNK_PORT)_trunk]
set root_net [odb::dbNet_create $block $::env(CLOCK_TRUNK_PORT)_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
$trunk setSigType CLOCK
$root_net setSigType CLOCK

set entry [odb::dbInst_create $block $master $::env(CLOCK_TRUNK_PORT)_trunk_entry]
[$entry findITerm $trunk_input] connect $port_net
[$entry findITerm $trunk_output] connect $trunk
$entry setLocation [$core xMin] [[$port getBBox] yMin]
$entry setPlacementStatus PLACED

set root [odb::dbInst_create $block $master $::env(CLOCK_TRUNK_PORT)_trunk_root]
[$root findITerm $trunk_input] connect $trunk
[$root findITerm $trunk_output] connect $root_net
$root setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {($band_low + $band_high) / 2}]
$root setPlacementStatus PLACED

# SPINE
# From the root a spine of buffers runs along the middle of the band, each level
# evenly spread and fed by the nearest buffer of the level before. Each buffer of the
# last level feeds the registers and macros of its own column of the block, so the
# tree builder works within columns of equal width. The clock gates of the units and
# of the merge tables stay on the root net, because the trees behind them are the
# deepest. A gate with no more sinks than a leaf drives (an SRAM port or read-data
# gate) joins its column like a register.
set spine_master [$db findMaster $::env(CLOCK_SPINE_BUFFER)]
set spine_cells {}
set spine_nets [list $root_net]
set width [expr {[$core xMax] - [$core xMin]}]
set middle [expr {($band_low + $band_high) / 2}]
set columns [list [list [[$root getBBox] xCenter] $root_net]]
set last [expr {[llength $::env(CLOCK_SPINE)] - 1}]
foreach count $::env(CLOCK_SPINE) level [lsearch -all $::env(CLOCK_SPINE) *] {
  set next {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {[$core xMin] + $width * (2 * $index + 1) / (2 * $count)}]
    set name $::env(CLOCK_TRUNK_PORT)_spine_${count}_$index
    set inst [odb::dbInst_create $block $spine_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set feed [lindex [lsort -real -index 0 [lmap column $columns {list [expr {abs([lindex $column 0] - $x)}] [lindex $column 1]}]] 0 1]
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] $middle
    $inst setPlacementStatus PLACED
    lappend spine_cells ${name}_buffer
    lappend next [list $x $net]
  }
  if {$level < $last} {
    lappend spine_nets {*}[lmap column $next {lindex $column 1}]
  }
  set columns $next
}
if {[llength $spine_cells]} {
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getName] in $spine_cells} {
      continue
    }
    if {[passes_clock [$inst getMaster] [[$iterm getMTerm] getName]]} {
      set sinks 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr sinks [expr {[llength [[$output getNet] getITerms]] - 1}]
        }
      }
      if {$sinks > $::env(CLOCK_LEAF_SINKS)} {
        continue
      }
    }
    set x [[$inst getBBox] xCenter]
    set nearest [lindex [lsort -real -index 0 [lmap column $columns {list [expr {abs([lindex $column 0] - $x)}] [lindex $column 1]}]] 0 1]
    $iterm disconnect
    $iterm connect $nearest
  }
}

# ROOT OF THE GATES
# One inverter at the root drove the spine and the unit and merge-table gates over
# 2,400 um of wire at 0.46 ns of slew, and took 0.52 ns. The spine's trees are the
# deepest, and the builder slows the gated trees down to them, so a second inverter
# beside the root takes the gates, and the root drives the spine alone.
set root_gates [odb::dbInst_create $block $master $::env(CLOCK_TRUNK_PORT)_trunk_gates]
set gate_root_net [odb::dbNet_create $block $::env(CLOCK_TRUNK_PORT)_gates]
$gate_root_net setSigType CLOCK
[$root_gates findITerm $trunk_input] connect $trunk
[$root_gates findITerm $trunk_output] connect $gate_root_net
$root_gates setLocation [[$root getBBox] xMax] [[$root getBBox] yMin]
$root_gates setPlacementStatus PLACED
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $spine_cells} {
    $iterm disconnect
    $iterm connect $gate_root_net
  }
}
lappend spine_nets $gate_root_net
set root_nets [list $root_net $gate_root_net]
puts "clock trunk: [expr {[llength [$gate_root_net getITerms]] - 1}] gates on [$root_gates getName], [expr {[llength [$root_net getITerms]] - 1}] spine buffers on [$root getName]"

global_connect
detailed_placement
set_dont_touch [get_cells [concat [list [$entry getName] [$root getName] [$root_gates getName]] $spine_cells]]
set_dont_touch [get_nets [lmap net [concat [list $port_net $trunk] $spine_nets] {$net getName}]]
puts [format "clock trunk: entry at %.1f %.1f, root at %.1f %.1f um, spine of %d buffers" \
  {*}[lmap value [concat [$entry getLocation] [$root getLocation]] {expr {$value / 1000.0}}] [llength $spine_cells]]

# GATES AT THE LEAVES
# The builder balances the small gates' branches poorly: with the SRAM port gates in
# the columns the registers' arrivals spread over 0.29 ns at the slow corner, against
# 0.06 ns without. They are taken off the tree while it is built, and hung on it
# afterwards (below).
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ni $root_nets} {
    lappend leaf_gates [$inst getName]
    $clock_pin disconnect
  }
}
puts "clock gates: [llength $leaf_gates] SRAM port gates off the tree while it is built"

# TREES
# The skew bound keeps the builder from spending skew on timing, and the slew aim
# at the registers keeps the tree shallow enough for the insertion limit. The tree
# is built of inverters alone, from size 2 up. With buffers among them the branches
# differ in which edge passes the slow half of each inverter, and the SRAMs, whose
# read arc starts on the falling edge, got their rising edge up to 0.3 ns after that
# of the registers.
estimate_parasitics -placement
set_dont_use $::env(CTS_DONT_USE)
build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)
unset_dont_use $::env(CTS_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)
report_cts -out_file $::env(REPORTS_DIR)/9_cts_tree.rpt

# WEAK INVERTERS
# The builder sizes some inner inverters of the tree at 4 or less, and their branches
# come 0.4 ns after the rest. An inverter of the ungated tree whose registers all lie
# later than the mean by more than the margin takes the largest size of its kind.
proc branch_arrival {net} {
  set latest -1e9
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match $::env(CLOCK_TREE_INVERTERS) [[$sink getMaster] getName]]} {
        lappend queue [[$sink findITerm Y] getNet]
      } elseif {![[$sink getMaster] isBlock] && ![string match $::env(CLOCK_GATE_CELLS) [[$sink getMaster] getName]]} {
        set value [get_property [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {[string is double -strict $value]} {
          set latest [expr {max($latest, $value)}]
        }
      }
    }
  }
  return $latest
}
estimate_parasitics -placement
set resized 0
for {set round 0} {$round < 2} {incr round} {
  set latest_all {}
  set weak {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::env(CLOCK_TREE_INVERTERS) $master] || ![regexp {^(.*_)(\d+)$} $master -> stem size] || $size >= 8} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lappend weak [list $inst $stem [branch_arrival $output]]
    lappend latest_all [lindex $weak end 2]
  }
  if {![llength $weak]} {
    break
  }
  set sorted [lsort -real $latest_all]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set changed 0
  foreach entry $weak {
    lassign $entry inst stem latest
    if {$latest > $median + $::env(CLOCK_LATE_MARGIN)} {
      set bigger [$db findMaster ${stem}16]
      if {$bigger ne "NULL"} {
        $inst swapMaster $bigger
        incr changed
      }
    }
  }
  incr resized $changed
  estimate_parasitics -placement
  if {$changed == 0} {
    break
  }
}
puts "clock tree: $resized weak inverters on late branches made size 16"

# SMALL GATES ON THE TREE
# Each SRAM port gate is fed by a clock buffer of its own, which stands at the driver of
# a net of the tree an even number of inverters above the registers and so keeps the
# clock's polarity: of the nearest such nets and the buffer's sizes, the pair that
# brings the macro pin closest to the registers' mean arrival on both edges, as long as
# no register below that net comes later than the latest by more than a few
# picoseconds. The buffer takes the wire to the macro off the tree's net: hung there
# directly, a gate on a net of a size-4 inverter made the registers below it 0.5 ns
# late. A gate's own delay is 0.3 to 0.5 ns at the slow corner, about two inverters.
# Two inverters of the tree move the pin by about 0.4 ns, and the smaller buffers fill
# the steps between. With one size, twelve nets and one pass, the pins spread from
# 0.13 ns before the registers' mean to 0.21 ns after it. A feed whose slew the routed
# database's repair would cure is not tried, since the cure moves the pin: at
# 10.666 ns four clkbuf_4 feeds on 1,200 um of wire came in at 0.83 to 0.88 ns of
# slew, were sized up in the second ECO round, and took their macro pins 0.5 ns early.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match $::env(CLOCK_TREE_INVERTERS) [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc pin_arrival {name {edge rise}} {
  set value [get_property [get_pins $name] arrival_max_$edge]
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}

# The latest sink below a net of the tree, through any gate
proc net_latest {net} {
  set latest -1e9
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {![[$sink getMaster] isBlock] && [passes_clock [$sink getMaster] [[$iterm getMTerm] getName]]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set latest [expr {max($latest, [pin_arrival "[$sink getName]/[[$iterm getMTerm] getName]"])}]
      }
    }
  }
  return $latest
}

# How far a gate's macro pin lies from the registers' mean arrival, on the rising edge
# and on the falling edge, which starts the SRAM's read
proc gate_miss {inst} {
  set pin "[$inst getName]/GCLK"
  return [expr {max(abs([pin_arrival $pin rise] - $::target), abs([pin_arrival $pin fall] - $::target_fall))}]
}

# Inverters between the clock port and a net, or -1 if a gate stops the clock above it
proc inverters_above {net} {
  set count 0
  while {[set driver [net_driver $net]] ne ""} {
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
      return -1
    }
    if {[string match $::env(CLOCK_TREE_INVERTERS) [$master getName]]} {
      incr count
    }
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [passes_clock $master [[$iterm getMTerm] getName]]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return -1
    }
    set net $input
  }
  return $count
}

# The registers of clk_dec, found down the tree from its port, and the leaf nets of
# the tree that no gate stops, on which alone an SRAM port gate may hang
set leaf_nets [dict create]
set register_arrivals {}
set register_falls {}
set queue [list [list [[$block findBTerm $::env(CLOCK_TRUNK_PORT)] getNet] 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net gated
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
    if {[$master isBlock]} {
      continue
    }
    if {[passes_clock $master [[$iterm getMTerm] getName]]} {
      set behind [expr {$gated || [string match $::env(CLOCK_GATE_CELLS) [$master getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $behind]
        }
      }
    } else {
      set driver [net_driver $net]
      if {!$gated && $driver ne "" && [string match $::env(CLOCK_TREE_INVERTERS) [[[$driver getInst] getMaster] getName]]} {
        dict set leaf_nets [$net getName] $net
      }
      lappend register_arrivals [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend register_falls [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]" fall]
    }
  }
}
set register_arrivals [lsort -real $register_arrivals]
set register_falls [lsort -real $register_falls]
set target [expr {([lindex $register_arrivals 0] + [lindex $register_arrivals end]) / 2}]
set target_fall [expr {([lindex $register_falls 0] + [lindex $register_falls end]) / 2}]
set latest_limit [expr {[lindex $register_arrivals end] + $::env(CLOCK_GATE_LOAD_DELAY)}]

# The parity of inverters above most leaf nets; a lockup latch's net may differ
set parities [dict create 0 0 1 0]
dict for {name net} $leaf_nets {
  set inverters [inverters_above $net]
  if {$inverters >= 0} {
    dict incr parities [expr {$inverters % 2}]
  }
}
set leaf_parity [expr {[dict get $parities 1] > [dict get $parities 0]}]

# Nets two, four and six inverters above the registers' leaf nets, of their parity
set candidates [dict create]
dict for {name net} $leaf_nets {
  set up $net
  for {set level 1} {$level <= 6} {incr level} {
    set up [tree_parent $up]
    if {$up eq ""} {
      break
    }
    if {$level % 2 == 0 && [net_driver $up] ne "" && ![$up isDoNotTouch]
        && [inverters_above $up] >= 0 && [inverters_above $up] % 2 == $leaf_parity} {
      dict set candidates [$up getName] $up
    }
  }
}
puts [format "clock gates: %d SRAM port gates, %d candidate nets, registers from %.3f to %.3f ns rising, %.3f to %.3f ns falling" \
  [llength $leaf_gates] [dict size $candidates] [lindex $register_arrivals 0] [lindex $register_arrivals end] \
  [lindex $register_falls 0] [lindex $register_falls end]]

proc nearest_nets {inst candidates} {
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  set near {}
  dict for {net_name net} $candidates {
    set box [[[net_driver $net] getInst] getBBox]
    lappend near [list [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}] $net_name]
  }
  return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

set feed_masters [lmap feed_name $::env(CLOCK_GATE_FEED_BUFFERS) {$db findMaster $feed_name}]
foreach name $leaf_gates {
  set feed [odb::dbInst_create $block [lindex $feed_masters 0] ${name}_feed]
  set feed_net [odb::dbNet_create $block ${name}_feed_clock]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  [[$block findInst $name] findITerm CLK] connect $feed_net
}

# The feeds of later gates load the nets that earlier gates were judged on, so every
# gate is hung a second time with all the others in place.
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach name $leaf_gates {
    set inst [$block findInst $name]
    set feed [$block findInst ${name}_feed]
    set feed_net [$block findNet ${name}_feed_clock]
    set feed_pin [$feed findITerm A]
    set best [list 1e9 ""]
    foreach net_name [lrange [nearest_nets $inst $candidates] 0 $::env(CLOCK_GATE_TRIALS)-1] {
      set net [dict get $candidates $net_name]
      set driver [[net_driver $net] getInst]
      if {[$feed_pin getNet] ne "NULL"} {
        $feed_pin disconnect
      }
      $feed_pin connect $net
      $feed setLocation {*}[$driver getLocation]
      $feed setPlacementStatus PLACED
      estimate_parasitics -placement
      foreach feed_master $feed_masters {
        $feed swapMaster $feed_master
        if {[get_property [get_pins "$name/CLK"] slew_max_rise] > $::env(CLOCK_GATE_FEED_MAX_SLEW)} {
          continue
        }
        set miss [expr {max([gate_miss $inst], [net_latest $net] - $latest_limit)}]
        if {$miss < [lindex $best 0]} {
          set best [list $miss [$net getName] $feed_master]
        }
      }
    }
    if {[lindex $best 1] eq ""} {
      stop_flow "no net of the tree for the clock gate $name"
    }
    set net [$block findNet [lindex $best 1]]
    $feed swapMaster [lindex $best 2]
    $feed_pin disconnect
    $feed_pin connect $net
    $feed setLocation {*}[[[net_driver $net] getInst] getLocation]
    set inverters [inverters_above $feed_net]
    if {$inverters < 0 || $inverters % 2 != $leaf_parity} {
      stop_flow "clock gate $name hangs on [lindex $best 1], behind a gate or of the wrong polarity"
    }
    estimate_parasitics -placement
    if {$pass == 2} {
      puts [format "clock gate %s fed from %s by %s: macro pin %.3f ns rising, %.3f ns falling" $name [lindex $best 1] \
        [[lindex $best 2] getName] [pin_arrival "$name/GCLK"] [pin_arrival "$name/GCLK" fall]]
    }
  }
}
estimate_parasitics -placement

rule_clock_trunks

# REPAIR BEHIND THE TREE
# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_mode_sdcs
estimate_parasitics -placement
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
check_placement -verbose
rule_clock_trunks

check_supply_pins
estimate_parasitics -placement
report_stage 9_cts
save_stage 9_cts
