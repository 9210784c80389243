include = "signoff/prd_ant_150.limits.toml"
design = "designs/prd_ant_150.json"

[files]
synth = "build/trial150/build/prd_ant/synth.v"
def = "build/trial150/build/prd_ant/5_final.def"
gds = "build/trial150/build/prd_ant/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prd_ant_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prd_ant_150.sdc"]

# partition boundary budgets of the grade, derived in the run record of the partition's 150 MHz trial
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains after placement"

# the report queue is outside the partition, but the top's bench runs it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
density = true

# spare pins for a metal-only change
[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare outputs for a metal-only change, driven by the tie-low cell of the spare island beside the pin field until a change uses one"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs for a metal-only change; they end on inputs of the spare island beside the pin field, whose outputs are open"
