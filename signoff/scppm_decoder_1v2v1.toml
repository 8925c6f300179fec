include = "signoff/scppm_decoder.common.toml"
# The patched copy of the RTL (eco/reset_bypass.patch on rtl/), made by make
design = "build/eco_1v2v1/design.json"

# RELEASE 1.2.1: THE METAL-ONLY ECO ON THE ROUTED 1.2 DATABASE
# equiv compares the ECO netlist with the synthesis of the patched copy.
[files]
synth = "build/eco_1v2v1/flow/synth/scppm_decoder.v"
def = "build/flow/results/15_spare_route.def"
gds = "build/flow/handoff_1v2v1/scppm_decoder.gds"

# What the ECO keeps of the routed 1.2 database: every cell, fill included, in its
# place, so the change lies in the metal alone
[frozen]
start = "build/flow/results/13_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# TARGETS OF 1.2.1
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.2's power goal, which the ECO does not change
[[goal]]
figure = "power_mw"
max = 115
