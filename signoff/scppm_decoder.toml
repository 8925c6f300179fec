include = "signoff/scppm_decoder.common.toml"
design = "design.json"

# RELEASE 1.0
[files]
synth = "build/flow/synth/scppm_decoder.v"
def = "build/flow/results/13_eco.def"
gds = "build/flow/handoff/scppm_decoder.gds"
