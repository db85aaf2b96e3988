# Tuberose-OTR chip top, functional mode

if {[info procs ::at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}

# Mode
# Test mode and scan enable are board straps, low in functional operation.
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]

# Core clock
create_clock -name CORE_CLK -period 10.0 [get_ports CORE_CLK]
set_clock_uncertainty -setup 0.3 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CORE_CLK]

# TX clock
# The TX_CLK root mux in clock_reset passes the divider register's output to the TX_CLK pad and to the output
# link's port registers. The divided clock stands on the mux output, so that it reaches both branches. The mux is
# found from the pad's core input, back through the buffers and delay cells that the clock tree puts in front of
# the pad, so that the constraint follows the netlist rather than an instance name. A generated clock on the
# divider's own output would stop the clock tree builder.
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
create_generated_clock -name TX_CLK -source [get_ports CORE_CLK] -divide_by 2 $tx_root
set_clock_uncertainty -setup 0.3 [get_clocks TX_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks TX_CLK]

# The host sees TX_CLK at its pin, so the output budgets count from the forwarded copy there.
create_generated_clock -name TX_CLK_PIN -source $tx_root -master_clock TX_CLK -combinational [get_ports TX_CLK]
set_clock_uncertainty -setup 0.3 [get_clocks TX_CLK_PIN]
set_clock_uncertainty -hold 0.05 [get_clocks TX_CLK_PIN]

# ADC clock
create_clock -name ADC_DCLK -period 38.147 [get_ports ADC_DCLK]
set_clock_uncertainty -setup 0.3 [get_clocks ADC_DCLK]
set_clock_uncertainty -hold 0.05 [get_clocks ADC_DCLK]

# Host clock
create_clock -name HOST_CLK -period 20.0 [get_ports HOST_CLK]
set_clock_uncertainty -setup 0.3 [get_clocks HOST_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks HOST_CLK]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {TX_D[*] TX_VLD TX_CLK}]
set_max_fanout 8 [current_design]

# ADC interface, west edge
set adc_inputs [get_ports {ADC_D[*] ADC_FS}]
set_input_delay -clock ADC_DCLK -max 17.0 $adc_inputs
set_input_delay -clock ADC_DCLK -min 2.0 $adc_inputs

# Host interface, north edge
set host_inputs [get_ports {HOST_D[*] HOST_VLD}]
set_input_delay -clock HOST_CLK -max 9.0 $host_inputs
set_input_delay -clock HOST_CLK -min 2.0 $host_inputs

# HOST_D also reaches the copies' scan inputs, through AND gates with the scan enable, which the case analysis above
# holds low, so no path leads from HOST_CLK into the copies in this mode.

# Output link, east edge
set tx_outputs [get_ports {TX_D[*] TX_VLD}]
set_output_delay -clock TX_CLK_PIN -max 8.0 $tx_outputs
set_output_delay -clock TX_CLK_PIN -min -1.0 $tx_outputs

# Asynchronous inputs
# TACH and RESET_N have no clock and each enters through a two-stage synchronizer. The bound keeps the wire to the first
# stage short, and the hold check is dropped, which has no meaning without a launching clock. OpenSTA
# times a path only from a port with an arrival, so each gets a zero delay on CORE_CLK, which the bound overrides.
set async_inputs [get_ports {TACH[*] RESET_N}]
set_input_delay -clock CORE_CLK 0.0 $async_inputs
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ADC crossings
# ADC_DCLK is asynchronous to CORE_CLK. The handover takes the held slot register one synchronized toggle later, at
# least two core cycles after it settles, and the ADC reset request crosses back through a synchronizer. The scan
# segments also pass between the two roots, and carry no data in this mode. Each path gets a bound of one core
# period instead of a cycle relation, and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ADC_DCLK] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks ADC_DCLK] -to [get_clocks CORE_CLK]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks ADC_DCLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks ADC_DCLK]

# Host crossings
# HOST_CLK is asynchronous to CORE_CLK. The FIFO's Gray pointers cross through synchronizers and its storage is read
# only after the write pointer has passed them. The pointer bits are held to one core period so that their skew stays
# under one cycle of either clock, and their hold check is dropped. The scan segments' steps between the copies, the host
# receiver and the core flops take the same bounds.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks HOST_CLK] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks HOST_CLK] -to [get_clocks CORE_CLK]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks HOST_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks HOST_CLK]
