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

# Hold into the TX port registers
# With every corner loaded, the timer gives TX_CLK at the fast corner the slow corner's latency up to its divider, so
# the TX port registers' hold and removal checks read some 2.9 ns short, which one corner at a time they are not.
# Repairing them strung delay cells on the core reset tree, so the ECO leaves them out. Sign-off and the flat timing
# script time them one corner at a time.
if {$level eq "tuberose" && $eco_mode eq "func"} {
  set_false_path -hold -to [get_clocks TX_CLK]
}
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
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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

# Macro outputs over their capacitance limit
# The SRAMs' A_DOUT pins are characterized up to 64 fF. The coefficient SRAMs' data outputs fan out to the word
# registers and the read-back mux, and four of them came to 66 to 68 fF once extracted, which the estimate had
# kept below the limit. Each such pin drives a buffer of its own beside it, which takes the net's loads; the read
# path had 1.29 ns of setup slack at the slow corner.
proc macro_output_violators {} {
  utl::teeStringBegin
  report_check_types -max_capacitance -violators -digits 4
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line - name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] \
        && [get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

set output_buffers 0
proc buffer_macro_outputs {pins} {
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend loads $load
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
      -buffer_name eco_output_$::output_buffers -net_name eco_output_$::output_buffers
    incr ::output_buffers
  }
  puts "ECO: [llength $pins] buffers at macro outputs over their capacitance limit"
}

# Clock pins over the clock slew limit
# Sign-off holds clock pins to 150 ps at the typical corner, and the clock stage's padding buffers (buf_2 with eight
# spread loads, a dlygate4sd1 at an SRAM's A_CLK) reached 153 to 234 ps there once routed. A session at the typical
# corner lists the drivers of clock pins over 140 ps. Each takes the next larger size of its cell, and one that has
# none gets a buf_4 beside its loads.
proc clock_slew_drivers {} {
  set list $::out/5_eco_clock_slew.txt
  exec env CORNERS=typ DATABASE=$::out/5_eco_check.odb SPEF=$::out/5_eco_check_typ.spef CLOCK_SLEW_LIMIT=0.140 \
    OUT=$list openroad -no_init -no_splash -exit -threads 1 flow/clock_slew.tcl >@ stdout 2>@ stderr
  set stream [open $list]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  file delete $list
  return $names
}

set clock_buffers 0
proc repair_clock_slew {names} {
  set resized 0
  set added 0
  foreach name $names {
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv|clkbuf|clkinv)\w*?)_([0-9]+)$} $master - base size]} {
      set larger ""
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [get_lib_cells -quiet */${base}_$candidate] ne ""} {
          set larger ${base}_$candidate
          break
        }
      }
      if {$larger ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
        puts "ECO: clock driver $name from $master to $larger"
        incr resized
        continue
      }
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      }
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
      -buffer_name eco_clock_$::clock_buffers -net_name eco_clock_$::clock_buffers
    puts "ECO: clock driver $name ($master) gets a buffer beside its [llength $loads] loads"
    incr ::clock_buffers
    incr added
  }
  puts "ECO: $resized clock drivers upsized, $added clock buffers added"
}

