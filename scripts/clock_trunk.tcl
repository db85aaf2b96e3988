# CORE_CLK trunk plan on the flat chip: insertion delay and skew by region at one corner, and the other clock roots

source scripts/flat_design.tcl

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
# The trace follows wires and cell arcs that stay on the clock network from a root to every pin that clocks a register,
# latch or SRAM. Each sink notes the last marked cell input passed on the way (instance and port), the last other
# clock gate after it and the last root mux. Other clock gates only pass the clock on within their region.
proc walk_clock {start marks default_region} {
  set sinks [dict create]
  set dead_ends {}
  set muxes [dict create]
  set pending [list [list [lindex [$start vertices] 0] $default_region "" ""]]
  set visited [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item vertex region gate mux
    if {[dict exists $visited $vertex]} continue
    dict set visited $vertex 1
    set pin [$vertex pin]
    set roles [edge_roles $vertex]
    if {"combinational" ni $roles && "wire" ni $roles} {
      if {[llength [lsearch -all -inline -regexp $roles {^(Reg Clk to Q|Latch En to Q|setup|hold)$}]]} {
        dict set sinks [get_full_name $pin] [list $pin $region $gate $mux]
      } elseif {[$pin is_load] && [[$pin instance] liberty_cell] ne "NULL"} {
        lappend dead_ends [get_full_name $pin]
      }
      continue
    }
    set cell_name ""
    if {[$pin is_leaf]} {
      set instance [get_full_name [$pin instance]]
      set port [get_name [$pin port]]
      if {[[$pin instance] liberty_cell] ne "NULL"} {
        set cell_name [[[$pin instance] liberty_cell] name]
      }
      if {[dict exists $marks $instance] && [dict get $marks $instance] eq $port} {
        set region $instance
        set gate ""
      } elseif {$port eq "CLK" && [string match "sg13g2_*lgcp_*" $cell_name]} {
        set gate $instance
      }
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational} || ![sta::is_clock [$edge to_pin]]} continue
      set next_mux $mux
      if {[$edge role] eq "combinational" && [string match "sg13g2_mux2_*" $cell_name]} {
        set next_mux $instance
        dict set muxes $instance [$edge to_pin]
      }
      lappend pending [list [$edge to] $region $gate $next_mux]
    }
    $edges finish
  }
  return [list $sinks $dead_ends $muxes]
}

# Clock arrival
# The late arrival at the pin, less the time of the source edge that launched it, derates included. At a sink it
# takes its active edge, elsewhere the edge that the rising source edge makes. A path's tag is the only place where
# OpenSTA names its clock and source edge. A generated clock's arrival includes its source latency, so TX_CLK is
# counted from the CORE_CLK pad.
proc latency {pin clock} {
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
  set pattern [format {^\S+ \S+ \S+ %s ([v^]) \(clock prop\)} $clock]
  set latest ""
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp $pattern [$path tag] -> mark]} continue
      if {$mark ni $source_marks} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "no propagated $clock arrival at [get_full_name $pin]"
  }
  return $latest
}

proc clock_source {clock} {
  set sources [[sta::find_clock $clock] sources]
  if {[llength $sources] != 1} {
    error "$clock has [llength $sources] source pins, expected one"
  }
  return [lindex $sources 0]
}

proc spread {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $least $most $mean [expr {$most - $least}]]
}

# Region lines
# One line a region: the pad to its entry, to its earliest and its latest sink, the skew between those and the
# sink count. The table generator reads these lines, so their layout is fixed.
set region_header [list "clock regions at $corner, ns from the pad" \
  [format "%-24s %8s %8s %8s %8s %8s" region entry first last skew sinks]]
proc region_line {label entry values} {
  if {[llength $values] == 0} {
    error "region $label has no sinks"
  }
  lassign [spread $values] least most mean skew
  set entry_text -
  if {$entry ne ""} {
    set entry_text [format %.3f $entry]
  }
  return [format "%-24s %8s %8.3f %8.3f %8.3f %8d" $label $entry_text $least $most $skew [llength $values]]
}

