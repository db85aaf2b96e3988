# Tuberose-OTR chip top with its pad ring and four channel groups
include = "signoff/tuberose.limits.toml"
design = "designs/tuberose.json"
# Every tool's time-out is multiplied by this. The rtl check took 635 s alone on run 70's top, and in that run's
# full sign-off, beside the flow's scripts, it read the RTL a second, optimised way 52 minutes in and failed to
# pair the recoded registers (runs/rtl_check_top.rst).
patience = 8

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

# Supply feed points at the pads
# Written by scripts/pad_sources.tcl from the top's database: the TopMetal2 strap nearest each supply pad.
[power]
sources.VDD = [["TopMetal2", 3725.98, 404.10], ["TopMetal2", 3640.38, 3404.10], ["TopMetal2", 485.00, 3493.76], ["TopMetal2", 3560.00, 3493.76], ["TopMetal2", 498.00, 331.60], ["TopMetal2", 3550.00, 331.60], ["TopMetal2", 407.46, 454.10], ["TopMetal2", 326.66, 3354.10]]
sources.VSS = [["TopMetal2", 3696.26, 479.10], ["TopMetal2", 3696.26, 3329.10], ["TopMetal2", 690.00, 3478.76], ["TopMetal2", 3355.00, 3478.76], ["TopMetal2", 716.00, 346.60], ["TopMetal2", 3332.00, 346.60], ["TopMetal2", 369.66, 679.10], ["TopMetal2", 339.66, 3129.10]]

# Scan
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
stage = "layout"
reason = "the top's flops become scan flops at the floorplan and are stitched into eight segments behind the copies' chains after global placement, so in test mode TX_D[7:0] carry the top segments' last flops where the RTL gives the copies' scan outputs; the netlists are compared in functional mode, and make scan flushes every chain through TX_D in test mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan segment passes from the host clock root to the later core root"

# Pins with limits that nothing meets
[[timing.macro_pin]]
name = ["u_coefficient_bank.u_sram_a.u_macro/A_DOUT", "u_coefficient_bank.u_sram_b.u_macro/A_DOUT"]
reason = "the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, which no wire meets"

[[timing.macro_pin]]
name = ["g_tx_d*.u_pad.u_cell/pad", "u_pad_tx_*.u_cell/pad"]
reason = "the TX pads drive the board's 10 pF, above the output pad's own capacitance limit but within its delay tables"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_host_receiver.write_pointer", "u_host_receiver.write_count[4]", "u_host_fifo_read.read_pointer", "u_host_fifo_read.read_count[4]"]
reason = "the host FIFO's Gray write and read pointers, with their wrap bits, each cross into the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_receiver.overflow_toggle", "u_host_fifo_read.read_ready", "u_adc_receiver.slot_toggle"]
reason = "the host overflow toggle, the reader's ready level and the ADC slot toggle are single bits, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_packet_decoder.adc_reset_request"]
modes = ["func"]
reason = "the decoder's ADC reset request joins RESET_N ahead of the ADC domain's reset synchronizer, which asserts at once and releases through its two stages"

[[crossing]]
scheme = "qualified"
from = ["u_host_receiver.storage"]
reason = "host FIFO words, read by the core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_adc_receiver.slot_samples", "u_adc_receiver.slot_number", "u_adc_receiver.slot_reframe"]
reason = "the ADC slot is held from one slot toggle to the next, and the handover takes it only on the synchronized toggle"

# Port registers of the shift mode
[[timing.offset]]
name = ["u_host_receiver.byte_in*", "u_host_receiver.storage*", "u_output_link.tx_data*", "u_output_link.tx_valid*", "u_output_link.response_sent*", "u_adc_receiver.*"]
reason = "the host receiver's registers take HOST_D on the host root beside the north pads, the ADC receiver's registers take ADC_D and ADC_FS on the ADC root in the band's north-west corner by the west pads, and the TX port registers drive TX_D on the TX root beside the east pads, with the flag of a response's last word that they load beside it; each root is built for its functional clock's pin timing, so on SCAN_CLK they stand apart from each other and from the core root, within the shift SDC's 16 ns budgets and the idle inputs' 10 ns bound"