# Cell pins over a slew or capacitance limit
# Pads are left out: their output pins drive the board's load, which lies above their Liberty limits, and sign-off
# judges them against the specification's pad limits. Macro pins are left out too. Their inputs get buffers of
# their own above, and the SRAMs' A_DOUT capacitance limit of 6.4e-14 pF is one that no wire meets, which sign-off
# holds to the SDC's limit instead.
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line - name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {![string match "sg13g2_IOPad*" [$master getName]] && ![$master isBlock]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# Drivers of the pins that repair left over their limits
# repair_design judges a net by its estimated wires, so a long net that the extraction finds a few femtofarads over
# its driver's limit stays as it is (a buf_1 driving 1.15 mm to a TX port register at 313.5 fF against 300 fF in the
# build of the rebuilt top). Such a driver takes the next larger size of its own cell, judged on the extracted wires
# before repair_design runs again.
proc upsize_drivers {names} {
  set count 0
  foreach name $names {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+?)_([0-9]+)$} $master - base size]} continue
      set larger ""
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [get_lib_cells -quiet */${base}_$candidate] ne ""} {
          set larger ${base}_$candidate
          break
        }
      }
      if {$larger ne ""} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
        puts "ECO: [$inst getName] from $master to $larger for $name"
        incr count
        continue
      }
      # A cell with no larger size, such as a hold delay cell that the repair left 1.15 mm from its register, gets a
      # buf_4 beside it that takes its loads.
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      set location [$inst getLocation]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name eco_drive_$::drive_buffers -net_name eco_drive_$::drive_buffers
      puts "ECO: [$inst getName] ($master) gets a buf_4 beside it for $name"
      incr ::drive_buffers
      incr count
    }
  }
  puts "ECO: $count drivers upsized or buffered"
}
set drive_buffers 0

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
# the macro pins' slew. The shift session's first pass repairs only hold and setup.
set snapshot [snapshot]
remove_fillers
global_route -start_incremental
if {$eco_mode eq "func"} {
  electrical_repair
}
if {$eco_mode eq "func"} {
  buffer_macro_outputs [macro_output_violators]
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
# The shift session checks the same limits, since its hold repair adds cells too: run 64's sign-off found a
# coefficient SRAM's A_DOUT at 75.1 fF and an A_DIN at 0.5997 ns after a functional session whose last round had
# read every SRAM pin within its limit, and the shift session had checked none. It buffers macro pins and upsizes
# drivers but does not run repair_design, which stopped there with RSZ-0074 on a net without global routes.
for {set round 1} {$round <= 4} {incr round} {
  write_db $out/5_eco_check.odb
  set ::env(DATABASE) $out/5_eco_check.odb
  set ::env(SPEF_PREFIX) $out/5_eco_check
  exec openroad -no_init -no_splash -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $out/5_eco_check_${corner}.spef
  }
  set pins [macro_slew_violators]
  set outputs [macro_output_violators]
  set others [electrical_violators]
  set clocks [clock_slew_drivers]
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  puts [format "ECO: after routing round %d, %d macro pins over their slew limit, %d macro outputs over their\
    capacitance limit, %d cell pins over a slew or capacitance limit, %d clock drivers over the clock slew limit,\
    worst setup slack %.3f ns, worst hold slack %.3f ns" $round [llength $pins] [llength $outputs] \
    [llength $others] [llength $clocks] $setup $hold]
  if {[llength $pins] + [llength $outputs] + [llength $others] + [llength $clocks] == 0 && $hold >= 0.0 \
    && $setup >= 0.0} {
    break
  }
  if {$round == 4} {
    puts "ECO: misses left after three rounds; macro pins: [lmap pin [concat $pins $outputs] {get_full_name $pin}]"
    report_check_types -max_slew -max_capacitance -violators -digits 4
    report_checks -path_delay min -group_path_count 5 -digits 3
    break
  }
  set snapshot [snapshot]
  global_route -start_incremental
  repair_clock_slew $clocks
  buffer_macro_outputs $outputs
  upsize_drivers $others
  if {$eco_mode eq "func"} {
    electrical_repair
  }
  if {$hold < 0.0} {
    repair_timing -hold -hold_margin 0.05 -verbose
  }
  if {$setup < 0.0} {
    repair_timing -setup -skip_last_gasp -verbose
  }
  buffer_macro_pins $pins
  detailed_placement
  check_placement -verbose
  route_changed $snapshot
}
file delete $out/5_eco_check.odb

