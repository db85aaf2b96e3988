# Tuberose-OTR chip top with its pad ring and four channel groups
include = "signoff/tuberose.limits.toml"
design = "designs/tuberose.json"
patience = 4

[files]
synth = "build/flow/tuberose/1_synth.v"
odb = "build/flow/tuberose/6_final.odb"
gds = "build/flow/tuberose/6_final.gds"

# Corners, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/tuberose_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tuberose_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "channel_group"
lef = "build/flow/channel_group/channel_group.lef"
gds = "build/flow/channel_group/6_final.gds"
lib = { slow = "build/flow/channel_group/channel_group_slow.lib", typical = "build/flow/channel_group/channel_group_typ.lib", fast = "build/flow/channel_group/channel_group_fast.lib" }

# Asynchronous inputs and crossings
[[crossing]]
scheme = "synchroniser"
from = ["TACH"]
reason = "tach inputs are asynchronous pins, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["RESET_N"]
modes = ["func"]
reason = "RESET_N is asserted asynchronously and released through a synchronizer in each domain"
