# Channel group partition, functional mode

if {[info procs ::at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}

# Mode
# Scan enable and test mode come from the top's SCAN_EN and TEST_MODE pads, which are low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_test_mode]

# Core clock
create_clock -name CORE_CLK -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CORE_CLK]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Every input, the clock included, is driven as from a top-level buffer beside the pin. The load stands for the
# top's receiving buffer and a short stub of wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every port is registered on both sides and the top spends up to 6.0 ns of the period on the spine, which is about
# 1.8 mm to the upper copies. The copy keeps the other 4.0 ns, so its port registers sit near the pins.
set outside [at_mean_arrival CORE_CLK]
set inputs [get_ports {cfg_* sample_* instant_* coef_* scan_in[*]}]
set_input_delay {*}$outside -max 6.0 $inputs
set_input_delay {*}$outside -min 0.5 $inputs

set outputs [get_ports {result_* status_* scan_out[*]}]
set_output_delay {*}$outside -max 6.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Reset
# The datapath reset leaves its synchronizer at the spine's mouth and reaches every copy's pin within 3.0 ns, so
# the copy keeps 7.0 ns for its own reset tree of some 2,000 flops.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.5 [get_ports rst_n]
