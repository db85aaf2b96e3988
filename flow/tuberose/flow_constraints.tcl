# Flow-only exceptions of the top, read after the functional SDC by the clock and ECO stages

# Scan enable into the TX port registers
# The flow leaves SCAN_EN free with an input delay on CORE_CLK, so that the shift paths through each flop's scan
# mux get hold repair. The TX port registers capture on TX_CLK's falling edge, and their SCE pins then show a hold
# miss of about 4 ns against CORE_CLK that no buffer can mend, on which the hold repair after the tree spent 5,700
# iterations. Sign-off holds SCAN_EN by case analysis in both modes (0 in func, 1 in shift), so no mode times a
# path from it, and the flow drops these paths.
set tx_scan_enables [get_pins -quiet {u_output_link.tx_data*/SCE u_output_link.tx_valid*/SCE}]
if {[llength $tx_scan_enables] != 17} {
  error "flow constraints: [llength $tx_scan_enables] TX port register scan enables found, 17 expected"
}
set_false_path -from [get_ports SCAN_EN] -to $tx_scan_enables
