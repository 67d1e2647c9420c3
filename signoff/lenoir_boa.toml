include = "signoff/lenoir_boa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/lenoir_boa/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
