# Domain skew of the top on extracted wires

# The clock stage balances the domain on placement estimates, whose clock wires have Metal2's resistance. Routed
# on the upper metals, a long tree wire comes out up to 0.4 ns faster: in run 72 a leaf buffer that the tree builder
# had left 1.4 mm from the tach queue entry gate it drove put that entry's registers 0.41 ns earlier than the clock
# stage had placed them, and the domain's skew read 0.772 ns at slow on the routed database against 0.533 ns at
# the clock stage. This stage measures the domain on the ECO's extracted wires and delays the early branches, each
# at the highest cell whose whole subtree is early, until every sink lies within the skew goal below the latest.
# The copies' clock pins are never delayed, since they stand close to their limit from the pad. The scan clock
# takes the same tree, so a second session repairs the shift mode's hold on the padded database, as in the ECO. A
# third session repairs the functional hold at the fast corner alone, where the TX port registers read true.
set skew_mode [expr {[info exists ::env(SKEW_MODE)] ? $::env(SKEW_MODE) : "func"}]
source flow/setup.tcl
read_db $out/[dict get {func 5_eco.odb shift 5_skew_func.odb tx 5_skew_shift.odb} $skew_mode]
source $platform/setRC.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
if {$skew_mode ne "shift"} {
  read_constraints
  source flow/tuberose/flow_constraints.tcl
} else {
  utl::teeStringBegin
  read_sdc constraints/tuberose_shift.sdc
  set sdc_log [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matched no|no objects).*$} $sdc_log line]} {
    error "constraint matches nothing: $line"
  }
}
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_IOPad*}]
set block [ord::get_db_block]

# Hold into the TX port registers
# As in the ECO, the TX port registers' hold reads some 2.9 ns short with both corners loaded, so it is left to
# sign-off, which times one corner at a time.
if {$skew_mode eq "func"} {
  set_false_path -hold -to [get_clocks TX_CLK]
}

# Skew goal
# The specification allows 0.7 ns over the domain. The goal keeps 0.1 ns for the flat views' own reading, which
# takes the copies' sinks from their netlists where this stage takes them from the copy's slow view.
set skew_goal 0.6

# Delay cells
# A sg13g2_buf_2 in front of one buffer or gate input adds 0.07 to 0.12 ns at slow, the more the larger the
# branch, and in front of a group of register clock pins about 0.12 ns. A branch takes as many as its earliest
# sink needs at the smaller figure, and no more than keep its latest below the domain's latest at the larger.
set pad_cell sg13g2_buf_2
set pad_step 0.07
set pin_step 0.12

# Copy insertion from the copy's slow view
set view [open $::env(FLOW_OUT)/channel_group/channel_group_slow.lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $text - insertion($kind)]} {
    error "the copy's slow view has no $kind clock tree path"
  }
}

# Extracted parasitics of the database in hand
proc extract {name} {
  write_db $::out/5_skew_check.odb
  set ::env(DATABASE) $::out/5_skew_check.odb
  set ::env(SPEF_PREFIX) $::out/$name
  exec openroad -no_init -no_splash -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
  file delete $::out/5_skew_check.odb
}

# Latest rising arrival of a clock pin at the slow corner
proc arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq "slow"} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin] at slow"
  }
  return $arrival
}

# Sinks of the domain
# Register clock pins and the SRAMs' clock pins count at their arrival, a copy's clock pin from its earliest to its
# latest register by the view's clock tree paths. Sinks go by their database names, whose brackets are escaped.
proc sinks {} {
  find_timing_paths -path_delay max -group_path_count 1
  set result [dict create]
  foreach pin [all_registers -clock [get_clocks CORE_CLK] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "channel_group"} continue
    set value [arrival $pin]
    dict set result [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $value $value 0]
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "channel_group"} {
      set value [arrival [get_pins [$inst getName]/clk]]
      dict set result [$inst getName]/clk [list [expr {$value + $::insertion(min)}] \
        [expr {$value + $::insertion(max)}] 1]
    } else {
      set value [arrival [get_pins [$inst getName]/A_CLK]]
      dict set result [$inst getName]/A_CLK [list $value $value 0]
    }
  }
  return $result
}

# Span, earliest and latest sink and whether a copy lies below a tree net
proc below {net} {
  global sink_spans below_memo
  set name [$net getName]
  if {[info exists below_memo($name)]} {
    return $below_memo($name)
  }
  set low 1e9
  set high -1e9
  set copy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $sink_spans $pin_name]} {
      lassign [dict get $sink_spans $pin_name] early late is_copy
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
      set copy [expr {$copy || $is_copy}]
      continue
    }
    set output [tree_output $inst]
    if {$output eq ""} continue
    lassign [below $output] sub_low sub_high sub_copy
    set low [expr {min($low, $sub_low)}]
    set high [expr {max($high, $sub_high)}]
    set copy [expr {$copy || $sub_copy}]
  }
  set below_memo($name) [list $low $high $copy]
  return $below_memo($name)
}

