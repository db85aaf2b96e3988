# Placement of either level

source flow/setup.tcl
read_db $out/3_pdn.odb
source $platform/setRC.tcl

# Constraints
source flow/constraints.tcl
read_constraints

# Forwarded TX clock
source flow/tx_clock.tcl
set_tx_clock_latency

# Cells kept out of synthesis stay out of repair too
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_IOPad*}]

# TX port registers at their pads
# The TX outputs leave 1.7 ns beside their pads' 4.5 to 4.9 ns, and a pad is slower the slower the edge at its
# input. Left to global placement, the 17 port registers stay with the output link in the band, up to 2 mm from
# pads that spread along the whole east side. Each register and its test mux go to the east end of a free
# core row next to its pad, in the band, the channel or the north strip, with a sg13g2_buf_8 that drives the pad,
# and are held there through global placement.
set block [ord::get_db_block]
set tx_registers {}
set tx_cells {}
if {$level eq "tuberose"} {
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    error "net [$net getName] has no driver"
  }

  set core_right [[$block getCoreArea] xMax]
  set east_rows {}
  foreach row [$block getRows] {
    if {[[$row getBBox] xMax] >= $core_right - 1000} {
      lappend east_rows $row
    }
  }
  foreach port [get_ports {TX_D[*] TX_VLD}] {
    set name [get_full_name $port]
    set label [string tolower [regsub -all {[][]} $name ""]]
    set port_net [[$block findBTerm $name] getNet]
    set pad ""
    foreach iterm [$port_net getITerms] {
      if {[string match "PAD*" [[[$iterm getInst] getMaster] getType]]} {
        set pad [$iterm getInst]
      }
    }
    set mux ""
    foreach iterm [$pad getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $port_net} {
        set pad_input $iterm
        set mux [driver_of [$iterm getNet]]
      }
    }
    set register ""
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [driver_of [$iterm getNet]]
        if {[[$source getMaster] isCore] && [[$source getMaster] isSequential]} {
          set register $source
        }
      }
    }
    if {$pad eq "" || $mux eq "" || $register eq ""} {
      error "no pad, test mux or port register found for $name"
    }

    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${label}_pad_driver]
    set wire [odb::dbNet_create $block ${label}_pad_input]
    [$driver findITerm A] connect [$pad_input getNet]
    $pad_input disconnect
    $pad_input connect $wire
    [$driver findITerm X] connect $wire

    set pad_y [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
    set row [lindex [lsort -integer -index 0 [lmap row $east_rows {
      list [expr {abs([[$row getBBox] yMin] - $pad_y)}] $row
    }]] 0 1]
    set east_rows [lsearch -all -inline -not -exact $east_rows $row]
    set x $core_right
    foreach inst [list $driver $mux $register] {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend tx_cells $inst
    }
    dict set tx_registers $label [list $register $mux]
    puts [format "%s: port register at (%.2f, %.2f), pad at y %.2f" $name [expr {$x / 1000.0}] \
      [expr {[[$row getBBox] yMin] / 1000.0}] [expr {$pad_y / 1000.0}]]
  }
}

# Scan enable at its pad
# The resizer stops with RSZ-2008 when it tries to buffer the SCAN_EN pad's core output. A sg13g2_buf_8 stands
# beside the pad for every load and keeps the resizer off the pad's own short net. It buffers the rest.
if {$level eq "tuberose"} {
  set enable_net [get_nets -of_objects [get_pins u_pad_scan_en.u_cell/p2c]]
  set enable_loads [get_pins -of_objects $enable_net -filter "direction == input"]
  set pad_box [[[ord::get_db_block] findInst u_pad_scan_en.u_cell] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2000.0}]
  set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0 + 2}]
  set enable_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $enable_loads \
    -location [list $pad_x $core_y] -buffer_name scan_enable_pad_buffer -net_name scan_enable_pad]]
  $enable_buffer setPlacementStatus FIRM
  lappend tx_cells $enable_buffer
  set_dont_touch $enable_net
}

# Test mode at its pad
# TEST_MODE selects the scan clock at every root mux and opens the regional gates, 33 loads across the die, and
# the resizer leaves it alone while case analysis holds it. It gets a sg13g2_buf_8 beside its pad like the scan
# enable, and is freed from case analysis for the electrical repair below.
if {$level eq "tuberose"} {
  set test_net [get_nets -of_objects [get_pins u_pad_test_mode.u_cell/p2c]]
  set test_loads [get_pins -of_objects $test_net -filter "direction == input"]
  set pad_box [[[ord::get_db_block] findInst u_pad_test_mode.u_cell] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2000.0}]
  set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0 + 2}]
  set test_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $test_loads \
    -location [list $pad_x $core_y] -buffer_name test_mode_pad_buffer -net_name test_mode_buffered]]
  $test_buffer setPlacementStatus FIRM
  lappend tx_cells $test_buffer
  set_dont_touch $test_net
}

