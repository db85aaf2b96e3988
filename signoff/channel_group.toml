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
