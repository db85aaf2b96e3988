# Timing ECO on the routed database of either level

# The top's ECO runs twice: the functional session writes 5_eco_func.odb and starts a session in shift mode on it,
# which repairs the scan paths' hold on extracted wires and writes the stage's database. The placed estimate of the
# clock stage read the HOST_D scan inputs' hold as met where the routed views missed it by 0.08 ns.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_input [expr {$eco_mode eq "func" ? "5_route.odb" : "5_eco_func.odb"}]

source flow/setup.tcl
read_db $out/$eco_input
source $platform/setRC.tcl
source flow/constraints.tcl

# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
if {$eco_mode eq "func"} {
  read_constraints
  if {[file exists flow/$level/flow_constraints.tcl]} {
    source flow/$level/flow_constraints.tcl
  }
} else {
  utl::teeStringBegin
  read_sdc constraints/${level}_shift.sdc
  set sdc_log [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|matched no|no objects).*$} $sdc_log line]} {
    error "constraint matches nothing: $line"
  }
}
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_IOPad*}]
set block [ord::get_db_block]

# Extracted parasitics
# The routed database is extracted in a session of its own, since extraction drops the router's patches.
set ::env(DATABASE) $out/$eco_input
set ::env(SPEF_PREFIX) $out/5_eco[expr {$eco_mode eq "func" ? "" : "_shift"}]
exec openroad -no_init -no_splash -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Connections before the repair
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

# Slew at macro pins
# Nets that fan out along an SRAM's edge, such as the state SRAM's sign bits on six data pins, reach its slew limit
# once extracted. Each macro input pin over its limit gets a buffer of its own beside it.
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

# Wires of changed nets
# Every net whose pins changed or moved since the snapshot loses its wires, so the router draws it again.
proc snapshot {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return [list [connections] $places]
}
proc route_changed {snapshot} {
  lassign $snapshot before places
  set after [connections]
  set changed 0
  dict for {name pins} $after {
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
    if {![dict exists $places $name] || [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "ECO: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::out/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# A buffer of its own beside each macro input pin over its slew limit
set slew_buffers 0
proc buffer_macro_pins {pins} {
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
      -buffer_name eco_slew_$::slew_buffers -net_name eco_slew_$::slew_buffers
    incr ::slew_buffers
  }
  puts "ECO: [llength $pins] buffers at macro pins over their slew limit"
}

# Cell pins over a slew or capacitance limit
# Pads are left out: their output pins drive the board's load, which lies above their Liberty limits, and sign-off
# judges them against the specification's pad limits.
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line - name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && ![string match "sg13g2_IOPad*" [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# Electrical repair, with the top's test mode free as at placement
proc electrical_repair {} {
  if {$::level eq "tuberose" && $::eco_mode eq "func"} {
    unset_case_analysis [get_ports TEST_MODE]
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {$::level eq "tuberose" && $::eco_mode eq "func"} {
    set_case_analysis 0 [get_ports TEST_MODE]
  }
}

# Repair
# Slew and capacitance first, with the top's test mode free as at placement, then hold with a margin, setup, and
# the macro pins' slew. In shift only hold and setup are repaired.
set snapshot [snapshot]
remove_fillers
global_route -start_incremental
if {$eco_mode eq "func"} {
  electrical_repair
}
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -skip_last_gasp -verbose
if {$eco_mode eq "func"} {
  buffer_macro_pins [macro_slew_violators]
}
detailed_placement
check_placement -verbose
route_changed $snapshot

# Slew, capacitance and hold on the new wires
# The repairs above read estimated wires on the nets that they changed, so a macro pin or a new buffer's load can go
# over its limit once those nets are routed, and a hold path can miss again: the copy's ring address into its SRAM
# met hold by 0.05 ns on the estimate and missed by 0.02 to 0.055 ns once routed. The routed database is extracted
# again; while any pin is over its slew or capacitance limit or any path misses hold, electrical repair and hold
# repair run on the extracted wires, each macro pin over its limit gets its buffer, and the changed nets are routed
# again, up to three rounds.
for {set round 1} {$round <= 4} {incr round} {
  write_db $out/5_eco_check.odb
  set ::env(DATABASE) $out/5_eco_check.odb
  set ::env(SPEF_PREFIX) $out/5_eco_check
  exec openroad -no_init -no_splash -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $out/5_eco_check_${corner}.spef
  }
  set pins [macro_slew_violators]
  set others [electrical_violators]
  set hold [sta::worst_slack -min]
  puts [format "ECO: after routing round %d, %d macro pins over their slew limit, %d cell pins over a slew or\
    capacitance limit, worst hold slack %.3f ns" $round [llength $pins] [llength $others] $hold]
  if {[llength $pins] + [llength $others] == 0 && $hold >= 0.0} {
    break
  }
  if {$round == 4} {
    puts "ECO: misses left after three rounds; macro pins: [lmap pin $pins {get_full_name $pin}]"
    report_check_types -max_slew -max_capacitance -violators -digits 4
    report_checks -path_delay min -group_path_count 5 -digits 3
    break
  }
  set snapshot [snapshot]
  global_route -start_incremental
  electrical_repair
  if {$hold < 0.0} {
    repair_timing -hold -hold_margin 0.05 -verbose
  }
  buffer_macro_pins $pins
  detailed_placement
  check_placement -verbose
  route_changed $snapshot
}
file delete $out/5_eco_check.odb

# Antennas, filler and supply
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $out/5_eco_antenna.rpt] == 0} {
    break
  }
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
  check_placement -verbose
  detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

if {$level eq "tuberose" && $eco_mode eq "func"} {
  write_db $out/5_eco_func.odb
  exec env ECO_MODE=shift openroad -no_init -no_splash -exit -threads [thread_count] flow/eco.tcl >@ stdout 2>@ stderr
  file delete $out/5_eco_func.odb
} else {
  write_db $out/5_eco.odb
}
