# CORE_CLK trunk plan on the flat chip: insertion delay and skew by region at one corner

if {$::env(MODE) ne "func"} {
  error "the trunk plan is measured in func, not $::env(MODE)"
}
source scripts/flat_design.tcl

# Limits
# A limit can be tightened from the environment, never loosened.
set limits {
  LIMIT_PAD_TO_PIN 3.0
  LIMIT_PIN_TO_SINK 3.0
  LIMIT_PAD_TO_SINK 6.0
  LIMIT_DOMAIN_SKEW 0.7
  LIMIT_COPY_SKEW 0.5
}
dict for {key value} $limits {
  if {[info exists ::env($key)]} {
    if {![string is double -strict $::env($key)] || $::env($key) > $value} {
      error "$key may only tighten its limit of $value ns, not set $::env($key)"
    }
    dict set limits $key $::env($key)
  }
}

report_worst_slack -max -digits 3

# Regional gates
# One per copy and one each for the solver, the coefficient bank and the output link.
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" u_clock_reset.*]
if {[llength $gates] != [llength $copies] + 3} {
  error "found [llength $gates] regional clock gates in u_clock_reset, expected [expr {[llength $copies] + 3}]"
}
set gate_instances [dict create]
foreach gate $gates {
  dict set gate_instances [get_full_name $gate] $gate
}
set gate_names [dict keys $gate_instances]

proc edge_roles {vertex} {
  set roles {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    lappend roles [[$edges next] role]
  }
  $edges finish
  return $roles
}

# Clock network walk
# We follow wires and cell arcs that stay on the clock network from the CORE_CLK port to every pin that clocks a
# register, latch or SRAM, and note the last regional gate passed on the way. Other clock gates only pass the clock
# on within their region.
set root [[sta::top_instance] find_pin CORE_CLK]
set region_of [dict create]
set sink_pins [dict create]
set dead_ends {}
set pending [list [list [lindex [$root vertices] 0] "free branch"]]
set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item vertex region
  if {[dict exists $visited $vertex]} continue
  dict set visited $vertex 1
  set pin [$vertex pin]
  set roles [edge_roles $vertex]
  if {"combinational" ni $roles && "wire" ni $roles} {
    if {[llength [lsearch -all -inline -regexp $roles {^(Reg Clk to Q|Latch En to Q|setup|hold)$}]]} {
      dict set region_of [get_full_name $pin] $region
      dict set sink_pins [get_full_name $pin] $pin
    } elseif {[$pin is_load] && [[$pin instance] liberty_cell] ne "NULL"} {
      lappend dead_ends [get_full_name $pin]
    }
    continue
  }
  set instance [$pin instance]
  if {[$pin is_leaf] && [get_full_name $instance] in $gate_names && [get_name [$pin port]] eq "CLK"} {
    set region [get_full_name $instance]
  }
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
      lappend pending [list [$edge to] $region]
    }
  }
  $edges finish
}
if {[dict size $region_of] == 0} {
  error "CORE_CLK reaches no register"
}

# Clock arrival
# The late arrival at the pin, less the time of the source edge that launched it, derates included. At a sink we
# take its active edge, elsewhere the edge that the rising source edge makes. A path's tag is the only place where
# OpenSTA names its clock and source edge.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set transitions {rise fall}
  set source_marks {^}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {{Reg Clk to Q} {Latch En to Q} setup hold}} {
      set transitions [list [[lindex [$edge timing_arcs] 0] from_edge_name]]
      set source_marks {^ v}
    }
  }
  $edges finish
  set latest ""
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ CORE_CLK ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
      if {$mark ni $source_marks} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set arrival [expr {([$path arrival] - [[sta::find_clock CORE_CLK] time $source_edge]) * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "no propagated CORE_CLK arrival at [get_full_name $pin]"
  }
  return $latest
}

set arrivals [dict create]
dict for {pin_name pin} $sink_pins {
  dict set arrivals $pin_name [latency $pin]
}

# Regions
# A copy's region takes the copy's name, the top's regions the name of the net that their gate drives.
set members [dict create]
dict for {pin_name region} $region_of {
  dict lappend members $region $pin_name
}
set region_names [dict create "free branch" "free branch"]
set copy_of_region [dict create]
foreach gate $gate_names {
  if {![dict exists $members $gate]} {
    error "regional gate $gate clocks no register"
  }
  set units [dict create]
  foreach pin_name [dict get $members $gate] {
    dict incr units [lindex [split $pin_name "/."] 0]
  }
  set copy [lsearch -inline -all [dict keys $units] u_group*]
  if {[llength $copy] == 1 && $copy in $copies && [dict size $units] == 1} {
    dict set copy_of_region $gate $copy
    dict set region_names $gate $copy
  } elseif {[llength $copy] == 0} {
    dict set region_names $gate [get_full_name [[[dict get $gate_instances $gate] find_pin GCLK] net]]
  } else {
    error "$gate clocks [join [dict keys $units] {, }], a copy among them"
  }
}
foreach copy $copies {
  if {$copy ni [dict values $copy_of_region]} {
    error "no regional gate clocks $copy alone"
  }
}

