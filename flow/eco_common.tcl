# PROCEDURES OF THE RELEASE 1.1 ECO STAGES
# The ECO keeps every cell of the routed 1.0 database where it is and as it is: repair
# may only add buffers, and legalization moves only cells that the ECO made.

# Name, master, placement status and place of every cell
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
      [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells of the snapshot are made dont_touch for repair, which then buffers their nets
# but neither resizes nor moves them; eco_release undoes it.
proc eco_hold {block cells} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc eco_release {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Legalization with every cell of the snapshot locked, whatever its status; returns the
# cells that are not in the snapshot.
proc eco_legalize {block cells} {
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      if {[$inst getPlacementStatus] ni {FIXED LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 1]
    }
  }
  check_placement -verbose
  return $added
}

# Cells whose master differs from the snapshot's: none should
proc eco_resized {block cells} {
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized "$name [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]"
    }
  }
  return $resized
}

# Worst setup and hold paths into each root pin of the cones
proc eco_root_paths {roots file_name} {
  with_output_to_variable text {
    foreach root $roots {
      set pin [get_pins [lindex $root 0]/[lindex $root 1]]
      report_checks -path_delay max -scenes func_slow -to $pin -fields {slew cap fanout} -digits 3
      report_checks -path_delay min -scenes func_fast -to $pin -fields {slew cap fanout} -digits 3
    }
  }
  set file [open $file_name w]
  puts $file $text
  close $file
}
