# The hand-off rule script is run as the chip top runs it, in a session with no flow
# settings, on a database before its rules stage. Its reserved-track obstructions are
# then written out, for comparison with those of the flow's own rules stage.
set block_file $::env(CHECK_LAYOUT)
set boxes_file $::env(CHECK_BOXES)

# DATABASE
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $block_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RULES
if {[info exists ::env(CHECK_SCRIPT)]} {
  if {[catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "FAIL rules-script: the script stopped: $message"
    exit 1
  }
  set ndr [$block findNonDefaultRule clock_trunk]
  if {$ndr eq "NULL"} {
    puts "FAIL rules-script: no clock_trunk rule in the database"
    exit 1
  }
  foreach name {met3 met4} {
    set layer [$tech findLayer $name]
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL" || [$rule getSpacing] != 2 * [$layer getSpacing]} {
      puts "FAIL rules-script: the clock_trunk rule does not double the spacing on $name"
      exit 1
    }
  }
}

# RESERVED-TRACK OBSTRUCTIONS
set lines {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "met4"} {
    lappend lines "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set file [open $boxes_file w]
puts $file [join [lsort $lines] \n]
close $file
puts "rules-script: [llength $lines] met4 obstructions in [file tail $block_file]"
