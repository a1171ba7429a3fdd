include = ["signoff/tomintoul.limits.toml", "signoff/tomintoul.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
