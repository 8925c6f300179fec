# TOOL HOOKS
# Plain forms for a tool that has no hooks of its own in tools/.
proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -apply_ndr none
}
proc hold_net_layers {net layers} {}
if {[file exists $::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# MODES AND CORNERS
# From the clock tree on, every stage times both modes at the slow corner for setup
# and at both corners for hold, so that repair sees the shift mode's paths between the
# clocks too. The SRAMs have a typical view only, which stands in at both corners.
proc read_scene_views {} {
  read_liberty $::env(SLOW_LIB_FILES)
  read_liberty $::env(FAST_LIB_FILES)
  foreach view $::env(MACRO_LIB_FILES) {
    read_liberty $view
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc define_scenes {} {
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
  }
}

# A constraint whose objects match nothing stops the flow.
proc read_mode_constraints {mode file} {
  with_output_to_variable messages {
    read_sdc -mode $mode $file
  }
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]
  if {[llength $unmatched]} {
    stop_flow "constraints in $file match nothing: [join $unmatched {; }]"
  }
}

proc read_mode_sdcs {} {
  read_mode_constraints func $::env(SDC_FILE)
  read_mode_constraints shift $::env(SHIFT_SDC_FILE)
  set_mode func
}

# SRAM ANTENNA VALUES
# The SRAM views give their input pins no gate area, so the antenna checks would take
# the nets into them as harmless. Each input gets the gate area that the run-time LEF
# copy states, and repair protects it like any other gate. The values stay in the
# database for the later stages.
proc apply_sram_antenna {} {
  set gated 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock]} {
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![$mterm hasDefaultAntennaModel]} {
          [$mterm createDefaultAntennaModel] addGateAreaEntry $::env(ANTENNA_GATE_AREA)
          incr gated
        }
      }
    }
  }
  puts "antenna gate area $::env(ANTENNA_GATE_AREA) um2 on $gated SRAM input pins"
}

# Behind the tree the constraints take the port budgets from the built tree.
proc load_routed_stage {stage} {
  read_scene_views
  read_db $::env(RESULTS_DIR)/$stage.odb
  define_scenes
  set ::clock_tree_built 1
  read_mode_sdcs
  source $::env(RC_TCL)
}

# REPAIR OF EVERY NET
# The test ports are constants in both modes, so the timer gives the scan enable tree
# no slew and repair passes over it, while sign-off reads its slew all the same.
# Repair runs with their case analysis lifted, and the constraints are read again.
proc repair_design_all_nets {args} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::env(TEST_CONSTANT_PORTS)]
  }
  set_mode func
  repair_design {*}$args
  read_mode_sdcs
}

# KIT PADDING FOR PAIRS
# sky130_fd_sc_hd__and2_0 breaks npc.2 in the kit's deck with an o21ai or a buffer
# abutting either side, so it keeps a site free on both sides in every legalization.
proc set_pair_padding {} {
  set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1
}

# CLOCK TRUNKS
# A trunk net drives a cell that passes the clock on (buffer, inverter or clock gate),
# from the clock's port down; the nets from the last of these to the flops and macros
# are leaves.
proc passes_clock {master pin} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  foreach arcs [$cell timing_arc_sets] {
    if {[[$arcs from] name] eq $pin && [$arcs role] eq "combinational"} {
      return 1
    }
  }
  return 0
}

proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set seen [dict create]
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  foreach port_net $ports {
    set queue [list $port_net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set trunk 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![passes_clock [$inst getMaster] [[$iterm getMTerm] getName]]} {
          continue
        }
        set trunk 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      if {$trunk} {
        lappend trunks $net
      }
    }
  }
  return $trunks
}

# Trunk nets take the trunk rule's spacing, and are marked as clock nets, which the
# rules stage keeps to the trunk layers in global routing. Where the layout tool has
# a layer range for single nets, the detailed router is held to it as well.
proc rule_clock_trunks {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $::env(CLOCK_TRUNK_NDR)]
  set trunks [clock_trunk_nets]
  foreach net $trunks {
    $net setNonDefaultRule $rule
    $net setSigType CLOCK
    hold_net_layers $net [join $::env(CLOCK_TRUNK_LAYERS) -]
  }
  puts "clock trunks: [llength $trunks] nets on [join $::env(CLOCK_TRUNK_LAYERS) { and }] with rule $::env(CLOCK_TRUNK_NDR)"
  pad_trunk_cells $trunks
  return $trunks
}

