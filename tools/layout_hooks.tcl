# LAYOUT TOOL HOOKS
# The later layout stages call these where they need what laypnr has beyond
# OpenROAD's commands. A tool without them gets the plain forms in flow/backend.tcl.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and aims
# its leaves at -max_slew. At 10.666 ns it still launched the memory test's 139
# registers 0.35 ns early, spending skew on timing within its own reading of the
# bound, so it builds without looking at the data paths.
proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -apply_ndr none -no_timing
}

# laypnr holds single nets to a layer range in the detailed router as well.
proc hold_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets [$net getName]]
}
