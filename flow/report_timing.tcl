# Placed timing of either level by clock and by unit

source flow/setup.tcl
read_db $out/4_place.odb
source $platform/setRC.tcl
read_sdc constraints/${level}_func.sdc
estimate_parasitics -placement
source flow/tx_clock.tcl
set_tx_clock_latency

# Slack by clock
# Each endpoint counts once, at its worst path. Paths under a set_max_delay are listed apart from the clock's
# cycle paths, and hold is given at both corners, since the slow one is often the worse at the SRAM inputs.
foreach {check kind scene} {setup max slow hold min fast hold min slow} {
  set ends [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed endpoint for $check at $scene"
  }
  set table [dict create]
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e9}]
    set clock [$path_end target_clk]
    set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {[$path_end is_path_delay]} {
      append group " max delay"
    }
    if {![dict exists $table $group]} {
      dict set table $group [list $slack 0.0 0 0]
    }
    lassign [dict get $table $group] worst total failing count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set table $group [list [expr {min($worst, $slack)}] $total $failing [incr count]]
  }
  foreach group [lsort [dict keys $table]] {
    lassign [dict get $table $group] worst total failing count
    puts [format "%-5s %-5s %-22s WNS %8.3f  TNS %9.3f  failing %5d of %6d" \
      $check $scene $group $worst $total $failing $count]
  }
}

# Worst setup endpoints by unit
# The unit is the first level of the flattened instance name.
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set units [dict create]
foreach path_end $ends {
  set pin [get_full_name [$path_end pin]]
  set unit [expr {[string match "*.*" $pin] ? [lindex [split $pin .] 0] : "top"}]
  dict lappend units $unit [list [expr {[$path_end slack] * 1e9}] $pin]
}
foreach unit [lsort [dict keys $units]] {
  set rows [lsort -real -index 0 [dict get $units $unit]]
  puts [format "unit  %-22s %5d failing endpoints, worst %7.3f ns" $unit [llength $rows] [lindex $rows 0 0]]
  foreach row [lrange $rows 0 4] {
    puts [format "unit      %8.3f  %s" {*}$row]
  }
}
