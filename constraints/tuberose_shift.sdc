# Tuberose-OTR chip top, scan shift mode

if {[info procs ::at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}

# Mode
# Test mode selects SCAN_CLK at every clock root and scan enable opens every clock gate and puts every chain in
# shift. The tester holds both high for the whole pattern.
set_case_analysis 1 [get_ports TEST_MODE]
set_case_analysis 1 [get_ports SCAN_EN]

# Scan clock
create_clock -name SCAN_CLK -period 40.0 [get_ports SCAN_CLK]
set_clock_uncertainty -setup 0.3 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]

# Forwarded scan clock
# The TX_CLK root mux selects SCAN_CLK in test mode, so the TX_CLK pin carries SCAN_CLK in shift. We declare it as a
# clock there, found as the driver of the pad's core input like the functional TX_CLK.
set tx_pad [get_cells -of_objects [get_pins -of_objects [get_nets TX_CLK]] -filter "ref_name =~ sg13g2_IOPad*"]
set tx_pad_input [get_pins -of_objects $tx_pad -filter "direction == input"]
set tx_root [get_pins -of_objects [get_nets -of_objects $tx_pad_input] -filter "direction == output"]
create_generated_clock -name TX_CLK_PIN -source $tx_root -master_clock SCAN_CLK -combinational [get_ports TX_CLK]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {TX_D[*] TX_VLD TX_CLK}]
set_max_fanout 8 [current_design]

# Scan inputs, north edge
set scan_inputs [get_ports {HOST_D[*]}]
set_input_delay -clock SCAN_CLK -max 16.0 $scan_inputs
set_input_delay -clock SCAN_CLK -min 0.0 $scan_inputs

# Scan outputs, east edge
set scan_outputs [get_ports {TX_D[0] TX_D[1] TX_D[2] TX_D[3] TX_D[4] TX_D[5] TX_D[6] TX_D[7]}]
set_output_delay -clock SCAN_CLK -max 16.0 $scan_outputs
set_output_delay -clock SCAN_CLK -min 0.0 $scan_outputs

# Functional inputs in shift
# In shift every register takes its scan input, so the ADC, host valid, tach and reset pins carry nothing that
# is captured on purpose. They still reach register inputs, so we bound them as asynchronous inputs and drop the
# hold check. The zero delay on SCAN_CLK only gives OpenSTA an arrival to start from.
set idle_inputs [get_ports {ADC_D[*] ADC_FS HOST_VLD TACH[*] RESET_N}]
set_input_delay -clock SCAN_CLK 0.0 $idle_inputs
set_max_delay 10.0 -ignore_clock_latency -from $idle_inputs
set_false_path -hold -from $idle_inputs
