# Clock tree of the copy

source flow/setup.tcl
read_db $out/4_place.odb
source $platform/setRC.tcl

# Constraints
source flow/constraints.tcl
read_constraints
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_IOPad*}]

# Tree
# Every tree buffer is a sg13g2_buf_8, so that the top's trunk can be built of the same cell and follow the copy's
# delay from corner to corner. The dummy loads that the tool hangs on leaf nets for balance drive nothing, and
# some of them are inverters. The kit's fanout limit of 8 holds on clock nets too: leaf clusters take eight sinks
# at most, and a buffer every 200 um keeps the long branches under it. The SRAMs' clock pins get a tree of their
# own, which the tool balances against the registers' tree.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets

# Port budgets from the built tree
# The SDC's port delays count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalization of the tree
detailed_placement
estimate_parasitics -placement

# Timing repair
# Setup first, then hold at both corners with a small margin, which must not cost setup.
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply check
global_connect
utl::teeStringBegin
check_power_grid -net VDD
check_power_grid -net VSS
set grid_log [utl::teeStringEnd]
if {[regexp -line {^.*PSM-00(38|39).*$} $grid_log line]} {
  error "supply not connected: $line"
}

# Timing
# The clock's own port counts as an endpoint for OpenSTA, so clk is left out.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  set item [string trim $line]
  if {$item ne "" && ![string match "Warning:*" $item] && $item ne "clk"} {
    error "timing setup is incomplete: $item"
  }
}

# Slack by corner
# Each endpoint counts once, at its worst path.
foreach {check kind scene} {setup max slow hold min slow hold min fast} {
  set ends [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed endpoint for $check at $scene"
  }
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-5s %-4s WNS %.3f  TNS %.3f  failing %d of %d" $check $scene $worst $total $failing [llength $ends]]
}

# Tree figures
# Insertion delay is the late arrival of the rising edge at each register and SRAM clock pin, from the clk pin,
# derates included. Skew is the spread of those arrivals at one corner. OpenSTA keeps a path for each corner at
# a pin and names the corner only in its tag's text.
set clock_pins [all_registers -clock_pins]
foreach scene {slow fast} {
  set arrivals {}
  foreach pin $clock_pins {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} {
        set arrival [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
    if {$arrival eq ""} {
      error "no clock arrival at [get_full_name $pin] at $scene"
    }
    lappend arrivals $arrival
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      puts [format "insertion %-4s %s %.3f ns" $scene [get_full_name $pin] $arrival]
    }
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "insertion %-4s min %.3f  max %.3f  mean %.3f  skew %.3f ns over %d clock pins" \
    $scene $least $most $mean [expr {$most - $least}] [llength $arrivals]]
}
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_clock_latency -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3

# Tree cells by kind
# Each tree buffer and each dummy load that the tool adds for balance has one input on a clock net.
set tree_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
      set role "dummy load"
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set role "buffer"
        }
      }
      dict incr tree_cells "$role [$master getName]"
    }
  }
}
dict for {kind count} $tree_cells {
  puts "tree cells $kind $count"
}

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes slow -group_path_count 2 -format full_clock_expanded -digits 3
report_design_area

write_db $out/5_cts.odb
