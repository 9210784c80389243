include = ["signoff/prd_top_150.limits.toml", "signoff/prd_top_150.common.toml"]
design = "designs/prd_top_150.json"

[files]
synth = "build/trial150/build/prd_top/synth.v"
def = "build/trial150/build/prd_top/5_final.def"
gds = "build/trial150/build/prd_top/5_final.gds"