proc finish {title lines misses} {
  global session_lines parasitics report_dir summary_name
  if {$parasitics ne "extracted"} {
    lappend misses "no parasitics"
  }
  set lines [concat [list $title] $session_lines [list ""] $lines [list ""]]
  if {[llength $misses]} {
    lappend lines "result FAIL: [join $misses {; }]"
  } else {
    lappend lines "result PASS"
  }
  set summary [open $report_dir/$summary_name w]
  puts $summary [join $lines "\n"]
  close $summary
  puts [join $lines "\n"]
  exit [expr {[llength $misses] > 0}]
}

# A path iterator finds no arrival before timing is updated, which this report does.
report_worst_slack -max -digits 3

# Scan clock
# SCAN_CLK is a clock only in shift, where it runs every root, so a shift session measures it alone, split by the
# root mux that it passes, and holds it to no limit.
if {$mode eq "shift"} {
  set summary_name clock_trunk_shift_$corner.txt
  lassign [walk_clock [clock_source SCAN_CLK] {} ""] walked dead_ends muxes
  if {[dict size $walked] == 0} {
    error "SCAN_CLK reaches no register"
  }
  set members [dict create]
  dict for {pin_name sink} $walked {
    lassign $sink pin region gate mux
    if {$mux eq ""} {
      error "$pin_name takes SCAN_CLK without passing a root mux"
    }
    dict lappend members $mux [latency $pin SCAN_CLK]
  }
  set lines $region_header
  lappend lines [region_line SCAN_CLK "" [concat {*}[dict values $members]]]
  set roots [dict create]
  dict for {mux values} $members {
    set output [dict get $muxes $mux]
    dict set roots [get_full_name [$output net]] [list [latency $output SCAN_CLK] $values]
  }
  foreach net [lsort [dict keys $roots]] {
    lassign [dict get $roots $net] entry values
    lappend lines [region_line "SCAN_CLK via $net" $entry $values]
  }
  lappend lines "" "no limits in shift, so the session fails only where SCAN_CLK cannot be measured"
  finish "SCAN_CLK tree of tuberose" $lines {}
}
set summary_name clock_trunk_$corner.txt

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

# Regional gates
# One per copy and one each for the solver, the coefficient bank and the output link.
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" u_clock_reset.*]
if {[llength $gates] != [llength $copies] + 3} {
  error "found [llength $gates] regional clock gates in u_clock_reset, expected [expr {[llength $copies] + 3}]"
}
set gate_instances [dict create]
set marks [dict create]
foreach gate $gates {
  dict set gate_instances [get_full_name $gate] $gate
  dict set marks [get_full_name $gate] CLK
}
set gate_names [dict keys $gate_instances]

# CORE_CLK network
# The walk notes the last regional gate passed, and the last clock gate behind it, such as the solver's load gates
# and the sequencer's queue entry gates.
lassign [walk_clock [[sta::top_instance] find_pin CORE_CLK] $marks "free branch"] walked dead_ends core_muxes
set region_of [dict create]
set sink_pins [dict create]
set local_gate [dict create]
dict for {pin_name sink} $walked {
  lassign $sink pin region gate
  dict set region_of $pin_name $region
  dict set sink_pins $pin_name $pin
  dict set local_gate $pin_name $gate
}
if {[dict size $region_of] == 0} {
  error "CORE_CLK reaches no register"
}
if {[dict size $core_muxes] != 1} {
  error "CORE_CLK passes [dict size $core_muxes] root muxes, expected one"
}
set core_root [lindex [dict values $core_muxes] 0]

set arrivals [dict create]
dict for {pin_name pin} $sink_pins {
  dict set arrivals $pin_name [latency $pin CORE_CLK]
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

set lines [list [format "%-22s %6s %8s %8s %8s %8s" region sinks min max mean skew]]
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
# A copy's clk pin is a hierarchical pin, which has no arrival of its own. The arrival taken is that at the leaf pins
# that it feeds inside the copy, the latest for the top's share and the earliest for the copy's, so the wire up to
# those pins counts against both budgets.
lappend lines ""
set copy_entry [dict create]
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
  set entry [lmap pin $first_loads {latency $pin CORE_CLK}]
  lassign [spread $entry] entry_least entry_most
  dict set copy_entry $copy $entry_most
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
    [dict get $arrivals $register_clock] [latency [[dict get $gate_instances $gate] find_pin CLK] CORE_CLK]]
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

