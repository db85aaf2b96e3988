# Scan shift repair of the top's clock tree database, in a session of its own

# In shift, SCAN_CLK enters at the south edge and reaches the host receiver's registers at the north edge some
# 4 to 5 ns later at the slow corner, while the chains' scan inputs on HOST_D come in at the north pads from 0 ns
# after the SCAN_CLK pin's edge. The final views missed hold from HOST_D into the chains' first flops by 4.7 ns at
# slow, and the reset pin's bound into the ADC receiver by 0.65 ns. The flow's other stages time the functional
# mode only, so this session reads the shift SDC on the database that the clock stage wrote, repairs hold and then
# setup, and writes the stage's database. The repairs add delay on scan paths, which the
# functional mode times against HOST_CLK's 20 ns period with the host link's 9 ns input budget, or not at all.

source flow/setup.tcl
read_db $out/5_cts_func.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/tuberose_shift.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matched no|no objects).*$} $sdc_log line]} {
  error "constraint matches nothing: $line"
}
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_IOPad*}]
estimate_parasitics -placement

proc shift_slack {label} {
  foreach {kind scene} {max slow min slow min fast} {
    set ends [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no timed endpoint in shift for $kind at $scene"
    }
    set worst 1e9
    set failing 0
    foreach path_end $ends {
      set slack [expr {[$path_end slack] * 1e9}]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr failing
      }
    }
    puts [format "shift %s: %s %-4s WNS %.3f  failing %d of %d" $label [expr {$kind eq "max" ? "setup" : "hold "}] \
      $scene $worst $failing [llength $ends]]
  }
}
shift_slack before
report_checks -path_delay min -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3

# Hold gets the functional repair's margin of 0.05 ns, since a wider one puts buffers on thousands of scan paths
# that already meet. The scan inputs get 1 ns more through a lower input delay in this session only, because the
# placed estimate of this build read their hold at -0.56 ns where the previous build's routed views read -4.71 ns.
set_input_delay -clock SCAN_CLK -min -1.0 [get_ports {HOST_D[*]}]
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_slack after
report_checks -path_delay min -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3

write_db $out/5_cts.odb
