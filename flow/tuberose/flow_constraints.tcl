# Flow-only exceptions of the top, read after the functional SDC by the clock and ECO stages

# Paths from the scan enable
# The flow leaves SCAN_EN free with an input delay on CORE_CLK, so that the shift paths through each flop's scan
# mux are timed and get hold repair. Paths that start at SCAN_EN itself only show misses that no mode has: its SCE
# loads on the TX port registers, which capture on TX_CLK's falling edge, missed hold by about 4 ns, on which the
# hold repair after the tree spent 5,700 iterations, and the copies' scan_en pins missed setup by 1.6 ns behind
# its 2 ns input delay. Sign-off holds SCAN_EN by case analysis in both modes (0 in func, 1 in shift), so the flow
# drops every path from it.
set_false_path -from [get_ports SCAN_EN]

# Paths from HOST_D into the copies
# HOST_D reaches the copies' scan inputs through AND gates with SCAN_EN. Sign-off's functional mode holds SCAN_EN
# low, so these paths exist only in the flow, where they would carry the delay cells that shift mode's hold at the
# copies needs (about 10 ns at the slow corner) against the 10 ns crossing bound from HOST_CLK. The flow drops them
# in this mode; the shift session repairs their hold and checks their bound against SCAN_CLK.
set_false_path -from [get_ports {HOST_D[*]}] -to [get_clocks CORE_CLK]