# Global placement
if {$level eq "tuberose"} {
  source flow/tuberose/place_boxes.tcl
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $tx_cells {
  $inst setPlacementStatus PLACED
}

if {$level eq "tuberose"} {
  source flow/tuberose/place_groups.tcl
  source flow/tuberose/pin_cells.tcl
}

# Scan chains
# The copy's two chains run from scan_in[k] to scan_out[k], each through half of the flops in serpentine order.
# At the top, chain k enters on HOST_D[k] straight into its copy's scan input, as the RTL connects it, and the
# copy's scan output then passes one eighth of the top's flops on its way to the TX_D[k] mux. Each segment takes
# its flops grouped by clock root: host receiver flops, core flops, then ADC flops. The TX port registers, clocked
# through an inverter, sit amid the last segment's core flops, so that every boundary between roots is a crossing
# that the SDC bounds or a path between CORE_CLK and TX_CLK. No segment ends on the first stage of a synchronizer.
# The host receiver's flops stand in the north strip, so only the upper copies' four chains take them: a lower
# copy's chain then runs from its scan output down to the band and crosses no part of the spine above its pin,
# where in run 65 each of the four ran up the spine to the strip and back (four signals more at every cut above the
# lower copies' scan outputs).
source flow/scan_stitch.tcl
source flow/net_walk.tcl
set groups [dict create host {} core {} adc {} inverted {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [clock_root $inst] root inverted
  if {$inverted} {
    dict lappend groups inverted $inst
  } elseif {[string match "*host*" $root]} {
    dict lappend groups host $inst
  } elseif {[string match "*adc*" $root]} {
    dict lappend groups adc $inst
  } else {
    dict lappend groups core $inst
  }
}
dict for {name flops} $groups {
  dict set groups $name [serpentine $flops]
  puts "scan flops on the $name root: [llength $flops]"
}
if {$level eq "channel_group"} {
  set ordered [concat {*}[dict values $groups]]
  set half [expr {[llength $ordered] / 2}]
  set enable [port_net $block scan_en]
  set last [stitch_flops $block $enable [port_net $block {scan_in[0]}] [end_off_first_stage [lrange $ordered 0 [expr {$half - 1}]]]]
  connect_output $block {scan_out[0]} $last
  set last [stitch_flops $block $enable [port_net $block {scan_in[1]}] [end_off_first_stage [lrange $ordered $half end]]]
  connect_output $block {scan_out[1]} $last
  puts "scan chains: [llength $ordered] flops in two chains of $half and [expr {[llength $ordered] - $half}]"
} else {
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "channel_group"} {
      lappend copies $inst
    }
  }
  set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
  set enable [[$enable_buffer findITerm X] getNet]
  set total 0
  dict for {name flops} $groups {
    incr total [llength $flops]
  }
  set taken 0
  set count 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set parts [dict create]
    set flops [dict get $groups adc]
    dict set parts adc [lrange $flops [expr {$chain * [llength $flops] / 8}] [expr {($chain + 1) * [llength $flops] / 8 - 1}]]
    set flops [dict get $groups host]
    if {$chain < 4} {
      dict set parts host {}
    } else {
      set upper [expr {$chain - 4}]
      dict set parts host [lrange $flops [expr {$upper * [llength $flops] / 4}] [expr {($upper + 1) * [llength $flops] / 4 - 1}]]
    }
    set inverted {}
    if {$chain == 7} {
      set inverted [dict get $groups inverted]
    }
    set size [expr {($chain + 1) * $total / 8 - $chain * $total / 8}]
    set core_size [expr {$size - [llength [dict get $parts host]] - [llength [dict get $parts adc]] - [llength $inverted]}]
    set last_core [expr {$taken + $core_size - 1}]
    if {$chain == 7} {
      set last_core end
    }
    set core [lrange [dict get $groups core] $taken $last_core]
    incr taken $core_size
    set middle [expr {[llength $core] / 2}]
    set core [concat [lrange $core 0 [expr {$middle - 1}]] $inverted [lrange $core $middle end]]
    if {[llength $core] > 0} {
      set core [end_off_first_stage $core]
    }
    set adc [dict get $parts adc]
    if {[llength $adc] > 0} {
      set adc [end_off_first_stage $adc]
    }
    set host [dict get $parts host]
    if {[llength $host] > 0} {
      set host [end_off_first_stage $host]
    }

    # The segment takes the copy's scan output net and hands that net's loads (the TX_D mux) to its last flop.
    # The host root has a short tree, while the core flops take their clock some 2 ns later, after the regional
    # gates, so a lock-up latch follows the host flops. The copy launches later than any top flop and the ADC
    # root is early again, so the other steps need none.
    # The placer buffers the scan output's net from the copy's pin to the mux. Those buffers stand on the way from
    # the pin, up to the channel for an upper copy, and they are taken out before the mux goes to the last flop: in
    # run 65 they stayed on that flop's net, and four ADC receiver flops in the band reached their muxes in the band
    # by way of the spine.
    set copy_output [[lindex $copies [expr {$chain / 2}]] findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set last [$copy_output getNet]
    lassign [fanout_through_buffers $last] loads buffers
    unbuffer $last $loads $buffers
    if {[llength $loads] == 0 || [llength [$last getBTerms]] > 0} {
      error "scan: the scan output of chain $chain drives no mux input or drives a port"
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    if {[llength $host] > 0} {
      set last [stitch_flops $block $enable $last $host]
      set last [lockup_latch $block $last [lindex $host end] scan_lockup_host_$chain]
    }
    set last [stitch_flops $block $enable $last $core]
    if {[llength $adc] > 0} {
      set last [stitch_flops $block $enable $last $adc]
    }
    foreach iterm $loads {
      $iterm connect $last
    }
    incr count [expr {[llength $host] + [llength $core] + [llength $adc]}]
  }
  puts "scan segments: $count top flops behind the copies in eight segments"
}

# Other loads of the TX port registers
# A TX port register also drives the scan input of its successor on the chain, and TX_VLD's register the output
# link's own logic, both up to 2 mm away in another of the three places. Those wires slow the register's edge
# towards its pad by 0.4 ns or more, so a sg13g2_buf_2 beside the register takes every load but the test mux.
dict for {label cells} $tx_registers {
  lassign $cells register mux
  set q_net [[$register findITerm Q] getNet]
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${label}_register_branch]
  set wire [odb::dbNet_create $block ${label}_register_loads]
  [$branch findITerm A] connect $q_net
  [$branch findITerm X] connect $wire
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $wire
  }
  $branch setOrient [$register getOrient]
  $branch setLocation {*}[$register getLocation]
  $branch setPlacementStatus PLACED
}

