# Flat chip in sta from both levels' netlists and parasitics, one corner and one mode a session

proc require_file {path} {
  if {![file readable $path]} {
    error "missing file: $path"
  }
  return $path
}

# Warnings while the views are read
# sta only warns about a netlist pin or a SPEF name that it cannot place, so each step's messages are collected and
# the script stops on any warning that is not expected.
proc run_quietly {label command {accepted {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    puts $log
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
    puts [join $unexpected "\n"]
    error "$label: [llength $unexpected] unexpected messages"
  }
}

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}

# PARASITICS=none leaves the parasitics out, for work on placed databases before extraction. Such a run is no
# sign-off figure, and its summary and result say so.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics ni {extracted none}} {
  error "PARASITICS must be extracted or none, not $parasitics"
}
set report_dir [expr {[info exists ::env(FLATSTA_OUT)] ? $::env(FLATSTA_OUT) : "build/flatsta"}]
file mkdir $report_dir

# Inputs
# Each can be named in the environment, and each must exist before anything is read.
set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set inputs [dict create \
  TOP_NETLIST $flow_out/tuberose/6_final.v \
  COPY_NETLIST $flow_out/channel_group/6_final.v \
  TOP_SPEF $flow_out/tuberose/6_final_$corner.spef \
  COPY_SPEF $flow_out/channel_group/6_final_$corner.spef]
if {$parasitics eq "none"} {
  set inputs [dict remove $inputs TOP_SPEF COPY_SPEF]
}
dict for {key path} $inputs {
  if {[info exists ::env($key)]} {
    dict set inputs $key $::env($key)
  }
  require_file [dict get $inputs $key]
}

# Timing views of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C io sg13g2_io_slow_1p08V_3p0V_125C}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C io sg13g2_io_fast_1p32V_3p6V_m40C}
}
set libraries [list $platform/lib/[dict get $views $corner stdcell].lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $platform/lib/${sram}_[dict get $views $corner sram].lib
}
lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $views $corner io].lib
foreach library $libraries {
  run_quietly "read_liberty" [list read_liberty [require_file $library]]
}

# Netlists
set top_netlist [dict get $inputs TOP_NETLIST]
set copy_netlist [dict get $inputs COPY_NETLIST]
run_quietly "read_verilog" [list read_verilog $copy_netlist]
run_quietly "read_verilog" [list read_verilog $top_netlist]

# Link
# The bond pads, pad fillers and pad-ring corners have no timing view in the kit and carry no timing arc, so they
# are the only cells that may stay black boxes. Every other leaf must have a Liberty cell.
set physical_only {bondpad_70x70|sg13g2_Filler[0-9]+|sg13g2_Corner}
run_quietly "link_design" {link_design tuberose} [list "^Warning 198: .* module ($physical_only) not found"]
set unlinked {}
set black_boxes [dict create]
set leaf_count 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  incr leaf_count
  if {[$instance liberty_cell] ne "NULL"} continue
  set cell_name [[$instance cell] name]
  if {[regexp "^($physical_only)\$" $cell_name]} {
    dict incr black_boxes $cell_name
  } else {
    lappend unlinked "[get_full_name $instance] ($cell_name)"
  }
}
$leaves finish
if {[llength $unlinked]} {
  puts [join [lrange $unlinked 0 19] "\n"]
  error "[llength $unlinked] instances have no timing view"
}

# Copies
set copies {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[[$child cell] name] eq "channel_group"} {
    lappend copies [get_full_name $child]
  }
}
$children finish
set copies [lsort $copies]
if {[llength $copies] == 0} {
  error "the top netlist instantiates no channel_group"
}

# Constraints
# The mode's SDC is read ahead of the parasitics, because a load set after read_spef is timed wrongly.
run_quietly "read_sdc" [list read_sdc [require_file constraints/tuberose_$mode.sdc]]
set_propagated_clock [all_clocks]

