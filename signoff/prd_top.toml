include = ["signoff/prd_top.limits.toml", "signoff/prd_top.common.toml"]
design = "design.json"

[files]
synth = "build/prd_top/synth.v"
def = "build/prd_top/5_final.def"
gds = "build/prd_top/5_final.gds"
