# Idle and full-load power of the chip at the typical corner by group, from the chip bench's activity
#
# The activity comes from a zero-delay gate-level simulation of the netlists that replays the bench's pins over
# its idle and load windows, traced as SAIF on every cell pin, so a gated clock net carries exactly the edges
# that its gate let through. A pin without activity falls back to OpenSTA's propagation from its inputs, which
# takes a gate's enable as open half the time, so every clock gate output must be annotated and nearly every
# other pin too. What this leaves out: glitches (zero delay), the SRAM and pad models' own activity (both
# reported, neither in the ratio), and one extra toggle on a bit that is high at a window's start and toggles
# later. Before routing the parasitics are estimated from placement, and until the top's clock tree exists its
# clock nets are unbuffered, so figures from placed views are estimates.

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $path]} {
    fail "no $path ($variable)"
  }
  return $path
}

proc kit_file {path} {
  if {![file exists $path]} {
    fail "no $path"
  }
  return $path
}

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set power_out [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "build/power"}]
set top_netlist [input_file POWER_TOP_NETLIST $flow_out/tuberose/6_final.v]
set top_spef [input_file POWER_TOP_SPEF $flow_out/tuberose/6_final_typ.spef]
set group_netlist [input_file POWER_GROUP_NETLIST $flow_out/channel_group/6_final.v]
set group_spef [input_file POWER_GROUP_SPEF $flow_out/channel_group/6_final_typ.spef]
set idle_saif [input_file POWER_IDLE_SAIF $power_out/idle.saif]
set load_saif [input_file POWER_LOAD_SAIF $power_out/load.saif]
set workload_log [input_file POWER_WORKLOAD_LOG $power_out/rtl/workload.log]
source scripts/power_reports.tcl

# The specification's limit, and the least share of standard-cell pins that the simulation must annotate. Where
# the simulator traces a level, it annotates every pin (100.0% of both levels' on the placed views), so 95% leaves
# room only for small gaps such as a renamed instance, never for a level left out.
set idle_limit 0.15
set annotated_minimum 0.95

# Typical corner
# The kit gives each SRAM a slow, a typical and a fast view, and the script loads the typical one only, so the SRAM
# figures exist at this corner alone. The log lists the kit's views beside the one loaded.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner typ_1p20V_25C
set stdcell_library sg13g2_stdcell_$corner
set pad_library sg13g2_io_typ_1p2V_3p3V_25C
read_liberty [kit_file $platform/lib/$stdcell_library.lib]
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
foreach sram $srams {
  read_liberty [kit_file $platform/lib/${sram}_$corner.lib]
  set kit_views [lsort [lmap path [glob -nocomplain \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_*.lib] {
    string range [file rootname [file tail $path]] [string length ${sram}_] end
  }]]
  if {[lsearch -exact $kit_views $corner] < 0} {
    fail "the kit has no $corner view of $sram"
  }
  puts "SRAM VIEWS $sram kit [join $kit_views ,] loaded $corner"
}
read_liberty [kit_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad_library.lib]
puts "CORNER $corner cells $stdcell_library pads $pad_library"

# Both levels, each copy with its own parasitics
read_verilog $group_netlist
read_verilog $top_netlist
link_design tuberose
set copies [get_cells -filter "ref_name == channel_group"]
if {[llength $copies] != 4} {
  fail "[llength $copies] copies of channel_group in the top netlist, 4 expected"
}
read_spef $top_spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $group_spef
}
read_sdc constraints/tuberose_func.sdc
set_propagated_clock [all_clocks]

# Bench windows
# Each SAIF must span exactly the window that the RTL run marked.
set core_period [get_property [get_clocks CORE_CLK] period]
set marks [bench_marks $workload_log]
foreach window {idle load} saif [list $idle_saif $load_saif] {
  set start [dict get $marks $window start]
  set end [dict get $marks $window end]
  if {$end <= $start} {
    fail "the $window window ends at $end ns, before its start at $start ns"
  }
  set duration [saif_duration_ps $saif]
  if {$duration != 1000 * ($end - $start)} {
    fail "$saif spans $duration ps, the $window window [expr {1000 * ($end - $start)}] ps"
  }
  dict set marks $window cycles [expr {round(($end - $start) / $core_period)}]
}

