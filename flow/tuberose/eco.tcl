# Timing ECO of the top: the shared ECO script, with repairs that go on after RSZ-0074
# The resizer stopped run 74's third functional round with RSZ-0074 (a net whose incremental global routes reach one
# of its two pins) in repair_design, which ended the stage without a database. In the top's ECO a setup repair
# stopped that way is taken again without buffering, and a slew and capacitance repair stopped that way, or a second
# stopped setup repair, leaves the round's remaining misses to the next round's reading and to the skew stage, as the
# skew stage does. Every other error still ends the stage. The copy's ECO runs the shared script as it is.
rename repair_design rsz_repair_design
proc repair_design {args} {
  if {[catch {rsz_repair_design {*}$args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "ECO: slew and capacitance repair stopped ($message)"
  }
}
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
  if {![catch {rsz_repair_timing {*}$args} message]} {
    return
  }
  if {![string match *RSZ-0074* $message] || "-setup" ni $args || "-skip_buffering" in $args} {
    error $message
  }
  puts "ECO: setup repair stopped ($message), repeated without buffering"
  if {![catch {rsz_repair_timing {*}$args -skip_buffering} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "ECO: setup repair stopped again ($message)"
}
source flow/eco.tcl
