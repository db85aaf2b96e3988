# TX arcs of the chip's hand-off timing view at one corner, against a fresh timing of the chip from its hand-off views

set corner $::env(CORNER)
set handoff $::env(HANDOFF_OUT)
if {$corner ni {slow typ fast}} {
  error "CORNER must be slow, typ or fast, not $corner"
}
set tolerance 0.002
set tx_pins [list TX_CLK TX_VLD]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend tx_pins "TX_D\[$bit\]"
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file: $path"
  }
  return $path
}

proc port_vertex {name} {
  set pin [[sta::top_instance] find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no port named $name"
  }
  return [lindex [$pin vertices] 0]
}

proc worst_arrival {vertex rf min_max} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  if {$path eq "NULL" || $path eq ""} {
    error "no $min_max $rf arrival at [get_full_name [$vertex pin]]"
  }
  return [expr {[$path arrival] * 1e9}]
}

# View as a consumer reads it
# The view is linked into a bench holding one tuberose. CORE_CLK is propagated, so the arcs are taken as written
# (with an ideal clock OpenSTA takes the pin's clock tree insertion off each arc).
set view [require_file $handoff/lib/tuberose_$corner.lib]
read_liberty $view
set bench $handoff/readback/tx_bench_$corner.v
set stream [open $bench w]
puts $stream "module tx_bench (CORE_CLK, TX_CLK, TX_D, TX_VLD);
  input CORE_CLK;
  output TX_CLK;
  output \[15:0\] TX_D;
  output TX_VLD;
  tuberose u_chip (.CORE_CLK(CORE_CLK), .TX_CLK(TX_CLK), .TX_D(TX_D), .TX_VLD(TX_VLD));
endmodule"
close $stream
read_verilog $bench
link_design tx_bench
create_clock -name CORE_CLK -period 10.0 [get_ports CORE_CLK]
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

set stream [open $view]
set view_text [read $stream]
close $stream
set number {(-?[0-9]+\.[0-9]+)}
set view_values {}
foreach pin $tx_pins {
  set vertex [port_vertex $pin]
  foreach rf {rise fall} {
    dict set view_values $pin late $rf delay [worst_arrival $vertex $rf max]
    dict set view_values $pin late $rf transition [expr {[$vertex slew $rf max] * 1e9}]
  }
  set start [string first "pin(\"$pin\") \{" $view_text]
  set next [string first "pin(" $view_text [expr {$start + 1}]]
  if {$next < 0} {
    set next [string length $view_text]
  }
  set group [string range $view_text $start $next]
  set pattern "/\\* early: cell_rise $number rise_transition $number cell_fall $number fall_transition $number \\*/"
  if {$start < 0 || ![regexp $pattern $group -> rise rise_transition fall fall_transition]} {
    error "$view: no early values for $pin"
  }
  dict set view_values $pin early rise [dict create delay $rise transition $rise_transition]
  dict set view_values $pin early fall [dict create delay $fall transition $fall_transition]
}

# Chip from its hand-off views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C io sg13g2_io_slow_1p08V_3p0V_125C}
  typ {stdcell sg13g2_stdcell_typ_1p20V_25C sram typ_1p20V_25C io sg13g2_io_typ_1p2V_3p3V_25C}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C io sg13g2_io_fast_1p32V_3p6V_m40C}
}
read_liberty [require_file $platform/lib/[dict get $views $corner stdcell].lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty [require_file $platform/lib/${sram}_[dict get $views $corner sram].lib]
}
read_liberty [require_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $views $corner io].lib]
read_liberty [require_file $handoff/lib/channel_group_$corner.lib]
read_verilog [require_file $handoff/verilog/tuberose.v]
link_design tuberose
set ::clock_tree_built 1
read_sdc [require_file $handoff/sdc/tuberose_func.sdc]
set_propagated_clock [all_clocks]
read_spef [require_file $handoff/spef/tuberose_$corner.spef]

# Fresh timing
# The data pins and the TX_CLK rise are read from the text of report_checks, with the CORE_CLK pad edge of the same
# path as reference. The setup check's capture path holds the early TX_CLK rise and the hold check's the late one.
# No check captures on the TX_CLK fall, so that edge is taken from the port's arrivals instead.
proc path_report {pin rf min_max} {
  sta::redirect_string_begin
  report_checks -${rf}_to [get_ports $pin] -path_delay $min_max -format full_clock_expanded \
    -fields {slew} -digits 5
  return [sta::redirect_string_end]
}

