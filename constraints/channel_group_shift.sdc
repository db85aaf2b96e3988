# Channel group partition, scan shift mode

if {[info procs ::at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}

# Mode
# Scan enable and test mode come from the top's SCAN_EN and TEST_MODE pads, which the tester holds high in shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_test_mode]

# Scan clock
create_clock -name SCAN_CLK -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# The top's registers are on SCAN_CLK too in shift, so the functional ports keep their functional budgets. The
# chains enter and leave on scan_in and scan_out and get the same split of the period.
set outside [at_mean_arrival SCAN_CLK]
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