# Parasitics
set spef_files {}
if {$parasitics eq "extracted"} {
  set top_spef [dict get $inputs TOP_SPEF]
  set copy_spef [dict get $inputs COPY_SPEF]
  run_quietly "read_spef" [list read_spef $top_spef]
  foreach copy $copies {
    run_quietly "read_spef" [list read_spef -path $copy $copy_spef]
  }
  set spef_files [list $top_spef "$copy_spef ([join $copies {, }])"]
}

# Annotation
# OpenSTA lists every driver without parasitics, including outputs that drive no pin, such as unused SRAM data bits
# and the tree's dummy loads, which have no wire to extract. Those are counted apart; any other driver without
# parasitics fails. A driver that is annotated but misses a timed load in its network fails too. The bond pads' pins are
# no timed loads.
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

proc timed_load {pin} {
  return [expr {[$pin is_top_level_port] || [[$pin instance] liberty_cell] ne "NULL"}]
}

set unloaded_drivers 0
set input_pad_nets 0
set output_pad_nets 0
set unannotated_drivers {}
set partial_loads [dict create]
if {$parasitics eq "extracted"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation_log [sta::redirect_string_end]
  set section ""
  set counted {unannotated "" partial ""}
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
      set loaded 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] eq "wire" && [timed_load [$edge to_pin]]} {
            set loaded 1
          }
        }
        $edges finish
      }
      # A chip port lies on its pad's pad pin, so the net between them has no wire to extract. Such a net may join
      # exactly one port and one pad pin, and otherwise only the bond pad, which has no timing view.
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
      set pad_net [expr {$ports == 1 && $pads == 1 && $others == 0}]
      if {$loaded && $pad_net && [$pin is_top_level_port]} {
        incr input_pad_nets
      } elseif {$loaded && $pad_net} {
        incr output_pad_nets
      } elseif {$loaded} {
        lappend unannotated_drivers $name
      } else {
        incr unloaded_drivers
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      set driver $name
      dict set partial_loads $driver {}
    } elseif {$section eq "partial" && [info exists driver] && [regexp {^  (\S+)$} $line -> name]} {
      if {[timed_load [named_pin $name]]} {
        dict lappend partial_loads $driver $name
      }
    } else {
      error "report_parasitic_annotation: unexpected line: $line"
    }
  }
  puts "pad nets without wires: $input_pad_nets from input ports, $output_pad_nets to output ports"
  set listed [expr {$unloaded_drivers + $input_pad_nets + $output_pad_nets + [llength $unannotated_drivers]}]
  if {$listed != [dict get $counted unannotated]
      || [dict size $partial_loads] != [dict get $counted partial]} {
    error "report_parasitic_annotation: the listed drivers do not match the counts $counted"
  }
  set partial_drivers [dict keys [dict filter $partial_loads script {driver loads} {llength $loads}]]
  if {[llength $unannotated_drivers] || [llength $partial_drivers]} {
    puts "Loaded drivers without parasitics: [join [lrange $unannotated_drivers 0 19] { }]"
    puts "Drivers with loads missing from their parasitics: [join [lrange $partial_drivers 0 19] { }]"
    error "[llength $unannotated_drivers] loaded drivers have no parasitics and [llength $partial_drivers] have\
      them only in part"
  }
}

# Description of the session for the summaries
set black_box_text [join [lmap {name count} $black_boxes {format "%s %d" $name $count}] ", "]
set session_lines [list \
  "mode $mode, corner $corner" \
  "netlists $top_netlist, $copy_netlist" \
  "linked $leaf_count leaf instances in [llength $copies] copies and the top" \
  "physical-only black boxes: $black_box_text"]
if {$parasitics eq "extracted"} {
  lappend session_lines "parasitics [join $spef_files {, }]"
  lappend session_lines "pad nets without wires: $input_pad_nets from input ports, $output_pad_nets to output ports"
  lappend session_lines "every other loaded driver annotated, $unloaded_drivers drivers without load or parasitics"
} else {
  lappend session_lines "parasitics NONE: development run on unextracted netlists, no sign-off figure"
}