proc report_point {text name occurrence} {
  set pattern "^ +(-?\[0-9.\]+) +(-?\[0-9.\]+) +(-?\[0-9.\]+) \[\\^v\] [string map {[ \\[ ] \\]} $name] \\((in|out)\\)$"
  set found [regexp -all -inline -line $pattern $text]
  if {[llength $found] < 5 * ($occurrence + 1)} {
    error "report_checks: no point $name in the report"
  }
  return [lrange $found [expr {5 * $occurrence + 1}] [expr {5 * $occurrence + 3}]]
}

set fresh {}
foreach pin [lrange $tx_pins 1 end] {
  foreach min_max {max min} {
    set side [expr {$min_max eq "max" ? "late" : "early"}]
    foreach rf {rise fall} {
      set text [path_report $pin $rf $min_max]
      lassign [report_point $text CORE_CLK 0] - - launch
      lassign [report_point $text $pin 0] slew - arrival
      dict set fresh $pin $side $rf delay [expr {$arrival - $launch}]
      dict set fresh $pin $side $rf transition $slew
      lassign [report_point $text CORE_CLK 1] - - capture
      lassign [report_point $text TX_CLK 0] slew - clock
      set clock_side [expr {$min_max eq "max" ? "early" : "late"}]
      set delay [expr {$clock - $capture}]
      if {![dict exists $fresh TX_CLK $clock_side rise delay] || \
        ($clock_side eq "late" ? $delay > [dict get $fresh TX_CLK $clock_side rise delay] : \
        $delay < [dict get $fresh TX_CLK $clock_side rise delay])} {
        dict set fresh TX_CLK $clock_side rise delay $delay
        dict set fresh TX_CLK $clock_side rise transition $slew
      }
    }
  }
}
set core_pad [get_cells -of_objects [get_pins -of_objects [get_nets CORE_CLK]] -filter "ref_name =~ sg13g2_IOPad*"]
set core_vertex [lindex [[get_pins [get_full_name $core_pad]/pad] vertices] 0]
set fall_edge [expr {[lindex [[sta::find_clock TX_CLK_PIN] waveform] 1] * 1e9}]
set tx_clk_vertex [port_vertex TX_CLK]
foreach min_max {max min} {
  set side [expr {$min_max eq "max" ? "late" : "early"}]
  dict set fresh TX_CLK $side fall delay [expr {[worst_arrival $tx_clk_vertex fall $min_max] - $fall_edge \
    - [worst_arrival $core_vertex rise $min_max]}]
  dict set fresh TX_CLK $side fall transition [expr {[$tx_clk_vertex slew fall $min_max] * 1e9}]
}

# Comparison
set failures {}
set compared 0
set largest 0.0
set largest_at ""
foreach pin $tx_pins {
  foreach side {late early} {
    foreach rf {rise fall} {
      foreach quantity {delay transition} {
        set written [dict get $view_values $pin $side $rf $quantity]
        set timed [dict get $fresh $pin $side $rf $quantity]
        set difference [expr {abs($written - $timed)}]
        incr compared
        if {$difference > $largest} {
          set largest $difference
          set largest_at "$pin $side $rf $quantity"
        }
        if {$difference > $tolerance} {
          lappend failures "$pin $side $rf $quantity"
          puts [format "readback FAIL: tx %s: %s %s %s %s is %.5f ns in the view and %.5f ns in a fresh timing" \
            $corner $pin $side $rf $quantity $written $timed]
        }
      }
    }
  }
}
puts [format "TX_CLK at %s: rise %.3f to %.3f ns, fall %.3f to %.3f ns after the CORE_CLK rise at its pad" $corner \
  [dict get $fresh TX_CLK early rise delay] [dict get $fresh TX_CLK late rise delay] \
  [dict get $fresh TX_CLK early fall delay] [dict get $fresh TX_CLK late fall delay]]
if {[llength $failures]} {
  error "[llength $failures] of $compared TX arc values differ from a fresh timing by more than $tolerance ns"
}
puts [format "readback tx tuberose %s: %d pins, %d values within %.3f ns of a fresh timing, largest difference\
  %.5f ns (%s)" $corner [llength $tx_pins] $compared $tolerance $largest $largest_at]