# Gate inputs near the cumulative antenna limit
# check_antennas sums a gate's cumulative ratio from Metal2 up and takes the gate area from the cell's LEF, while
# the kit's deck sums from Metal1 and measures the drawn gate. Three gates of run 66's top that check_antennas put at
# 198.3 to 199.9 against the limit of 200 (no diode joined below Metal5) read 200.1 to 200.9 in the strict form of
# the kit's deck, and repair_antennas -ratio_margin widens only the partial ratios, which the kit's metal layers do
# not limit. The verbose report gives each gate's cumulative ratio and the limit that applies on each layer, where a
# diode counts only once joined; every gate input at 0.9 of a limit of 200 or less on some layer gets a diode beside
# its pin, which the router joins there.
set antenna_near 0.9
proc antenna_near_pins {report near} {
  check_antennas -verbose -report_file $report
  set pins {}
  set in [open $report]
  set pin ""
  set ratio ""
  set lines 0
  while {[gets $in line] >= 0} {
    incr lines
    # Most lines are partial ratios and side areas, which the cheap test passes over.
    if {[string first Pin: $line] < 0 && [string first Cumulative $line] < 0} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line - name]} {
      set pin $name
      set ratio ""
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([-0-9.eE+]+)\s*$} $line - value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+([-0-9.eE+]+) \(Cumulative area\)} $line - limit]} {
      if {$ratio eq "" || $pin eq ""} {
        close $in
        error "antenna report $report: a cumulative limit without its pin or ratio at line $lines"
      }
      if {$limit > 0.0 && $limit <= 200.0 && $ratio >= $near * $limit} {
        lappend pins $pin
      }
      set ratio ""
    }
  }
  close $in
  if {$lines == 0} {
    error "antenna report $report is empty"
  }
  return [lsort -unique $pins]
}
proc place_near_diodes {pins} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach name $pins {
    set cut [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna pin $name: no instance"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    while {[$::block findInst antenna_near_[incr ::antenna_near_count]] ne "NULL"} {}
    set new [odb::dbInst_create $::block $diode antenna_near_$::antenna_near_count]
    [$new findITerm A] connect $net
    $new setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $new setPlacementStatus PLACED
    $net setDoNotTouch $held
    incr count
  }
  return $count
}
set ::antenna_near_count 0

# Antennas, filler and supply
# Each round repairs the gates over a limit first, then puts diodes beside the gates near one.
for {set round 0} {$round < 3} {incr round} {
  set over [check_antennas -report_file $out/5_eco_antenna.rpt]
  set near [antenna_near_pins $out/5_eco_antenna_near.rpt $antenna_near]
  puts [format "ECO: antenna round %d, %d nets over a limit, %d gate inputs at %.2f of a limit" $round $over \
    [llength $near] $antenna_near]
  if {$over == 0 && [llength $near] == 0} {
    break
  }
  # Held nets, such as the top's spine chains, are freed for the diodes and held again.
  if {$over > 0} {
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
    set near [antenna_near_pins $out/5_eco_antenna_near.rpt $antenna_near]
  }
  if {[llength $near] > 0} {
    set snapshot [snapshot]
    global_route -start_incremental
    puts "ECO: [place_near_diodes $near] diodes beside gate inputs near an antenna limit: $near"
    detailed_placement
    check_placement -verbose
    route_changed $snapshot
  }
}
if {$round == 3 && ([check_antennas -report_file $out/5_eco_antenna.rpt] > 0 \
  || [llength [antenna_near_pins $out/5_eco_antenna_near.rpt $antenna_near]] > 0)} {
  puts "ECO: antenna misses left after three rounds"
}
file delete $out/5_eco_antenna_near.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Supply pins
# global_connect passes over held instances, which left the top's 74 spine chain buffers with their VDD and VSS pins
# on no net. Held instances are freed for it and held again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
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

if {$level eq "tuberose" && $eco_mode eq "func"} {
  write_db $out/5_eco_func.odb
  exec env ECO_MODE=shift openroad -no_init -no_splash -exit -threads [thread_count] flow/eco.tcl >@ stdout 2>@ stderr
  file delete $out/5_eco_func.odb
} else {
  write_db $out/5_eco.odb
}
