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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the flops become scan flops at the floorplan and are stitched into two chains after global placement, so scan_out, tied low in the RTL, is driven by the chains"

[[allow]]
what = "unread_input"
names = ["scan_test_mode"]
reason = "the copy's clock gates open on scan_en in shift, so the test mode pin of the plan's port table has no load inside the copy"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets that the top gives the copy, against the mean clock arrival
[[timing.port]]
name = ["rst_n"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = ["cfg_*", "sample_*", "instant_*", "coef_*", "scan_in"]
input_ns = [0.5, 6.0]

[[timing.port]]
name = ["result_*", "status_*", "scan_out"]
output_ns = [0.0, 6.0]
load_ff = 20

# SRAM read data pins
[[timing.macro_pin]]
name = ["u_ring.u_ring_a.u_macro/A_DOUT", "u_ring.u_ring_b.u_macro/A_DOUT", "u_chain.u_state.u_macro/A_DOUT"]
reason = "the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, which no wire meets"
