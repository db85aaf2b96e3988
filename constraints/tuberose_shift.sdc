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
# The TX_CLK root mux selects SCAN_CLK in test mode, so the TX_CLK pin carries SCAN_CLK in shift. It is declared as a
# clock there, from the mux output, found from the pad back through the tree's buffers like the functional TX_CLK.
proc tx_clock_root {} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets TX_CLK]] -filter "ref_name =~ sg13g2_IOPad*"]
  set load [get_pins -of_objects $pad -filter "direction == input"]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return $driver
    }
    set load [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set tx_root [tx_clock_root]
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
# is captured on purpose. They still reach register inputs, so they are bounded as asynchronous inputs without a
# hold check. The zero delay on SCAN_CLK only gives OpenSTA an arrival to start from.
set idle_inputs [get_ports {ADC_D[*] ADC_FS HOST_VLD TACH[*] RESET_N}]
set_input_delay -clock SCAN_CLK 0.0 $idle_inputs
set_max_delay 10.0 -ignore_clock_latency -from $idle_inputs
set_false_path -hold -from $idle_inputs

# Functional paths between clock roots
# In shift every register's scan enable selects its scan input, so the functional paths from the host and ADC
# receivers' registers into the core root's host FIFO reader, packet decoder and ADC handover carry nothing that
# is captured. The host and ADC roots are built at their pads for their own clocks and take SCAN_CLK up to 3 ns
# before the core root's registers, which such a short path would read as a hold miss. The hold check of
# these paths is dropped at the registers' functional D pins, in this mode only; their setup check stays. The scan shift
# simulation of the final netlists (make scan) flushes a pseudo-random pattern through every chain and compares
# every bit that comes out, so each register on a chain is seen to take its scan input in shift. The chains' own
# steps between roots pass through lock-up latches and keep their hold checks.
set_false_path -hold -from [get_pins {u_host_receiver.*/CLK u_adc_receiver.*/CLK}] \
  -to [get_pins {u_host_fifo_read.*/D u_packet_decoder.*/D u_adc_handover.*/D}]
