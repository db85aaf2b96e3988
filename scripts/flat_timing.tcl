# Flat setup and hold across both levels, one mode and corner a session

source scripts/flat_design.tcl

set name ${mode}_$corner
set summary_lines [linsert $session_lines 0 "flat timing of tuberose"]
set failed 0

# Slack by clock
# Every endpoint counts once for each clock that captures it, at its worst path. Setup stands for every late check
# (setup, recovery, clock gating, output and max delay) and hold for every early one.
proc slack_by_clock {kind args} {
  global worst_end
  set worst_end ""
  set figures [dict create]
  set ends [find_timing_paths -path_delay $kind -group_path_count 100000000 -endpoint_path_count 1 {*}$args]
  foreach path_end $ends {
    set clock [$path_end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "no clock" : [get_name $clock]}]
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst_end eq "" || $slack < [$worst_end slack] * 1e9} {
      set worst_end $path_end
    }
    if {![dict exists $figures $clock_name]} {
      dict set figures $clock_name {worst 1e30 total 0.0 failing 0 ends 0}
    }
    dict with figures $clock_name {
      set worst [expr {min($worst, $slack)}]
      incr ends
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return $figures
}

proc slack_lines {check scope figures} {
  set lines {}
  dict for {clock values} $figures {
    dict with values {
      lappend lines [format "%-5s %-14s %-10s WNS %8.3f  TNS %10.3f  failing %6d of %6d" \
        $check $scope $clock $worst $total $failing $ends]
    }
  }
  return $lines
}

lappend summary_lines ""
foreach {check kind} {setup max hold min} {
  set figures [slack_by_clock $kind]
  if {[dict size $figures] == 0} {
    error "no timed endpoint for $check"
  }
  lappend summary_lines {*}[slack_lines $check "all" $figures]
  dict for {clock values} $figures {
    if {[dict get $values failing] > 0} {
      set failed 1
    }
  }
}

# Paths across the copies' edges
# A copy's clk pin carries no data path, so it is left out of the through list. A path's pins run from its
# endpoint back through the launching clock, so its startpoint is the last pin before the clock network.
set boundary {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_name [$pin port]] ne "clk"} {
      lappend boundary $pin
    }
  }
}
set crossing_lines {}
foreach {check kind} {setup max hold min} {
  set figures [slack_by_clock $kind -through $boundary]
  if {[dict size $figures] == 0} {
    error "no timed path crosses a copy's edge for $check"
  }
  lappend summary_lines {*}[slack_lines $check "copy edges" $figures]
  foreach pin [[$worst_end path] pins] {
    set start $pin
    if {[sta::is_clock $pin]} break
  }
  lappend crossing_lines [format "worst %-5s across copy edges %8.3f  %s -> %s" $check \
    [expr {[$worst_end slack] * 1e9}] [get_full_name $start] [get_full_name [$worst_end pin]]]
}
lappend summary_lines {*}$crossing_lines

# Worst paths
set path_report $report_dir/flat_timing_$name.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $path_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $path_report
report_checks -path_delay max -through $boundary -group_path_count 3 -format full_clock_expanded -digits 3 \
  >> $path_report
report_checks -path_delay min -through $boundary -group_path_count 3 -format full_clock_expanded -digits 3 \
  >> $path_report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks >> $path_report

# Summary
lappend summary_lines "" "worst paths in $path_report"
set reasons {}
if {$failed} {
  lappend reasons "negative slack"
}
if {$parasitics ne "extracted"} {
  lappend reasons "no parasitics"
}
if {[llength $reasons]} {
  lappend summary_lines "result FAIL: [join $reasons {, }]"
} else {
  lappend summary_lines "result PASS"
}
set summary_file $report_dir/flat_timing_$name.txt
set summary [open $summary_file w]
puts $summary [join $summary_lines "\n"]
close $summary
puts [join $summary_lines "\n"]
exit [expr {[llength $reasons] > 0}]
