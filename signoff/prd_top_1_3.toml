include = ["signoff/prd_top.limits.toml", "signoff/prd_top.common.toml"]
design = "build/eco13/design.json"

# The patched RTL's synthesis is the reference, and the change stage writes
# the layout beside release 1.2's.
[files]
synth = "build/prd_top_1_3/synth.v"
def = "build/prd_top_1_3/5_final.def"
gds = "build/prd_top_1_3/5_final.gds"

# metal-only change on release 1.2's routed top
[frozen]
start = "build/prd_top/5_final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[power]
workload = "+test=workload +cases=build/eco13/src/tests/cases"