# TRUNK CELLS
# The router leaves a trunk pin on met1 or met2 wherever the trunk layers right above
# it are taken, and the jog or via pad then lies just outside the cell, which the rule
# forbids. Every cell on a trunk net therefore gets a frame of thin obstructions just
# outside its outline on the lower layers. A frame stops where it meets a supply shape,
# which closes the gap itself (the met1 rails close the top and bottom), and it asks no
# spacing, since it stands for no metal. The padding keeps the neighbours' pin access
# clear of the frames. Frames stand only while the detailed router runs, so that
# global routing keeps its full capacity and no saved database or view carries them.
proc trunk_cells {trunks} {
  set cells [dict create]
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

proc pad_trunk_cells {{trunks {}}} {
  if {![llength $trunks]} {
    set trunks [clock_trunk_nets]
  }
  set names [dict keys [trunk_cells $trunks]]
  set_placement_padding -instances [get_cells $names] \
    -left $::env(CLOCK_TRUNK_PADDING_SITES) -right $::env(CLOCK_TRUNK_PADDING_SITES)
  puts "clock trunks: [llength $names] cells padded by $::env(CLOCK_TRUNK_PADDING_SITES) site each side"
}

# The pieces of a frame side that lie off every supply shape, cut along its length
proc clip_frame {side supplies layer column} {
  lassign $side x1 y1 x2 y2
  set across [expr {$x2 - $x1 > $y2 - $y1}]
  set cuts {}
  for {set index [expr {$x1 / $column}]} {$index <= $x2 / $column} {incr index} {
    if {![dict exists $supplies $layer,$index]} {
      continue
    }
    foreach box [dict get $supplies $layer,$index] {
      lassign $box sx1 sy1 sx2 sy2
      if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
        lappend cuts [expr {$across ? [list $sx1 $sx2] : [list $sy1 $sy2]}]
      }
    }
  }
  set low [expr {$across ? $x1 : $y1}]
  set high [expr {$across ? $x2 : $y2}]
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low > $low} {
      lappend pieces [list $low $cut_low]
    }
    set low [expr {max($low, $cut_high)}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  return [lmap piece $pieces {
    lassign $piece a b
    expr {$across ? [list $a $y1 $b $y2] : [list $x1 $a $x2 $b]}
  }]
}