# Cell classes
# Standard cells are those of the kit's standard-cell library. The SRAMs and pads are reported on their own,
# and pad ring cells without a Liberty view have no power.
set standard_names {}
foreach cell [get_lib_cells $stdcell_library/*] {
  dict set standard_names [get_name $cell] 1
}
set classes {standard {} macro {} pad {}}
foreach instance [get_cells -hierarchical *] {
  set reference [get_property $instance ref_name]
  if {[dict exists $standard_names $reference]} {
    dict lappend classes standard $instance
  } elseif {[string match RM_IHPSG13_* $reference]} {
    dict lappend classes macro $instance
  } elseif {[string match sg13g2_IOPad* $reference]} {
    dict lappend classes pad $instance
  }
}
puts [format "cells: %d standard, %d SRAM, %d pad" [llength [dict get $classes standard]] \
  [llength [dict get $classes macro]] [llength [dict get $classes pad]]]

set standard_pins 0
set copy_pins 0
set clock_gates {}
foreach instance [dict get $classes standard] {
  set count [llength [get_pins -of_objects $instance -filter "direction != internal"]]
  incr standard_pins $count
  if {[string match u_group* [get_full_name $instance]]} {
    incr copy_pins $count
  }
  if {[string match sg13g2_slgcp_* [get_property $instance ref_name]]} {
    lappend clock_gates [get_full_name $instance]
  }
}

# Power of one window
# OpenSTA reports in watts. The annotated share counts standard-cell pins that the SAIF gave an activity.
proc window_power {name saif} {
  global classes standard_pins copy_pins clock_gates power_out
  read_saif -scope chip/tuberose $saif

  set report $power_out/${name}_unannotated.txt
  report_activity_annotation -report_unannotated > $report
  set stream [open $report]
  set unannotated {}
  set saif_pins -1
  while {[gets $stream line] >= 0} {
    if {[regexp {^ (\S+)$} $line -> pin]} {
      dict set unannotated $pin 1
    }
    regexp {^saif\s+(\d+)$} $line -> saif_pins
  }
  close $stream
  if {$saif_pins < 0} {
    fail "no saif count in $report"
  }
  set missing 0
  set copy_missing 0
  foreach instance [dict get $classes standard] {
    foreach pin [get_pins -of_objects $instance -filter "direction != internal"] {
      set pin_name [get_full_name $pin]
      if {[dict exists $unannotated $pin_name]} {
        incr missing
        if {[string match u_group* $pin_name]} {
          incr copy_missing
        }
      }
    }
  }
  set share [expr {1.0 - double($missing) / $standard_pins}]
  puts [format "%s annotated: %d of %d standard-cell pins (%.1f%%), in the copies %.1f%%" $name \
    [expr {$standard_pins - $missing}] $standard_pins [expr {100.0 * $share}] \
    [expr {100.0 - 100.0 * $copy_missing / $copy_pins}]]

  set blind_gates 0
  foreach gate $clock_gates {
    if {[dict exists $unannotated $gate/GCLK]} {
      incr blind_gates
    }
  }
  puts [format "%s clock gates without output activity: %d of %d" $name $blind_gates [llength $clock_gates]]

  set result {}
  foreach class {standard macro pad} {
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach instance [dict get $classes $class] {
      lassign [sta::instance_power $instance [sta::cmd_scene]] instance_internal instance_switching instance_leakage
      set internal [expr {$internal + $instance_internal}]
      set switching [expr {$switching + $instance_switching}]
      set leakage [expr {$leakage + $instance_leakage}]
    }
    dict set result $class [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
  }

  # OpenSTA's groups, checked against the class sums of the same instances
  set report $power_out/${name}_groups.txt
  report_power -digits 6 > $report
  set groups [read_power_groups $report]
  check_power_groups $name $groups $result

  # OpenSTA's Total row carries its single-precision sum, so the total printed is that of the five groups
  set sum {}
  for {set index 0} {$index < 4} {incr index} {
    set value 0.0
    foreach group {Clock Sequential Combinational Macro Pad} {
      set value [expr {$value + [lindex [dict get $groups $group] $index]}]
    }
    lappend sum $value
  }
  dict set groups Sum $sum
  dict set result groups $groups

  dict set result annotated $share
  dict set result saif_pins $saif_pins
  dict set result blind_gates $blind_gates
  return $result
}

# A second read_saif keeps the first file's activity on every pin that it leaves out, and clearing 500k pins
# takes OpenSTA a quarter of an hour. So the count of pins with file activity must not grow with the load window.
# A load file that covers fewer pins than the idle one would still pass unseen, which activity.sh rules out by
# simulating both windows on one build.
set idle [window_power idle $idle_saif]
set load [window_power load $load_saif]
if {[dict get $idle saif_pins] != [dict get $load saif_pins]} {
  fail "the load window adds activity to [expr {[dict get $load saif_pins] - [dict get $idle saif_pins]}] pins\
    that the idle window left out, so the two come from different netlists"
}

# Results
puts ""
puts [format "%-22s %12s %12s %12s %12s" "typical corner, mW" internal switching leakage total]
foreach window {idle load} {
  foreach class {standard macro pad} label {"standard cells" "SRAMs (not in ratio)" "pads (not in ratio)"} {
    set figures [lmap value [dict get [set $window] $class] {expr {1e3 * $value}}]
    puts [format "%-22s %12.3f %12.3f %12.3f %12.3f" "$window $label" {*}$figures]
  }
}

puts ""
puts [format "%-22s %12s %12s %12s %12s" "typical corner, mW" internal switching leakage total]
foreach window {idle load} {
  foreach group {Clock Sequential Combinational Macro Pad Sum} label {clock register logic SRAM pad total} {
    set figures [lmap value [dict get [set $window] groups $group] {expr {1e3 * $value}}]
    puts [format "%-22s %12.3f %12.3f %12.3f %12.3f" "$window $label" {*}$figures]
  }
}

puts ""
foreach window {idle load} {
  foreach edge {start end} {
    puts [format "FIGURE %s_%s_ns %d" $window $edge [dict get $marks $window $edge]]
  }
  puts [format "FIGURE %s_cycles %d" $window [dict get $marks $window cycles]]
  foreach group {Clock Sequential Combinational Macro Pad Sum} label {clock register logic sram pad total} {
    puts [format "FIGURE %s_%s_mw %.3f" $window $label [expr {1e3 * [lindex [dict get [set $window] groups $group] 3]}]]
  }
}

set idle_power [lindex [dict get $idle standard] 3]
set load_power [lindex [dict get $load standard] 3]
if {$load_power <= 0.0} {
  fail "full-load standard-cell power is not positive"
}
set ratio [expr {$idle_power / $load_power}]
puts ""
puts [format "FIGURE idle_standard_cell_mw %.3f" [expr {1e3 * $idle_power}]]
puts [format "FIGURE load_standard_cell_mw %.3f" [expr {1e3 * $load_power}]]
puts [format "FIGURE idle_to_load_pct %.1f" [expr {100.0 * $ratio}]]

set failures {}
foreach window {idle load} {
  if {[dict get [set $window] blind_gates] > 0} {
    lappend failures "[dict get [set $window] blind_gates] clock gate outputs have no activity in the $window window"
  }
  if {[dict get [set $window] annotated] < $annotated_minimum} {
    lappend failures [format "%s window annotates %.1f%% of standard-cell pins, under %.0f%%" $window \
      [expr {100.0 * [dict get [set $window] annotated]}] [expr {100.0 * $annotated_minimum}]]
  }
}
if {$ratio > $idle_limit} {
  lappend failures [format "idle standard-cell power is %.1f%% of full load, over %.0f%%" [expr {100.0 * $ratio}] \
    [expr {100.0 * $idle_limit}]]
}
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts [format "POWER PASS: idle is %.1f%% of full load (limit %.0f%%)" [expr {100.0 * $ratio}] [expr {100.0 * $idle_limit}]]
