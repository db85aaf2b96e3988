# Hand-off netlist, Liberty, SPEF and SDC of one level, read back in OpenSTA at one corner and mode

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_OUT)
if {$level ni {tuberose channel_group}} {
  error "LEVEL must be tuberose or channel_group, not $level"
}
if {$corner ni {slow typ fast}} {
  error "CORNER must be slow, typ or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file: $path"
  }
  return $path
}

# Messages while the views are read
# OpenSTA only warns about a name it cannot place, so each step's messages are collected and any warning or error
# that is not expected stops the read-back.
proc read_checked {label command {accepted {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$label: $message"
  }
  set unexpected {}
  foreach line [split $log "\n"] {
    if {![regexp {^(Warning|Error)} $line]} continue
    set known 0
    foreach pattern $accepted {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    error "$label: [llength $unexpected] unexpected messages"
  }
}

# Liberty of the corner
# The kit's views for the cells, SRAMs and pads, and the copy's own hand-off view for the top.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C io sg13g2_io_slow_1p08V_3p0V_125C}
  typ {stdcell sg13g2_stdcell_typ_1p20V_25C sram typ_1p20V_25C io sg13g2_io_typ_1p2V_3p3V_25C}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C io sg13g2_io_fast_1p32V_3p6V_m40C}
}
set libraries [list $platform/lib/[dict get $views $corner stdcell].lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $platform/lib/${sram}_[dict get $views $corner sram].lib
}
if {$level eq "tuberose"} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $views $corner io].lib
  lappend libraries $handoff/lib/channel_group_$corner.lib
}
foreach library $libraries {
  read_checked "read_liberty" [list read_liberty [require_file $library]]
}

# Netlist
set netlist [require_file $handoff/verilog/$level.v]
read_checked "read_verilog" [list read_verilog $netlist]

# The bond pads, pad fillers and corners have no timing view in the kit and carry no arc, so they are the only
# cells that may stay black boxes.
set physical_only {bondpad_70x70|sg13g2_Filler[0-9]+|sg13g2_Corner}
read_checked "link_design" [list link_design $level] [list "^Warning 198: .* module ($physical_only) not found"]
set unlinked {}
set leaf_count 0
set black_box_count 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  incr leaf_count
  if {[$instance liberty_cell] ne "NULL"} continue
  if {[regexp "^($physical_only)\$" [[$instance cell] name]]} {
    incr black_box_count
  } else {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  }
}
$leaves finish
if {[llength $unlinked]} {
  puts [join [lrange $unlinked 0 19] "\n"]
  error "[llength $unlinked] instances have no timing view"
}

# Constraints
# The SDC is read ahead of the parasitics, because a load set after read_spef is timed wrongly. The tree is built,
# so the port budgets count from the registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_checked "read_sdc" [list read_sdc [require_file $handoff/sdc/${level}_$mode.sdc]]
set_propagated_clock [all_clocks]

set spef [require_file $handoff/spef/${level}_$corner.spef]
read_checked "read_spef" [list read_spef $spef]

# Annotation
# OpenSTA lists every driver without parasitics, including outputs that drive no pin (unused SRAM data bits, the
# clock tree's dummy loads), which have no wire to extract. Those are counted apart, and a driver with a timed load
# fails. At the top, a port lies on its pad's pad pin, so a net joining exactly one port and one pad pin has no wire
# either. A driver whose parasitics miss a timed load fails too.
proc timed_load {pin} {
  return [expr {[$pin is_top_level_port] || [[$pin instance] liberty_cell] ne "NULL"}]
}

proc named_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    error "report_parasitic_annotation: no single pin or port named $name"
  }
  return $pin
}

proc pad_net {pin} {
  set ports 0
  set pads 0
  set others 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set net_pin [$connected next]
    if {[$net_pin is_top_level_port]} {
      incr ports
    } elseif {[$net_pin is_leaf] && [timed_load $net_pin]} {
      set cell_name [[[$net_pin instance] liberty_cell] name]
      if {[get_name [$net_pin port]] eq "pad" && [string match "sg13g2_IOPad*" $cell_name]} {
        incr pads
      } else {
        incr others
      }
    }
  }
  $connected finish
  return [expr {$ports == 1 && $pads == 1 && $others == 0}]
}

proc loaded {pin} {
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire" && [timed_load [$edge to_pin]]} {
        set found 1
      }
    }
    $edges finish
  }
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_log [sta::redirect_string_end]
set section ""
set counted {unannotated "" partial ""}
set unloaded_count 0
set pad_net_count 0
set unannotated {}
set partial [dict create]
foreach line [split $annotation_log "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counted unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counted partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [named_pin $name]
    if {![loaded $pin]} {
      incr unloaded_count
    } elseif {$level eq "tuberose" && [pad_net $pin]} {
      incr pad_net_count
    } else {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set driver $name
    dict set partial $driver {}
  } elseif {$section eq "partial" && [info exists driver] && [regexp {^  (\S+)$} $line -> name]} {
    if {[timed_load [named_pin $name]]} {
      dict lappend partial $driver $name
    }
  } else {
    error "report_parasitic_annotation: unparsed line: $line"
  }
}
if {[dict get $counted unannotated] eq "" || [dict get $counted partial] eq ""} {
  error "report_parasitic_annotation: no driver counts in its report"
}
set listed [expr {$unloaded_count + $pad_net_count + [llength $unannotated]}]
if {$listed != [dict get $counted unannotated] || [dict size $partial] != [dict get $counted partial]} {
  error "report_parasitic_annotation: the listed drivers do not match the counts $counted"
}
set partial_drivers [dict keys [dict filter $partial script {driver loads} {llength $loads}]]
if {[llength $unannotated] || [llength $partial_drivers]} {
  puts "Loaded drivers without parasitics: [join [lrange $unannotated 0 19] { }]"
  puts "Drivers with loads missing from their parasitics: [join [lrange $partial_drivers 0 19] { }]"
  error "[llength $unannotated] loaded drivers have no parasitics and [llength $partial_drivers] have them only in part"
}

# Timing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

# Summary
# The slack figures are taken from the reports' own text, so that a format the read-back does not know stops it.
proc reported {command pattern} {
  sta::redirect_string_begin
  uplevel #0 $command
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp -line $pattern $text -> value]} {
    error "$command: unparsed output: [string trim $text]"
  }
  return $value
}
set number {(-?[0-9]+\.[0-9]+)}
set setup_slack [reported {report_worst_slack -max -digits 3} "^worst slack max $number\$"]
set hold_slack [reported {report_worst_slack -min -digits 3} "^worst slack min $number\$"]
set setup_wns [reported {report_wns -max -digits 3} "^wns max $number\$"]
set setup_tns [reported {report_tns -max -digits 3} "^tns max $number\$"]
set hold_wns [reported {report_wns -min -digits 3} "^wns min $number\$"]
set hold_tns [reported {report_tns -min -digits 3} "^tns min $number\$"]
puts [format "readback timing %s %s %s: %d leaf instances (%d physical-only), %d drivers without load or wire, %d pad\
  nets, setup worst %s WNS %s TNS %s, hold worst %s WNS %s TNS %s" $level $mode $corner $leaf_count $black_box_count \
  $unloaded_count $pad_net_count $setup_slack $setup_wns $setup_tns $hold_slack $hold_wns $hold_tns]