# Output net of a clock tree cell, or nothing for a sink or another cell
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Sinks that the walk from the root reaches
proc reached {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::sink_spans [$inst getName]/[[$iterm getMTerm] getName]]} {
      incr count
      continue
    }
    set output [tree_output $inst]
    if {$output ne ""} {
      incr count [reached $output]
    }
  }
  return $count
}

# Delay cells for a gap
proc pad_count {gap latest step} {
  set count [expr {int(round($gap / $step))}]
  set room [expr {int(floor(($::high + 0.02 - $latest) / $::pin_step))}]
  return [expr {max(0, min($count, $room))}]
}

# Delay cells in front of some loads
proc pad {loads count gap label} {
  global pad_cells
  if {$count < 1} {
    return 0
  }
  set iterm [sta::sta_to_db_pin [lindex $loads 0]]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [insert_buffer -buffer_cell $::pad_cell -load_pins $loads -location [list $x [expr {$y + 4}]] \
      -buffer_name skew_pad_$pad_cells -net_name skew_pad_$pad_cells]
    set loads [get_pins [get_full_name $inst]/A]
    incr pad_cells
  }
  puts [format "skew: %d %s in front of %s (%.3f ns early)" $count $::pad_cell $label $gap]
  return $count
}

# Walk from the root: a load whose whole subtree is early and would stay within the goal is padded at its input,
# any other is walked into, and early sinks on a net are padded together in front of their pins.
proc balance {net} {
  global sink_spans bound high
  set padded 0
  set early_pins {}
  set early_low 1e9
  set early_high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $sink_spans $pin_name]} {
      lassign [dict get $sink_spans $pin_name] early late is_copy
      if {!$is_copy && $early < $bound} {
        lappend early_pins [get_pins $pin_name]
        set early_low [expr {min($early_low, $early)}]
        set early_high [expr {max($early_high, $late)}]
      }
      continue
    }
    set output [tree_output $inst]
    if {$output eq ""} continue
    lassign [below $output] low sub_high copy
    if {$low >= $bound} continue
    set gap [expr {$bound - $low}]
    set count [pad_count $gap $sub_high $::pad_step]
    if {!$copy && $count >= 1} {
      incr padded [pad [get_pins $pin_name] $count $gap $pin_name]
    } else {
      incr padded [balance $output]
    }
  }
  if {[llength $early_pins] > 0} {
    set gap [expr {$bound - $early_low}]
    incr padded [pad $early_pins [pad_count $gap $early_high $::pin_step] $gap "[llength $early_pins] sinks of [$net getName]"]
  }
  return $padded
}

# Connections and places before an edit
proc connections {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    dict set result [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $result
}
proc snapshot {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [list [connections] $places]
}

# Wires of nets whose pins changed or moved are drawn again
proc route_changed {snapshot} {
  lassign $snapshot before places
  set changed 0
  dict for {name pins} [connections] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "skew: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::out/5_skew_drc.rpt -droute_end_iter 64 -verbose 1
}

# Macro input pins over their slew limit
# Run 73's ECO left one coefficient SRAM data pin 0.014 ns over its slew limit, so the functional rounds give each
# such pin a buffer of its own beside it, as the ECO does.
proc macro_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 4
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line - name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] && [get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}
set slew_buffers 0
proc buffer_macro_pins {pins} {
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
      -buffer_name skew_slew_$::slew_buffers -net_name skew_slew_$::slew_buffers
    incr ::slew_buffers
  }
  puts "skew: [llength $pins] buffers at macro pins over their slew limit: [lmap pin $pins {get_full_name $pin}]"
}

# Weak drivers of long wires on failing paths
# In run 73 a sg13g2_nand3_1 in the coefficient bank drove 475 um of wire to the buffer of a product's carry
# (1.5 ns slew, 1.25 ns of delay), and the resizer's rebuffering gave up on that net (RSZ-0075, RSZ-0074). A
# driver on a failing path whose output slew is over 0.6 ns gets a sg13g2_buf_8 beside it that takes its loads.
set drive_buffers 0
proc buffer_slow_drivers {} {
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 0.6} {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  dict for {name pin} $drivers {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 4}]] \
      -buffer_name skew_drive_$::drive_buffers -net_name skew_drive_$::drive_buffers
    incr ::drive_buffers
  }
  puts "skew: [dict size $drivers] buffers beside slow drivers on failing paths: [dict keys $drivers]"
}

