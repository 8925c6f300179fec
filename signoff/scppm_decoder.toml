include = "signoff/scppm_decoder.common.toml"
design = "design.json"

[files]
synth = "build/flow/synth/scppm_decoder.v"
def = "build/flow/results/13_eco.def"
gds = "build/flow/handoff/scppm_decoder.gds"

# TARGETS OF RELEASE 1.2
# Power at the workload, typical corner, with the SRAM ports and merge tables gated and
# the interleaver's inner side on its unit clock; the read-data registers were left
# ungated (release 1.1: 137.57 mW)
[[goal]]
figure = "power_mw"
max = 115