# Regions for the hand-off
# The solver gate's sinks are split by unit into the solver and the sequencer's queue, and the free branch's into
# the enable registers, the sequencer's control and the rest, so the sequencer spans a gated and a free part and
# has no single entry. Rows whose label has a comma split the region above them. Off the regional gates the entry
# is the root mux's output.
set entry_of {
  {CORE_CLK domain} root u_group0 u_group0 u_group1 u_group1 u_group2 u_group2 u_group3 u_group3
  solver solver_clk {solver, direct} solver_clk {solver, local gates} solver_clk
  {instant sequencer} none {sequencer, queue} solver_clk {sequencer, control} root
  {coefficient bank} bank_clk {bank, registers} bank_clk {bank, SRAM clock pins} bank_clk
  {output link} link_clk {enable registers} root {free branch, other} root
}
set labels [dict keys $entry_of]
set entries [dict merge [dict create root [latency $core_root CORE_CLK] none ""] $copy_entry]
dict for {gate name} $region_names {
  if {$name in {solver_clk bank_clk link_clk}} {
    dict set entries $name [latency [[dict get $gate_instances $gate] find_pin GCLK] CORE_CLK]
  }
}
foreach net {solver_clk bank_clk link_clk} {
  if {![dict exists $entries $net]} {
    error "no regional gate drives $net"
  }
}

set row_members [dict create]
dict for {pin_name region} $region_of {
  set unit [lindex [split $pin_name "/."] 0]
  set rows [list {CORE_CLK domain}]
  switch -- [dict get $region_names $region] {
    solver_clk {
      if {$unit eq "u_angle_solver"} {
        lappend rows solver [expr {[dict get $local_gate $pin_name] eq "" ? "solver, direct" : "solver, local gates"}]
      } elseif {$unit eq "u_instant_sequencer"} {
        lappend rows {instant sequencer} {sequencer, queue}
      } else {
        error "$pin_name takes the solver gate's clock but lies in neither the solver nor the sequencer"
      }
    }
    bank_clk {
      set cell_name [[[[dict get $sink_pins $pin_name] instance] liberty_cell] name]
      lappend rows {coefficient bank} [expr {[string match "RM_IHPSG13_*" $cell_name] ? \
        "bank, SRAM clock pins" : "bank, registers"}]
    }
    link_clk {
      lappend rows {output link}
    }
    {free branch} {
      if {$pin_name in [dict values $enable_registers]} {
        lappend rows {enable registers}
      } elseif {$unit eq "u_instant_sequencer"} {
        lappend rows {instant sequencer} {sequencer, control}
      } else {
        lappend rows {free branch, other}
      }
    }
    default {
      lappend rows [dict get $region_names $region]
    }
  }
  foreach row $rows {
    if {$row ni $labels} {
      error "$pin_name falls in $row, which the region table does not list"
    }
    dict lappend row_members $row [dict get $arrivals $pin_name]
  }
}
lappend lines "" {*}$region_header
foreach label $labels {
  if {![dict exists $row_members $label]} {
    error "region $label has no sinks"
  }
  lappend lines [region_line $label [dict get $entries [dict get $entry_of $label]] [dict get $row_members $label]]
}

# Other roots
# The ADC and host clocks are walked from their pads and TX_CLK from its source pin, the TX mux's output, each on
# its own clock. The entry is the root mux's output.
foreach clock {ADC_DCLK HOST_CLK TX_CLK} {
  set source [clock_source $clock]
  lassign [walk_clock $source {} ""] walked root_dead_ends muxes
  if {[dict size $muxes] == 1} {
    set entry_pin [lindex [dict values $muxes] 0]
  } elseif {[dict size $muxes] == 0 && [$source is_leaf]} {
    set entry_pin $source
  } else {
    error "$clock passes [dict size $muxes] root muxes, expected one"
  }
  set values {}
  dict for {pin_name sink} $walked {
    lappend values [latency [lindex $sink 0] $clock]
  }
  lappend lines [region_line $clock [latency $entry_pin $clock] $values]
}

finish "CORE_CLK trunk plan of tuberose" $lines $misses
