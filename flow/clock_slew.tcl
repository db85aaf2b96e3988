# Drivers of clock pins over the clock slew limit at the typical corner, for the ECO stage

# Sign-off holds every clock pin to its clock slew limit at the typical corner, which the ECO's own session, with
# the slow and fast corners loaded, does not time. This session reads the routed database with the typical SPEF
# and writes the driver of each clock net that has a register or macro clock pin over the limit.
source flow/setup.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set limit [expr {$::env(CLOCK_SLEW_LIMIT) * 1e-9}]
set drivers [dict create]
set count 0
foreach pin [all_registers -clock_pins] {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set worst [expr {max($worst, [$vertex slew $rf max])}]
    }
  }
  if {$worst <= $limit} continue
  incr count
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend drivers [[$iterm getInst] getName] [format "%s %.1f" [get_full_name $pin] [expr {$worst * 1e12}]]
    }
  }
}

set stream [open $::env(OUT) w]
dict for {driver pins} $drivers {
  puts $stream $driver
  puts "clock slew: $driver drives [llength $pins] pins over the limit, worst [lindex [lsort -real -index 1 \
    -decreasing $pins] 0]"
}
close $stream
puts "clock slew: $count clock pins over [format %.0f [expr {$limit * 1e12}]] ps at the typical corner, \
  [dict size $drivers] drivers"
