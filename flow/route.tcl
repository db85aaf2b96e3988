# Global routing of either level

source flow/setup.tcl
read_db $out/5_cts.odb
source $platform/setRC.tcl
source flow/constraints.tcl

# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
if {[file exists flow/$level/flow_constraints.tcl]} {
  source flow/$level/flow_constraints.tcl
}
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_IOPad*}]
set block [ord::get_db_block]

# Routing layers
# The copy keeps TopMetal1 for its supply pins. The top routes up to TopMetal1, which carries the long spine and
# pad wires, and keeps TopMetal2 for the grid that joins the copies.
if {$level eq "channel_group"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# Antenna diodes at the copies' edges
# The copy's abstract carries no antenna areas, so the top cannot see the gates that a wire into a copy charges,
# nor the copy's own wire that reaches a gate of the top. A diode goes beside each copy input pin and beside each
# gate input that a copy drives. The legalizer then finds them a place in the spine and the band.
if {$level eq "tuberose"} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach copy [$block getInsts] {
    if {[[$copy getMaster] getName] ne "channel_group"} continue
    foreach iterm [$copy getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set sites {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend sites [concat [[$load getInst] getLocation] $load]
          }
        }
      }
      # A held net, such as a spine chain's first net at the top, is freed for the diode and held again.
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach site $sites {
        lassign $site x y pin
        set inst [odb::dbInst_create $block $diode antenna_[incr count]]
        [$inst findITerm A] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      $net setDoNotTouch $held
    }
  }
  puts "antenna diodes at the copies' edges: $count"

  # SRAM clock pins
  # The kit's strict antenna deck measures a small gate just inside each SRAM's A_CLK pin, which the macro's LEF
  # area hides from check_antennas. Run 70's top put one at 210 against 200, so a diode goes beside each of the
  # top's SRAM clock pins as well.
  set sram_diodes 0
  foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set iterm [$sram findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM [$sram getName] has no net on A_CLK"
    }
    set box [$iterm getBBox]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set inst [odb::dbInst_create $block $diode antenna_sram_[incr sram_diodes]]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    $net setDoNotTouch $held
  }
  puts "antenna diodes beside SRAM clock pins: $sram_diodes"
  global_connect
  detailed_placement
  check_placement -verbose
}

# Global routing
# Crowding Metal2 slows the detailed router most, so Metal2 and Metal3 keep more of their tracks free than the
# upper layers.
# The top gives Metal2 and Metal3 more of their tracks, since the spine's 60 um carry every net between the band
# and the upper copies.
if {$level eq "channel_group"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
} else {
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.3
}
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$level eq "tuberose"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/5_congestion.rpt -verbose

# Repair on global routes
# Hold is repaired at both corners with a margin of 0.12 ns, because the figures here are estimates from the
# global routes. With 0.08 ns the first routed copy missed hold at its SRAMs' data pins by up to 0.044 ns.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -verbose
# At the top the hold repair on global routes found a 3.2 ns miss at the host receiver's inputs that placement
# parasitics had not shown, and made no progress in 25 minutes. The top's hold is repaired after the tree and
# again by the ECO on extracted parasitics instead.
if {$level eq "channel_group"} {
  repair_timing -hold -hold_margin 0.12 -verbose
}

# Slew after hold repair
# Hold repair ends many paths at SRAM data pins in delay cells, whose output edge broke the SRAMs' slew limit in the
# first routed copy (1.1 ns at A_DIN against 0.6 ns). A second electrical repair sizes or buffers them.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_congestion_repair_timing.rpt

# Antennas
# Held nets, such as the top's scan clock trunks, are freed for the diodes and held again. In run 73 one of them,
# scan_clk_pad, needed a diode and stopped the stage with ODB-0373.
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
foreach net $held {
  $net setDoNotTouch 1
}
check_placement -verbose

# Filler
# Filler goes in ahead of detailed routing, so the router sees the final rows. No decap cells are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded -digits 3
write_db $out/5_grt.odb
write_guides $out/5_route.guide
