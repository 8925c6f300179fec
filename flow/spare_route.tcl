source flow/load.tcl
source flow/backend.tcl

# METAL-ONLY ECO OF RELEASE 1.2.1: DETAILED ROUTE OF THE CHANGED NETS
# The router moves neighbours to make way, even for wires marked fixed. So this scratch
# session holds every other net's wiring as special wiring, which the router never
# moves, routes only the changed nets, and writes a DEF from which their wiring is
# spliced into the edited database's DEF. The session starts from the DEF, since
# special wiring made on a loaded database stops the router.
read_views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_ANTENNA_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/14_spare_eco.def
source flow/rules.tcl
apply_sram_antenna
set block [ord::get_db_block]

# CHANGED NETS
set changed [dict create]
set trunks {}
set file [open $::env(ECO_NETS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name reason
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop_flow "eco route: no net $name"
  }
  dict set changed $name $net
  if {[string match "clock trunk*" $reason]} {
    lappend trunks $net
  }
}
close $file

# HELD WIRING
set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes; [dict size $changed] nets to route"

# ROUTE
# Trunk nets keep to the trunk layers, with the frames round their cells that keep pin
# access off the lower layers outside them. Antennas are cured by jumpers alone, since
# a diode would be a new cell.
foreach net $trunks {
  hold_net_layers $net [join $::env(CLOCK_TRUNK_LAYERS) -]
}

# Where the bypass is rebuilt from a spare group, its nets cross a busy band from the
# synchronizer to the group and back. Left free, the router ran them on met1 for a
# third of their length; ECO_NET_LAYERS keeps them higher.
dict for {name net} $changed {
  if {$net ni $trunks && $::env(ECO_NET_LAYERS) ne ""} {
    hold_net_layers $net $::env(ECO_NET_LAYERS)
  }
}
frame_trunk_cells $trunks
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/15_spare_route_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bridge_antennas -no_timing
unframe_trunk_cells
set violations [check_antennas -report_file $::env(REPORTS_DIR)/15_spare_route_antenna.rpt]
puts "eco route: antenna violations $violations"

# Every held net must still be special and unrouted as a regular net.
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      stop_flow "eco route: [$net getName] has no wire"
    }
  } elseif {[$net getWire] ne "NULL"} {
    stop_flow "eco route: held net [$net getName] was routed"
  }
}

# Only the changed nets' wiring is taken from this session, so the held wiring is
# dropped before the DEF is written: its small patches cannot be written as special
# wiring.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $::env(RESULTS_DIR)/15_spare_route_scratch.def
