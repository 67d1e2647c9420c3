include = "signoff/lenoir_boa.limits.toml"
name = "lenoir_boa-memtest"
design = "eco/design.json"

patience = 3

# The memory test and the bank choice at the swap, brought into release 1.0's routed database by the ECO in eco/
# (release 1.5).
# A run of record can judge a copy of the ECO's results: -D layout=build/NAME
[vars]
layout = "build/eco/flow"
synthesis = "build/eco/synth/results/ihp-sg13g2/lenoir_boa/base"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/lenoir_boa_func.sdc", "eco/memtest.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lenoir_boa_shift.sdc", "eco/memtest.sdc"]

# The scan ports have no budget in the requirements; the specification gives them a quarter of the shift period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 15, and the interface note has writes ignore those bits"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ack", "u_reg_port.core_req"]
reason = "four-phase request and acknowledge levels of the register port, each through a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1_q", "u_reg_reset.stage2_q"]
modes = ["func"]
reason = "outside pin, asserted at once and released through the register port's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func"]
reason = "outside pin, asserted at once and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reg_port.u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "the core reset reaches clk_reg only through this sync_2ff, for its assertion and its release"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to = ["u_reg_file.access_write", "u_reg_file.access_address", "u_reg_file.access_data"]
reason = "held by reg_port from before the request rises until the acknowledge; the core captures them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held by the core from before its acknowledge rises until the request falls; reg_port captures it on its synchronized acknowledge. The memory test's read data joins the register through its hold term one core cycle after the load, two clk_reg periods before reg_port can take it (specification, Memory test)"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before the grid and stitches nine chains after placement"

# POWER