# Rounds
# Each round measures the domain on extracted wires, pads the early branches, repairs any hold miss that the pads
# bring, and routes the changed nets again.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set root_net [[[$block findInst u_clock_reset.u_core_mux.u_cell] findITerm X] getNet]
set pad_cells 0
for {set round 1} {$round <= 4 && $skew_mode eq "func"} {incr round} {
  extract 5_skew
  set sink_spans [sinks]
  set lows {}
  set highs {}
  dict for {name span} $sink_spans {
    lappend lows [lindex $span 0]
    lappend highs [lindex $span 1]
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  set bound [expr {$high - $skew_goal}]
  set count [reached $root_net]
  if {$count != [dict size $sink_spans]} {
    error "the walk from the clock root reaches $count of [dict size $sink_spans] sinks"
  }
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set pins [macro_slew_violators]
  puts [format "skew: round %d, domain at slow from %.3f to %.3f ns, skew %.3f ns; worst setup %.3f ns, worst hold %.3f ns; %d macro pins over their slew limit" \
    $round $low $high [expr {$high - $low}] $setup $hold [llength $pins]]
  if {$low >= $bound - $pad_step / 2 && $hold >= 0.0 && $setup >= 0.0 && [llength $pins] == 0} {
    break
  }
  if {$round == 4} {
    puts "skew: misses left after three rounds"
    break
  }
  array unset below_memo
  set snapshot [snapshot]
  remove_fillers
  global_route -start_incremental

  # With extracted parasitics alone, the resizer takes a net that it changes as having no wire (EST-0027), so run
  # 73's repairs met setup on paper and missed by 0.12 to 0.25 ns once routed. Placement estimates under the
  # extracted wires give each changed net a wire again.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $out/5_skew_$corner.spef
  }
  set count [balance $root_net]
  puts "skew: round $round, $count delay cells"
  if {$count == 0 && $hold >= 0.0 && $setup >= 0.0 && [llength $pins] == 0} {
    puts "skew: no branch can take another delay cell"
    global_route -end_incremental
    filler_placement $fillers
    break
  }
  if {$hold < 0.0 || $count > 0} {
    repair_timing -hold -hold_margin 0.05 -verbose
  }
  # The resizer's buffering stopped run 73's second round with RSZ-0074 on a net without complete global routes,
  # so a stopped repair is taken again without buffering.
  if {$setup < 0.0} {
    buffer_slow_drivers
    if {[catch {repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose} message]} {
      puts "skew: setup repair stopped ($message), repeated without buffering"
      if {[catch {repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering -verbose} message]} {
        puts "skew: setup repair stopped again ($message)"
      }
    }
  }
  buffer_macro_pins $pins
  detailed_placement
  check_placement -verbose
  route_changed $snapshot
  filler_placement $fillers
  check_placement -verbose
}

# Shift mode's hold
# The pads move scan captures as well. The shift session repairs hold on extracted wires in up to two rounds.
for {set round 1} {$round <= 3 && $skew_mode eq "shift"} {incr round} {
  extract 5_skew_shift
  set hold [sta::worst_slack -min]
  puts [format "skew: shift round %d, worst setup %.3f ns, worst hold %.3f ns" $round [sta::worst_slack -max] $hold]
  if {$hold >= 0.0} {
    break
  }
  if {$round == 3} {
    puts "skew: shift hold misses left after two rounds"
    break
  }
  set snapshot [snapshot]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  check_placement -verbose
  route_changed $snapshot
  filler_placement $fillers
  check_placement -verbose
}
if {$skew_mode eq "func"} {
  write_db $out/5_skew_func.odb
  exec env SKEW_MODE=shift openroad -no_init -no_splash -exit -threads [thread_count] flow/tuberose/skew.tcl >@ stdout \
    2>@ stderr
  file delete $out/5_skew_func.odb
  exit
}

# Hold into the TX port registers at the fast corner
# Run 72's sign-off found the datapath reset's synchronizer 0.151 ns short of hold into the TX valid register at
# the fast corner, a path that the sessions with both corners loaded leave out. This session loads the fast
# corner alone and repairs every functional hold miss there in up to two rounds.
for {set round 1} {$round <= 3 && $skew_mode eq "tx"} {incr round} {
  extract 5_skew_tx
  set hold [sta::worst_slack -min]
  puts [format "skew: fast hold round %d, worst hold %.3f ns" $round $hold]
  if {$hold >= 0.0} {
    break
  }
  if {$round == 3} {
    puts "skew: fast hold misses left after two rounds"
    break
  }
  set snapshot [snapshot]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  check_placement -verbose
  route_changed $snapshot
  filler_placement $fillers
  check_placement -verbose
}
if {$skew_mode eq "shift"} {
  write_db $out/5_skew_shift.odb
  exec env SKEW_MODE=tx CORNERS=fast openroad -no_init -no_splash -exit -threads [thread_count] \
    flow/tuberose/skew.tcl >@ stdout 2>@ stderr
  file delete $out/5_skew_shift.odb
  exit
}

# Antennas of the new wires
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $out/5_skew_antenna.rpt] == 0} {
    break
  }
  remove_fillers
  set held {}
  foreach net [$block getNets] {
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
  detailed_route -output_drc $out/5_skew_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[check_antennas -report_file $out/5_skew_antenna.rpt] > 0} {
  error "antenna violations left after three rounds"
}

# Supply pins of the new cells
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}
write_db $out/5_skew.odb