# Enable registers
# Each regional gate's enable comes from a register, through buffers at most. These registers are balanced sinks of
# the free branch.
set enable_registers [dict create]
foreach gate $gate_names {
  set pin [[dict get $gate_instances $gate] find_pin GATE]
  set register_clock ""
  while {$register_clock eq ""} {
    set driver ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
      }
    }
    $edges finish
    if {$driver eq ""} {
      error "the enable of $gate has no driver"
    }
    set edges [[lindex [$driver vertices] 0] in_edge_iterator]
    set through ""
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set register_clock [get_full_name [$edge from_pin]]
      } elseif {[$edge role] eq "combinational"} {
        set through [$edge from_pin]
      }
    }
    $edges finish
    if {$register_clock ne ""} break
    set cell [[$driver instance] liberty_cell]
    if {$through eq "" || ![$cell is_buffer] && ![$cell is_inverter]} {
      error "the enable of $gate comes through [get_full_name [$driver instance]], not from a register"
    }
    set pin $through
  }
  if {![dict exists $region_of $register_clock] || [dict get $region_of $register_clock] ne "free branch"} {
    error "the enable register $register_clock of $gate is not a free-branch sink of CORE_CLK"
  }
  dict set enable_registers $gate $register_clock
}

# Figures
proc spread {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $least $most $mean [expr {$most - $least}]]
}

set misses {}
proc check {label value limit_key} {
  global limits misses
  set limit [dict get $limits $limit_key]
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  if {$value > $limit} {
    lappend misses "$label [format %.3f $value] ns > [format %.3f $limit] ns"
  }
  return [format "%-8.3f limit %.3f %s" $value $limit $verdict]
}

set lines [linsert $session_lines 0 "CORE_CLK trunk plan of tuberose"]
lappend lines "" [format "%-22s %6s %8s %8s %8s %8s" region sinks min max mean skew]
dict for {region pins} $members {
  set values [lmap pin_name $pins {dict get $arrivals $pin_name}]
  lassign [spread $values] least most mean skew
  lappend lines [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" [dict get $region_names $region] [llength $pins] \
    $least $most $mean $skew]
}

# Domain
set all_values [dict values $arrivals]
lassign [spread $all_values] least most mean skew
lappend lines [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" "CORE_CLK domain" [llength $all_values] $least $most \
  $mean $skew]
lappend lines "" "domain skew             [check {domain skew} $skew LIMIT_DOMAIN_SKEW]"
lappend lines "pad to sink, latest     [check {pad to sink} $most LIMIT_PAD_TO_SINK]"

# Copies
# A copy's clk pin is a hierarchical pin, which has no arrival of its own. We take the arrival at the leaf pins
# that it feeds inside the copy, the latest for the top's share and the earliest for the copy's, so the wire up to
# those pins counts against both budgets.
lappend lines ""
dict for {gate copy} $copy_of_region {
  set first_loads {}
  set connected [[get_pins $copy/clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load] && [string match "$copy/*" [get_full_name $pin]]} {
      lappend first_loads $pin
    }
  }
  $connected finish
  if {[llength $first_loads] == 0} {
    error "$copy/clk feeds no leaf pin inside the copy"
  }
  set entry [lmap pin $first_loads {latency $pin}]
  lassign [spread $entry] entry_least entry_most
  set values [lmap pin_name [dict get $members $gate] {dict get $arrivals $pin_name}]
  lassign [spread $values] least most mean skew
  lappend lines "$copy pad to clk pin   [check "$copy pad to pin" $entry_most LIMIT_PAD_TO_PIN]"
  lappend lines "$copy clk pin to sinks [check "$copy pin to sink" [expr {$most - $entry_least}] LIMIT_PIN_TO_SINK]"
  lappend lines "$copy skew             [check "$copy skew" $skew LIMIT_COPY_SKEW]"
}

# Enable registers and SRAM clock pins, one by one
lappend lines ""
lappend lines [format "%-22s %-48s %8s %8s" region "enable register" enable gate]
dict for {gate register_clock} $enable_registers {
  lappend lines [format "%-22s %-48s %8.3f %8.3f" [dict get $region_names $gate] $register_clock \
    [dict get $arrivals $register_clock] [latency [[dict get $gate_instances $gate] find_pin CLK]]]
}
lappend lines ""
dict for {pin_name value} $arrivals {
  if {[string match "RM_IHPSG13_*" [[[[dict get $sink_pins $pin_name] instance] liberty_cell] name]]} {
    lappend lines [format "%-22s %-48s %8.3f" "SRAM clock pin" $pin_name $value]
  }
}
if {[llength $dead_ends]} {
  lappend lines "" "[llength $dead_ends] clock network pins clock no register: [join [lrange $dead_ends 0 9] {, }]"
}

# Summary
if {$parasitics ne "extracted"} {
  lappend misses "no parasitics"
}
lappend lines ""
if {[llength $misses]} {
  lappend lines "result FAIL: [join $misses {; }]"
} else {
  lappend lines "result PASS"
}
set summary_file $report_dir/clock_trunk_$corner.txt
set summary [open $summary_file w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
exit [expr {[llength $misses] > 0}]
