# Modes, macros, port budgets, allowances and crossings of the 150 MHz grade

patience = 3

[[mode]]
name = "func"
sdc = ["constraints/prd_top_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prd_top_150.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "prd_ant"
lef = "build/trial150/build/prd_ant/abstract/prd_ant.lef"
gds = "build/trial150/build/prd_ant/5_final.gds"
lib = { slow = "build/trial150/build/prd_ant/abstract/prd_ant_slow.lib", typical = "build/trial150/build/prd_ant/abstract/prd_ant_typ.lib", fast = "build/trial150/build/prd_ant/abstract/prd_ant_fast.lib" }

# scan and test ports: 2.0 ns on the tester side outside shift mode, a board
# and wire delay that does not follow the core clock, and a quarter of the
# 40 ns shift period in shift mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["func"]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains after placement"

# the functional budgets hold in shift mode too, since the SDC keeps them
[[timing.port]]
name = "smp*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "frame_strobe"
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "rpt_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["shift"]

# clocks and resets: driver and load only
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are word aligned, and no register has a field above bit 25"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied off) where a scan chain passes from a partition to the top's registers, so that shift keeps hold across the two clock trees"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.request"]
reason = "four-phase APB request and acknowledge between pclk and clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.data_out", "u_apb_reset.u_sync.stage1"]
modes = ["func"]
reason = "APB reset, asynchronous assertion and release synchronized to pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_seen.released", "u_core_reset.u_sync.data_out", "u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "core reset, synchronized to clk for the core and to pclk so that the bridge sees the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_address", "u_apb.access_write", "u_apb.access_write_data"]
reason = "held in the pclk domain while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clk_error", "u_apb.clk_read_data"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "held in the clk domain while the synchronized acknowledge is high"

[decks]
density = true
