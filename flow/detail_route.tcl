# Detailed routing of either level

source flow/setup.tcl
read_db $out/5_grt.odb
source $platform/setRC.tcl
source flow/constraints.tcl

# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas after routing
# The filler leaves no room for diodes, so it comes out for each round of repair and goes back before the router
# runs again. Each round needs the router, so the stage stops after three.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $out/5_antenna.rpt] == 0} {
    break
  }
  remove_fillers
  # Held nets, such as the top's spine chains, are freed for the diodes and held again.
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas sg13g2_antennanp
  foreach net $held {
    $net setDoNotTouch 1
  }
  filler_placement $fillers
  check_placement -verbose
  detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/5_antenna.rpt
global_connect

write_db $out/5_route.odb