# The chip's TopMetal2 grid feeds each TopMetal1 strap at two points or more, no feed more than 127 um from a
# strap end and none more than 255 um from the next. The drop is judged at the sparsest such feed: every strap
# at a quarter and three quarters of its length (y 129.0 and 380.8 um), with the straps at the grid's offset
# and pitch (VDD from x 68.2 um, VSS from x 30.4 um, every 75.6 um).
[power]
sources.VDD = [
    ["TopMetal1", 68.2, 129.0], ["TopMetal1", 68.2, 380.8], ["TopMetal1", 143.8, 129.0], ["TopMetal1", 143.8, 380.8],
    ["TopMetal1", 219.4, 129.0], ["TopMetal1", 219.4, 380.8], ["TopMetal1", 295.0, 129.0], ["TopMetal1", 295.0, 380.8],
    ["TopMetal1", 370.6, 129.0], ["TopMetal1", 370.6, 380.8], ["TopMetal1", 446.2, 129.0], ["TopMetal1", 446.2, 380.8],
    ["TopMetal1", 521.8, 129.0], ["TopMetal1", 521.8, 380.8], ["TopMetal1", 597.4, 129.0], ["TopMetal1", 597.4, 380.8],
    ["TopMetal1", 673.0, 129.0], ["TopMetal1", 673.0, 380.8], ["TopMetal1", 748.6, 129.0], ["TopMetal1", 748.6, 380.8],
    ["TopMetal1", 824.2, 129.0], ["TopMetal1", 824.2, 380.8], ["TopMetal1", 899.8, 129.0], ["TopMetal1", 899.8, 380.8],
    ["TopMetal1", 975.4, 129.0], ["TopMetal1", 975.4, 380.8], ["TopMetal1", 1051.0, 129.0], ["TopMetal1", 1051.0, 380.8],
    ["TopMetal1", 1126.6, 129.0], ["TopMetal1", 1126.6, 380.8], ["TopMetal1", 1202.2, 129.0], ["TopMetal1", 1202.2, 380.8],
    ["TopMetal1", 1277.8, 129.0], ["TopMetal1", 1277.8, 380.8], ["TopMetal1", 1353.4, 129.0], ["TopMetal1", 1353.4, 380.8],
    ["TopMetal1", 1429.0, 129.0], ["TopMetal1", 1429.0, 380.8], ["TopMetal1", 1504.6, 129.0], ["TopMetal1", 1504.6, 380.8],
    ["TopMetal1", 1580.2, 129.0], ["TopMetal1", 1580.2, 380.8], ["TopMetal1", 1655.8, 129.0], ["TopMetal1", 1655.8, 380.8],
    ["TopMetal1", 1731.4, 129.0], ["TopMetal1", 1731.4, 380.8], ["TopMetal1", 1807.0, 129.0], ["TopMetal1", 1807.0, 380.8],
    ["TopMetal1", 1882.6, 129.0], ["TopMetal1", 1882.6, 380.8], ["TopMetal1", 1958.2, 129.0], ["TopMetal1", 1958.2, 380.8],
    ["TopMetal1", 2033.8, 129.0], ["TopMetal1", 2033.8, 380.8], ["TopMetal1", 2109.4, 129.0], ["TopMetal1", 2109.4, 380.8],
    ["TopMetal1", 2185.0, 129.0], ["TopMetal1", 2185.0, 380.8], ["TopMetal1", 2260.6, 129.0], ["TopMetal1", 2260.6, 380.8],
    ["TopMetal1", 2336.2, 129.0], ["TopMetal1", 2336.2, 380.8], ["TopMetal1", 2411.8, 129.0], ["TopMetal1", 2411.8, 380.8],
    ["TopMetal1", 2487.4, 129.0], ["TopMetal1", 2487.4, 380.8],
]
sources.VSS = [
    ["TopMetal1", 30.4, 129.0], ["TopMetal1", 30.4, 380.8], ["TopMetal1", 106.0, 129.0], ["TopMetal1", 106.0, 380.8],
    ["TopMetal1", 181.6, 129.0], ["TopMetal1", 181.6, 380.8], ["TopMetal1", 257.2, 129.0], ["TopMetal1", 257.2, 380.8],
    ["TopMetal1", 332.8, 129.0], ["TopMetal1", 332.8, 380.8], ["TopMetal1", 408.4, 129.0], ["TopMetal1", 408.4, 380.8],
    ["TopMetal1", 484.0, 129.0], ["TopMetal1", 484.0, 380.8], ["TopMetal1", 559.6, 129.0], ["TopMetal1", 559.6, 380.8],
    ["TopMetal1", 635.2, 129.0], ["TopMetal1", 635.2, 380.8], ["TopMetal1", 710.8, 129.0], ["TopMetal1", 710.8, 380.8],
    ["TopMetal1", 786.4, 129.0], ["TopMetal1", 786.4, 380.8], ["TopMetal1", 862.0, 129.0], ["TopMetal1", 862.0, 380.8],
    ["TopMetal1", 937.6, 129.0], ["TopMetal1", 937.6, 380.8], ["TopMetal1", 1013.2, 129.0], ["TopMetal1", 1013.2, 380.8],
    ["TopMetal1", 1088.8, 129.0], ["TopMetal1", 1088.8, 380.8], ["TopMetal1", 1164.4, 129.0], ["TopMetal1", 1164.4, 380.8],
    ["TopMetal1", 1240.0, 129.0], ["TopMetal1", 1240.0, 380.8], ["TopMetal1", 1315.6, 129.0], ["TopMetal1", 1315.6, 380.8],
    ["TopMetal1", 1391.2, 129.0], ["TopMetal1", 1391.2, 380.8], ["TopMetal1", 1466.8, 129.0], ["TopMetal1", 1466.8, 380.8],
    ["TopMetal1", 1542.4, 129.0], ["TopMetal1", 1542.4, 380.8], ["TopMetal1", 1618.0, 129.0], ["TopMetal1", 1618.0, 380.8],
    ["TopMetal1", 1693.6, 129.0], ["TopMetal1", 1693.6, 380.8], ["TopMetal1", 1769.2, 129.0], ["TopMetal1", 1769.2, 380.8],
    ["TopMetal1", 1844.8, 129.0], ["TopMetal1", 1844.8, 380.8], ["TopMetal1", 1920.4, 129.0], ["TopMetal1", 1920.4, 380.8],
    ["TopMetal1", 1996.0, 129.0], ["TopMetal1", 1996.0, 380.8], ["TopMetal1", 2071.6, 129.0], ["TopMetal1", 2071.6, 380.8],
    ["TopMetal1", 2147.2, 129.0], ["TopMetal1", 2147.2, 380.8], ["TopMetal1", 2222.8, 129.0], ["TopMetal1", 2222.8, 380.8],
    ["TopMetal1", 2298.4, 129.0], ["TopMetal1", 2298.4, 380.8], ["TopMetal1", 2374.0, 129.0], ["TopMetal1", 2374.0, 380.8],
    ["TopMetal1", 2449.6, 129.0], ["TopMetal1", 2449.6, 380.8], ["TopMetal1", 2525.2, 129.0], ["TopMetal1", 2525.2, 380.8],
]

# ECO

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_banks.u_bank_a.u_macro_*", "u_banks.u_bank_b.u_macro_*", "u_records.u_queue_low.u_macro_*", "u_records.u_queue_high.u_macro_*"]
reason = "the tie cells named after the macros held the BIST pins low and go where the memory test drives them"

# The ceiling was set for release 1.1's patch at twice its estimate of 953 cells (the test module as synthesized
# alone, 742 cells less its 61 ABC buffers; the 30 bank read registers that release 1.0's synthesis dropped, with
# a tie cell each; 33 gates at the pixel abort and the read data; a buffer beside each of the 179 released
# registers that the module read) and is kept for release 1.2. Release 1.2's patch brings 800 cells of the test
# module less its 29 ABC buffers, the same 60 register and tie cells and 33 gates, a clock gate for the restored
# registers and 209 select gates and tap buffers, 1,103 cells; the rest is clock gate copies and buffers on the
# long new nets.
[[goal]]
figure = "cells_added"
max = 1906

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO may add at most 0.3 mW of workload power, and its worst setup and hold slack may be no worse than
# release 1.0's. The bounds are release 1.0's figures from its run of record (run 008: power 56.982078 mW, setup
# +0.125092 ns at func slow, hold +0.014828 ns at func fast), which every rebuild of release 1.0 repeats exactly.
[[goal]]
figure = "power_mw"
max = 57.282078

[[goal]]
figure = "setup_slack_ns"
min = 0.125092

[[goal]]
figure = "hold_slack_ns"
min = 0.014828
