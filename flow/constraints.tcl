# Flow constraints of a level

# An SDC name that matches nothing would leave its paths on a weaker constraint, so any such warning stops the run.
# The scan enable stays free in the flow, so that the shift paths through each flop's input mux are timed and get
# hold repair. It gets an arrival early in the core cycle, since the tester sets it long before the clock. Sign-off's
# modes hold it by case analysis again.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/$::level\_func.sdc
  set sdc_log [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matched no|no objects).*$} $sdc_log line]} {
    error "constraint matches nothing: $line"
  }
  set scan_enable [get_ports [expr {$::level eq "tuberose" ? "SCAN_EN" : "scan_en"}]]
  unset_case_analysis $scan_enable
  set_input_delay -clock CORE_CLK -max 2.0 $scan_enable
  set_input_delay -clock CORE_CLK -min 0.5 $scan_enable

  # With both corners loaded, the timer takes the forwarded TX_CLK pin's latency from the fast corner into the
  # slow corner's setup check, some 3 ns early, so the flow would repair TX outputs that sign-off, one corner at
  # a time, finds met. Once the tree is built, the TX outputs are left out of the flow's repairs. The top's clock
  # stage sets the TX_CLK pin's delay from one corner's arrivals, and sign-off times the outputs.
  if {$::level eq "tuberose" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_false_path -to [get_ports {TX_D[*] TX_VLD}]
  }
}
