source flow/load.tcl

# Run alone, this is the rules stage. Padding does not live in the database, so the
# stages that legalize source this file again, and the other rules are then kept.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$standalone} {
  load_stage 3_floorplan
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Signals route on met1 to met4, and met5 carries the power grid alone. Clock nets
# from the root to the last buffer before the flops route on met3 and met4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join $::env(CLOCK_TRUNK_LAYERS) -]

# CLOCK TRUNK RULE
# Double spacing on the trunk layers. It is given to the trunk nets once the tree exists.
# A trunk net is a clock net that drives a cell that passes the clock on: an inverter,
# a buffer or a clock gate. So the nets into the unit, merge-table and SRAM port gates
# are trunks, as are the nets behind the unit and table gates down to their last
# inverters, because each carries the edge of many sinks. Leaf nets drive registers and
# SRAM clock pins alone: the net from a last inverter, and the net from an SRAM port
# gate to its one macro pin, a few microns beside the pin.
if {[$block findNonDefaultRule $::env(CLOCK_TRUNK_NDR)] eq "NULL"} {
  create_ndr -name $::env(CLOCK_TRUNK_NDR) -spacing [list [join $::env(CLOCK_TRUNK_LAYERS) :] *2]
}

# PADDING
# Combinational cells with five or more signal pins get one site on each side.
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
      continue
    }
    set combinational 0
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      if {$role eq "combinational"} {
        set combinational 1
      } elseif {![string match tristate* $role]} {
        set combinational 0
        break
      }
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$combinational && $signals >= $::env(PADDING_SIGNAL_PINS)} {
      lappend padded [$master getName]
    }
  }
}
if {[llength $padded] == 0} {
  stop_flow "no library cell qualifies for padding"
}
set_placement_padding -masters $padded -left $::env(PADDING_SITES) -right $::env(PADDING_SITES)
puts "padding: [llength $padded] masters, $::env(PADDING_SITES) site each side"

# RESERVED TRACKS
# Every fourth met4 track, counted from the first, stays free of block wiring across
# the die, power straps included. An obstruction of the layer's least width covers
# each one outside the macros, where the macros' own met4 already lies. The halos
# and the margin outside the core are covered too, since the chip's wire runs there
# and the router reaches the macros' met4 pins across the halos.
set layer [$tech findLayer $::env(RESERVED_TRACK_LAYER)]
set grid [$block findTrackGrid $layer]
set existing 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    incr existing
  }
}
if {$existing == 0} {
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $::env(RESERVED_TRACK_PERIOD) == 0 && $x - $half >= [$die xMin] && $x + $half <= [$die xMax]} {
      # The stretches of this track between the macros it crosses
      set cuts {}
      foreach box $macros {
        lassign $box x1 y1 x2 y2
        if {$x + $half > $x1 && $x - $half < $x2} {
          lappend cuts [list $y1 $y2]
        }
      }
      set y [$die yMin]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut y1 y2
        if {$y1 > $y} {
          odb::dbObstruction_create $block $layer [expr {$x - $half}] $y [expr {$x + $half}] $y1
          incr count
        }
        set y [expr {max($y, $y2)}]
      }
      if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $layer [expr {$x - $half}] $y [expr {$x + $half}] [$die yMax]
        incr count
      }
    }
    incr index
  }
  puts "reserved tracks: $count obstructions on $::env(RESERVED_TRACK_LAYER)"
}

if {$standalone} {
  save_stage 4_rules
}
