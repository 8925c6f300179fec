source flow/load.tcl
load_stage 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back to, through
# clock gates, buffers and inverters.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    stop_flow "the clock of [$inst getName] reaches no clock port"
  }
  set box [$inst getBBox]
  dict set flops $inst [dict create domain $domain x [expr {([$box xMin] + [$box xMax]) / 2}] \
    y [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [dict size $flops]
set chains $::env(SCAN_CHAINS)
if {$total < $chains} {
  stop_flow "$total scan flops for $chains chains"
}

# First stages of synchronizers: a flop whose data comes straight from a flop of the
# other clock, or from a tie cell (the reset synchronizer). No chain may end on one.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set source [$iterm getInst]
    if {[[$source getMaster] getName] eq $::env(TIE_CELL)} {
      return 1
    }
    if {[dict exists $::flops $source] && [dict get $::flops $source domain] ne [dict get $::flops $inst domain]} {
      return 1
    }
  }
  return 0
}

# CHANNELS
# Flops beside the macros' faces and in the edge strips reach the band only through
# the channels. Each such flop is taken with the channel that it stands in, or for an
# edge strip the nearest one, so that a chain enters and leaves each channel once.
set core [$block getCoreArea]
set north_low [$core yMax]
set south_high [$core yMin]
set north_macros {}
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yCenter] > [$core yCenter]} {
    set north_low [expr {min($north_low, [$box yMin])}]
    lappend north_macros [list [$box xMin] [$box xMax]]
  } else {
    set south_high [expr {max($south_high, [$box yMax])}]
    lappend south_macros [list [$box xMin] [$box xMax]]
  }
}

proc row_channels {macros} {
  set edges [list [[$::core xMin]]]
  foreach span [lsort -integer -index 0 $macros] {
    lappend edges {*}$span
  }
  lappend edges [$::core xMax]
  set channels {}
  foreach {west east} $edges {
    if {$east > $west} {
      lappend channels [list $west $east]
    }
  }
  return $channels
}
set north_channels [row_channels $north_macros]
set south_channels [row_channels $south_macros]

# Place of a flop in the order of its chain: the x that it is sorted by, and within
# one channel the distance from the band
proc chain_key {x y} {
  if {$y > $::north_low} {
    set channels $::north_channels
    set depth [expr {$y - $::north_low}]
  } elseif {$y < $::south_high} {
    set channels $::south_channels
    set depth [expr {$::south_high - $y}]
  } else {
    return [list $x 0]
  }
  set nearest ""
  foreach channel $channels {
    lassign $channel west east
    set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [expr {($west + $east) / 2}]]
    }
  }
  lassign $nearest distance center
  return [list $center [expr {$depth + $distance}]]
}

# ORDER
# The flops of one clock come together, so that at most one chain crosses between the
# clocks. Each clock's flops are taken from south to north and cut into chains of equal
# length; each chain runs west to east, from its scan input to its scan output.
set domains [lsort -unique [lmap {inst info} $flops {dict get $info domain}]]
set order {}
foreach domain [lsort -decreasing $domains] {
  set members [dict filter $flops script {inst info} {expr {[dict get $info domain] eq $domain}}]
  set sorted [lsort -integer -index 1 [lmap {inst info} $members {list $inst [dict get $info y]}]]
  lappend order {*}[lmap entry $sorted {lindex $entry 0}]
}

set scan_inputs [lsort -integer -index 1 [lmap port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  list $bterm [[$bterm getBBox] yMin]
}]]
set scan_outputs [lsort -integer -index 1 [lmap port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  list $bterm [[$bterm getBBox] yMin]
}]]
if {[llength $scan_inputs] != $chains || [llength $scan_outputs] != $chains} {
  stop_flow "$chains chains need $chains scan inputs and outputs"
}

set start 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # West to east within each clock's part of the chain, and up each channel and back
  set sorted {}
  foreach domain [lsort -decreasing $domains] {
    set part [lmap inst $members {
      if {[dict get $flops $inst domain] ne $domain} continue
      list $inst {*}[chain_key [dict get $flops $inst x] [dict get $flops $inst y]]
    }]
    set part [lsort -integer -index 1 [lsort -integer -index 2 $part]]
    lappend sorted {*}[lmap entry $part {lindex $entry 0}]
  }

  # The last flop drives a port, so it must not be a synchronizer's first stage
  for {set i [expr {[llength $sorted] - 1}]} {$i >= 0 && [is_first_stage [lindex $sorted $i]]} {incr i -1} {}
  if {$i < 0} {
    stop_flow "chain $chain holds only first stages of synchronizers"
  }
  set last [lindex $sorted $i]
  set sorted [concat [lreplace $sorted $i $i] [list $last]]

  # STITCH
  set bterm [lindex $scan_inputs $chain 0]
  set previous ""
  set net [$bterm getNet]
  foreach inst $sorted {
    if {$previous ne "" && [dict get $flops $previous domain] ne [dict get $flops $inst domain]} {
      # Lockup latch, open while the launching clock is low, so the next flop takes
      # the bit half a cycle later whatever the skew between the clocks.
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]_q"]
      $q connect $net
    }
    set previous $inst
  }

  # The scan output leaves the tie cell that held it low
  set bterm [lindex $scan_outputs $chain 0]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[[$tie getMaster] getName] eq $::env(TIE_CELL)} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tied
  }
  puts [format "scan chain %2d  %5d flops  %s to %s" $chain $length \
    [[lindex $scan_inputs $chain 0] getName] [$bterm getName]]
}
puts "scan chains $chains, flops $total, lockup latches $lockups"

# SCAN ENABLE TREE
# Buffers by place, no more than the set fanout on any net, built from the leaves up.
set master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set port_net [$block findNet scan_en]
$port_net setDoNotTouch 0
set loads [lmap iterm [$port_net getITerms] {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  # Columns of equal count, then groups along each column
  set groups [expr {int(ceil([llength $loads] / double($fanout)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
  set sorted [lsort -integer -index 1 $loads]
  set next {}
  for {set c 0} {$c < [llength $sorted]} {incr c $per_column} {
    set column [lsort -integer -index 2 [lrange $sorted $c [expr {$c + $per_column - 1}]]]
    for {set g 0} {$g < [llength $column]} {incr g $fanout} {
      set group [lrange $column $g [expr {$g + $fanout - 1}]]
      set name "scan_en_buffer_${level}_$buffers"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "scan_en_tree_${level}_$buffers"]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $port_net
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
  }
  set loads $next
  incr level
}
puts "scan enable tree: $buffers buffers in $level levels"

check_supply_pins
save_stage 7_scan_stitch
