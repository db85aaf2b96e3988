# Channel group partition, hardened once and placed four times
include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

[files]
synth = "build/flow/channel_group/1_synth.v"
odb = "build/flow/channel_group/6_final.odb"
gds = "build/flow/channel_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/channel_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_group_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets that the top gives the copy, against the mean clock arrival
[[timing.port]]
name = ["rst_n", "cfg_*", "sample_*", "instant_*", "coef_*", "scan_in"]
input_ns = [0.5, 6.0]

[[timing.port]]
name = ["result_*", "status_*", "scan_out"]
output_ns = [0.0, 6.0]
load_ff = 20