# Port buffers
# Each port of the copy that switches gets a buffer of its own, so the top sees one known pin load and the copy's
# logic one known driver.
if {$level eq "channel_group"} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
}

if {$level eq "tuberose"} {
  source flow/tuberose/place_nets.tcl
}

# Electrical repair
estimate_parasitics -placement
if {$level eq "tuberose"} {
  unset_case_analysis [get_ports TEST_MODE]
}
repair_design -slew_margin 20 -cap_margin 20
if {$level eq "tuberose"} {
  set_case_analysis 0 [get_ports TEST_MODE]
}
set_tx_clock_latency

# Setup repair
# repair_design leaves long nets on small drivers, so a short setup pass resizes the few that then miss. It may
# only remove buffers, size cells up and swap pins: with buffering allowed it strung chains of 30 buffers on the
# top's solver paths and made them worse.
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply check
# Every cell's supply pins must reach the grid, so an unconnected shape or instance stops the run.
global_connect
utl::teeStringBegin
check_power_grid -net VDD
check_power_grid -net VSS
set grid_log [utl::teeStringEnd]
if {[regexp -line {^.*PSM-00(38|39).*$} $grid_log line]} {
  error "supply not connected: $line"
}

# Timing
estimate_parasitics -placement
set_tx_clock_latency
# A clock's own source port counts as an endpoint for OpenSTA, so the forwarded TX_CLK pin is left out here.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set problems 0
foreach line [split $setup_log "\n"] {
  set item [string trim $line]
  if {$item ne "" && ![string match "Warning:*" $item] && $item ni $sources} {
    incr problems
  }
}
if {$problems > 0} {
  error "timing setup is incomplete: $problems items above"
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 1 -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded -digits 3
report_design_area

write_db $out/4_place.odb
