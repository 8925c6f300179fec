source flow/load.tcl
source flow/backend.tcl
load_routed_stage 13_eco
source flow/rules.tcl
source flow/eco_common.tcl
set_kit_padding
set_pair_padding
pad_trunk_cells
set block [ord::get_db_block]

# FUNCTIONAL ECO OF RELEASE 1.1: PLACEMENT AND GLOBAL ROUTE
# The routed 1.0 database takes the fan-in cones that the patched RTL changes, as its
# synthesis built them (ECO_CONE, made by scripts/eco_cone.py). Register names match
# between the two, gate and net names don't: the cones' leaves are found by register
# and port, their gates and nets are made anew, and the gates that then drive nothing
# are removed. New cells are placed with every other cell locked, and the nets that
# they touch are routed again globally. The layout has no spare cells, so this is a
# placement ECO, not a metal-only one.

foreach corner {slow fast} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $::env(RESULTS_DIR)/13_eco_$corner.spef
  }
}
report_stage 14_eco_before

source $::env(ECO_CONE)
eco_root_paths $eco_roots $::env(REPORTS_DIR)/14_eco_before_root_paths.rpt
set prefix eco_1v1

# CELLS BEFORE THE EDIT
remove_fillers
set before [eco_snapshot $block]
global_route -start_incremental

# LEAVES
# A register's output net, or the net behind a port's input buffer, or a tie cell.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set nets [dict create]
set leaf_count 0
foreach leaf $eco_leaves {
  lassign $leaf name kind ref
  switch $kind {
    reg {
      lassign $ref inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        stop_flow "eco: register $inst_name of the patched synthesis is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop_flow "eco: register $inst_name has no net on $pin"
      }
      dict set nets $name [$iterm getNet]
    }
    port {
      dict set nets $name [port_net $block $ref]
    }
    default {
      stop_flow "eco: a cone reads the constant $ref, which this stage does not make"
    }
  }
  incr leaf_count
}

# NEW GATES AND NETS
set new_insts {}
set count 0
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master ${prefix}_[incr count]]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block ${prefix}_net_[dict size $nets]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}

# ROOTS
# Each root pin leaves its old net for the new cone's output.
set old_nets {}
set touched [dict create]
foreach root $eco_roots {
  lassign $root inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    stop_flow "eco: no root instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  dict set touched [$inst getName] $inst
}

# GATES THAT DRIVE NOTHING
# Combinational cells only: registers, latches, clock gates, macros, ties, taps and
# diodes stay, whatever they drive.
proc removable {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  return [expr {![regexp {__(df|dl|sdf|edf|sdl|conb|tap|decap|diode|fill)} [$master getName]]}]
}

set removed {}
set removed_nets 0
set rerouted [dict create]
set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set rerouted [$net getName] $net
    continue
  }
  if {$driver ne "" && [removable $driver]} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend work $input
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset rerouted [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
set file [open $::env(REPORTS_DIR)/14_eco_removed.txt w]
puts $file [join $removed "\n"]
close $file

# PLACEMENT AND REPAIR
# The new cells start at the root pin's cell, where the cone ends, and legalization
# moves only them. Repair then works on the new paths with the 1.0 wires' extracted
# parasitics read, so that only what the edit breaks is mended, and a second
# legalization moves only new cells: every cell of 1.0 is locked around it, and is
# dont_touch during repair, so that repair buffers its nets but neither resizes nor
# moves it.
# Hold is not repaired here: 1.0 met it with margin, and hold repair pads endpoints
# that the edit does not touch.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchor [inst_center [$block findInst [lindex [lindex $eco_roots 0] 0]]]
foreach inst $new_insts {
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
}
eco_legalize $block $before
foreach root $eco_roots {
  report_checks -path_delay max -scenes func_slow -to [get_pins [lindex $root 0]/[lindex $root 1]] -digits 3
}
set held [eco_hold $block $before]
repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
eco_release $held
set changed [eco_legalize $block $before]
set resized [eco_resized $block $before]
if {[llength $resized]} {
  stop_flow "eco: cells of 1.0 resized: $resized"
}

# Nets whose pins changed lose their wires and are routed again.
foreach inst [concat $changed [dict values $touched]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $::env(REPORTS_DIR)/14_eco_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file
set file [open $::env(RESULTS_DIR)/14_eco_place_added.txt w]
foreach inst $changed {
  puts "eco: added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  puts $file [$inst getName]
}
close $file
puts "eco: $leaf_count leaves, [llength $changed] cells added, [llength $resized] resized,\
  [llength $removed] removed, $removed_nets nets removed, [dict size $rerouted] nets to route again"
foreach line $removed {
  puts "eco: removed $line"
}
rule_clock_trunks
protect_clock_nets
global_route -end_incremental

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage 14_eco_place
save_stage 14_eco_place
