# Source latency of the forwarded TX clock while clocks are ideal

# With ideal clocks TX_CLK_PIN rises at the pin with no delay, while the TX data carry their pads' 4 to 5 ns, so
# the TX outputs would miss by about a pad delay. Until the tree exists TX_CLK_PIN gets a source latency equal
# to the timer's own delay from the TX_CLK root mux through the TX_CLK pad: early at the slow corner, which setup
# uses at the capture edge, and late at the fast corner, which hold uses. The delay starts at the mux output,
# where TX_CLK is defined, because the mux clocks the TX registers too. It is measured again whenever the
# parasitics are estimated anew. Sign-off times propagated clocks and its SDC has no such latency.
proc set_tx_clock_latency {} {
  if {$::level ne "tuberose"} {
    return
  }
  set tx_clock [get_clocks TX_CLK]
  set pad_pin [get_pins -of_objects [get_nets TX_CLK] -filter "direction == output"]
  set_propagated_clock $tx_clock
  foreach {scene bound} {slow early fast late} {
    utl::teeStringBegin
    report_arrival $pad_pin -scene $scene -digits 4
    set arrivals [utl::teeStringEnd]
    if {![regexp -line {^\(TX_CLK \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals line early late]} {
      error "no rising TX_CLK arrival at [get_full_name $pad_pin] in $scene"
    }
    set latency($scene) [set $bound]
  }
  unset_propagated_clock $tx_clock
  set_clock_latency -source -min $latency(slow) [get_clocks TX_CLK_PIN]
  set_clock_latency -source -max $latency(fast) [get_clocks TX_CLK_PIN]
  puts "TX_CLK_PIN source latency: $latency(slow) ns early at slow, $latency(fast) ns late at fast"
}