# TRUNK STRAYS
# The router can still take a trunk net down to met1 or met2 outside its own cells
# where the trunk layers above are taken: at 10.666 ns it ran one 2 um down on met1
# across a neighbouring tree inverter (run 28). Such a net loses its wire and is
# routed again with the lower layers blocked over each stray shape and a margin round
# it. The blockages then go, and the router mends what it left against them.
proc trunk_strays {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  set strays {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set pieces {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend pieces [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach piece $pieces {
      lassign $piece layer x1 y1 x2 y2
      if {[$layer getType] ne "ROUTING" || [$layer getName] in $::env(CLOCK_TRUNK_LAYERS)} {
        continue
      }
      set inside 0
      foreach box $boxes {
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend strays [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $strays
}

proc repair_trunk_strays {drc_report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {int($::env(CLOCK_TRUNK_STRAY_MARGIN) * [$block getDbUnitsPerMicron])}]
  for {set round 1} {$round <= $::env(CLOCK_TRUNK_STRAY_ROUNDS)} {incr round} {
    set blockages {}
    set nets {}
    foreach net [clock_trunk_nets] {
      set strays [trunk_strays $net]
      if {![llength $strays]} {
        continue
      }
      lappend nets $net
      foreach stray $strays {
        lassign $stray x1 y1 x2 y2
        foreach layer $::env(CLOCK_TRUNK_FRAME_LAYERS) {
          lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        }
      }
    }
    puts "clock trunks: round $round, [llength $nets] nets with wire off the trunk layers outside their cells[expr {[llength $nets] ? ": [join [lmap net $nets {$net getName}] {, }]" : ""}]"
    if {![llength $nets]} {
      return
    }
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -or_seed $::env(ROUTE_SEED)
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    detailed_route -output_drc $drc_report -or_seed $::env(ROUTE_SEED)
  }
  foreach net [clock_trunk_nets] {
    if {[llength [trunk_strays $net]]} {
      stop_flow "clock trunk [$net getName] still has wire off the trunk layers outside its cells"
    }
  }
}

proc unframe_trunk_cells {} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  return $removed
}

proc frame_trunk_cells {trunks} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  unframe_trunk_cells

  # Supply shapes on the framed layers, in columns, so that frames stop at them
  set column [expr {20 * [$block getDbUnitsPerMicron]}]
  set supplies [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
          set name [[$shape getTechLayer] getName]
          if {$name ni $::env(CLOCK_TRUNK_FRAME_LAYERS)} {
            continue
          }
          for {set index [expr {[$shape xMin] / $column}]} {$index <= [$shape xMax] / $column} {incr index} {
            dict lappend supplies $name,$index [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }

  set cells [trunk_cells $trunks]
  set frames 0
  foreach name $::env(CLOCK_TRUNK_FRAME_LAYERS) {
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    dict for {cell_name inst} $cells {
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set sides [list \
        [list [expr {$x1 - $width}] [expr {$y1 - $width}] $x1 [expr {$y2 + $width}]] \
        [list $x2 [expr {$y1 - $width}] [expr {$x2 + $width}] [expr {$y2 + $width}]] \
        [list $x1 [expr {$y1 - $width}] $x2 $y1] \
        [list $x1 $y2 $x2 [expr {$y2 + $width}]]]
      foreach side $sides {
        foreach piece [clip_frame $side $supplies $name $column] {
          set obstruction [odb::dbObstruction_create $block $layer {*}$piece $inst]
          $obstruction setMinSpacing 0
          incr frames
        }
      }
    }
  }
  puts "clock trunks: [dict size $cells] cells framed on [join $::env(CLOCK_TRUNK_FRAME_LAYERS) { and }], $frames obstructions"
}

# CLOCK NETS AND ANTENNAS
# An antenna cure may hang a gate with an open output on a net in place of many
# diodes. On a leaf clock net that gate passes the clock on, so the net becomes a
# trunk after its routing rule was given. Clock nets are therefore dont_touch from the
# first cure on, which the cures pass over; check_antennas still counts them.
proc protect_clock_nets {} {
  set protected 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr protected
    }
  }
  puts "clock nets: $protected more set dont_touch ahead of the antenna cures"
}

# REPORTS
proc report_stage {stage} {
  with_output_to_variable text {
    report_wns
    report_tns
    report_worst_slack -min
    report_tns -min
    foreach scene {func_slow func_fast shift_slow shift_fast} {
      puts "scene $scene"
      report_check_types -scenes $scene -max_delay -min_delay -recovery -removal
      report_clock_latency -scenes $scene
    }
    report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew cap fanout} -digits 3
    foreach scene {func_fast shift_slow shift_fast} {
      report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set file [open $::env(REPORTS_DIR)/$stage.rpt w]
  puts $file $text
  close $file
  puts [join [lrange [split $text "\n"] 0 60] "\n"]
}

# HIDDEN CONTACTS
# Router vias whose contact overlaps a contact that a cell's GDS holds and its LEF leaves
# out, without matching it. Their union is longer than the kit's contact (ct.1_b: four in
# run 40, each on the li1 port of SET_B of a sdfstp cell).
proc hidden_contact_boxes {} {
  set block [ord::get_db_block]
  set contacts [dict create]
  set file [open $::env(HIDDEN_CONTACTS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} {
      dict lappend contacts [lindex $line 0] [lrange $line 1 4]
    }
  }
  close $file
  if {![dict size $contacts]} {
    stop_flow "no hidden contacts in $::env(HIDDEN_CONTACTS)"
  }

  # Boxes in the block, in buckets of 10 um
  set boxes [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $contacts $master]} {
      continue
    }
    set bbox [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach contact [dict get $contacts $master] {
      lassign $contact x1 y1 x2 y2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      set box [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
        [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
      dict lappend boxes [expr {[lindex $box 0] / 10000}],[expr {[lindex $box 1] / 10000}] $box
    }
  }
  return $boxes
}

proc hidden_contact_clashes {boxes} {
  set block [ord::get_db_block]
  set clashes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach cut [$via getBoxes] {
        set layer [$cut getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "mcon"} {
          continue
        }
        set cx1 [expr {$x + [$cut xMin]}]
        set cy1 [expr {$y + [$cut yMin]}]
        set cx2 [expr {$x + [$cut xMax]}]
        set cy2 [expr {$y + [$cut yMax]}]
        set buckets {}
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            lappend buckets [expr {$cx1 / 10000 + $dx}],[expr {$cy1 / 10000 + $dy}]
          }
        }
        foreach bucket $buckets {
          if {![dict exists $boxes $bucket]} {
            continue
          }
          foreach box [dict get $boxes $bucket] {
            lassign $box hx1 hy1 hx2 hy2
            set overlaps [expr {$cx1 < $hx2 && $hx1 < $cx2 && $cy1 < $hy2 && $hy1 < $cy2}]
            set same [expr {$cx1 == $hx1 && $cy1 == $hy1 && $cx2 == $hx2 && $cy2 == $hy2}]
            if {$overlaps && !$same} {
              lappend clashes [list $net $box]
            }
          }
        }
      }
    }
  }
  return $clashes
}

# Each clash's net is routed again with a contact blockage over the hidden contact and
# its spacing, so that the router reaches the pin another way.
proc repair_hidden_contacts {drc_report} {
  set block [ord::get_db_block]
  set mcon [[ord::get_db_tech] findLayer mcon]
  set margin [expr {int($::env(HIDDEN_CONTACT_MARGIN) * [$block getDbUnitsPerMicron])}]
  set boxes [hidden_contact_boxes]
  set clashes [hidden_contact_clashes $boxes]
  puts "hidden contacts: [llength $clashes] router contacts overlap one[expr {[llength $clashes] ? ": [join [lmap clash $clashes {[lindex $clash 0] getName}] {, }]" : ""}]"
  if {![llength $clashes]} {
    return
  }
  set blockages {}
  set nets [dict create]
  foreach clash $clashes {
    lassign $clash net box
    lassign $box x1 y1 x2 y2
    lappend blockages [odb::dbObstruction_create $block $mcon \
      [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    dict set nets [$net getName] $net
  }
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -or_seed $::env(ROUTE_SEED)
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  detailed_route -output_drc $drc_report -or_seed $::env(ROUTE_SEED)
  set left [hidden_contact_clashes $boxes]
  if {[llength $left]} {
    stop_flow "[llength $left] router contacts still overlap a hidden contact"
  }
  puts "hidden contacts: [dict size $nets] nets routed again, none left"
}
