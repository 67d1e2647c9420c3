kind = "block"
kit = "ihp-sg13g2"
cells = 33000                       # the planned 33,000 placed cells

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.30                    # 137 MHz
uncertainty_ns = [0.05, 0.219]      # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0                    # 50 MHz register port clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "prof_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.3]               # rec_ready, held to the record port's budget
output_ns = [0.0, 3.3]

[[timing.port]]
name = "drv_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# POWER AND LAYERS

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# GOALS

[[goal]]
figure = "bench_frame_cycles"       # 256 rows of 256 pixels at four pixels a cycle
max = 16384

[[goal]]
figure = "tracking_margin_cycles"   # tracking and filtering end within the following frame
value = "bench_frame_cycles - bench_update_cycles"
min = 0

[[goal]]
figure = "bench_profile_latency"
max = 15

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.99
max = 5.01

[[goal]]
figure = "macro_area_um2"           # two 256x48 and two 256x32 SRAMs
min = 240000

[[goal]]
figure = "die_area_um2"             # outline of 2,547.30 x 509.46 um, from 53% starting utilization
min = 1297000
max = 1298500
