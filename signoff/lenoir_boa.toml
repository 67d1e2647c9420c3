include = "signoff/lenoir_boa.limits.toml"
design = "design.json"

patience = 3

# A run of record can judge a copy of the flow's results: -D layout=build/NAME
[vars]
layout = "build/flow"
synthesis = "build/flow/results/ihp-sg13g2/lenoir_boa/base"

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
sdc = ["sdc/lenoir_boa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lenoir_boa_shift.sdc"]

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
reason = "held by the core from before its acknowledge rises until the request falls; reg_port captures it on its synchronized acknowledge"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before the grid and stitches nine chains after placement"
