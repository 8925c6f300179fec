include = "signoff/scppm_decoder.common.toml"
# The patched copy of the RTL (eco/loader_clock_gate.patch on rtl/), made by make
design = "build/eco/design.json"

# RELEASE 1.1: THE LOADER CLOCK-GATE ECO ON THE ROUTED 1.0 DATABASE
# equiv compares the ECO netlist with the synthesis of the patched copy.
[files]
synth = "build/eco/flow/synth/scppm_decoder.v"
def = "build/flow/results/15_eco_route.def"
gds = "build/flow/handoff_1v1/scppm_decoder.gds"

# What the ECO keeps of the routed 1.0 database
[frozen]
start = "build/flow/results/13_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_37426_", "_37427_", "_37428_", "_37458_", "_37465_", "_37466_", "_37467_", "_37468_", "remap17618", "rebuffer3936"]
reason = "the ten gates of the 1.0 enable of u_loader_gate (loader_clock_enable | loader_active | s_valid | ~rst_n) that drive nothing once its GATE pin reads the new cone (loader_active | s_valid | ~rst_n); the ECO removes them"

# TARGETS OF 1.1
# Power at the workload, typical corner, below release 1.0's 138.347 mW (run 13)
[[goal]]
figure = "power_mw"
max = 138.3
