# TX interface arcs of the chip's timing view, timed in the session that writes the view

proc tx_ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc tx_port_pin {name} {
  set pin [[sta::top_instance] find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "tx_arcs: no port named $name"
  }
  return $pin
}

proc tx_vertex {name} {
  return [lindex [[tx_port_pin $name] vertices] 0]
}

proc tx_worst_arrival {vertex rf min_max} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  if {$path eq "NULL" || $path eq ""} {
    error "tx_arcs: no $min_max $rf arrival at [get_full_name [$vertex pin]]"
  }
  return [$path arrival]
}

# Clock edges
# An edge of a launching or forwarded clock must fall on a CORE_CLK rise, or a rising_edge arc from CORE_CLK would
# not describe it.
proc tx_edge_time {clock rf} {
  set waveform [$clock waveform]
  set time [lindex $waveform [expr {$rf eq "rise" ? 0 : 1}]]
  set core [sta::find_clock CORE_CLK]
  set core_period [$core period]
  set core_rise [lindex [$core waveform] 0]
  set offset [expr {fmod($time - $core_rise, $core_period)}]
  if {abs($offset) > 1e-15 && abs($offset - $core_period) > 1e-15} {
    error "tx_arcs: the $rf edge of [get_name $clock] at [tx_ns $time] ns is not a CORE_CLK rise"
  }
  return $time
}

# Timing of the TX pins
# Each figure counts from the CORE_CLK rise at the input pad's pad pin, so the SDC's driving cell stays outside the
# view and a consumer adds its own. Late figures come from max paths, early ones from min paths, both with the SDC's
# derates. A data pin takes the worst path from each edge of CORE_CLK and TX_CLK, and a path from any other clock
# stops the view. Returns a dict: pin, early or late, rise or fall, then delay and transition in ns.
proc tx_timing {} {
  set core_pads [get_cells -quiet -of_objects [get_pins -of_objects [get_nets CORE_CLK]] \
    -filter "ref_name =~ sg13g2_IOPad*"]
  if {[llength $core_pads] != 1} {
    error "tx_arcs: CORE_CLK does not reach exactly one pad cell"
  }
  set core_pad_pin [get_pins [get_full_name $core_pads]/pad]
  sta::find_timing_cmd 1
  set core_vertex [lindex [$core_pad_pin vertices] 0]
  foreach min_max {max min} {
    set reference($min_max) [tx_worst_arrival $core_vertex rise $min_max]
  }

  set forwarded [sta::find_clock TX_CLK_PIN]
  if {$forwarded eq "NULL" || [lsearch -exact [$forwarded sources] [tx_port_pin TX_CLK]] < 0} {
    error "tx_arcs: no clock TX_CLK_PIN on the TX_CLK port"
  }
  set launching {}
  foreach name {CORE_CLK TX_CLK} {
    lappend launching [sta::find_clock $name]
  }

  set timing {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [tx_vertex $name]
    foreach min_max {max min} {
      set side [expr {$min_max eq "max" ? "late" : "early"}]
      foreach rf {rise fall} {
        if {$name eq "TX_CLK"} {
          set arrival [tx_worst_arrival $vertex $rf $min_max]
          set delay [expr {$arrival - [tx_edge_time $forwarded $rf] - $reference($min_max)}]
        } else {
          set delay ""
          foreach clock [all_clocks] {
            foreach edge {rise fall} {
              set ends [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay $min_max \
                -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
              if {[llength $ends] == 0} continue
              if {$clock ni $launching} {
                error "tx_arcs: $name is launched by [get_name $clock], which the view cannot give"
              }
              if {[llength $ends] >= 100} {
                error "tx_arcs: too many paths to $name to find its worst arrival"
              }
              foreach end $ends {
                set candidate [expr {[$end data_arrival_time] - [tx_edge_time $clock $edge] - $reference($min_max)}]
                if {$delay eq "" || ($min_max eq "max" ? $candidate > $delay : $candidate < $delay)} {
                  set delay $candidate
                }
              }
            }
          }
          if {$delay eq ""} {
            error "tx_arcs: no $min_max path ends at $name with a $rf transition"
          }
        }
        dict set timing $name $side $rf delay [tx_ns $delay]
        dict set timing $name $side $rf transition [tx_ns [$vertex slew $rf $min_max]]
      }
    }
  }
  return $timing
}

# Liberty text
proc tx_group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "tx_arcs: unbalanced braces in the view"
}

proc tx_scalar {indent name value} {
  return "$indent$name\(scalar\) \{\n$indent  values(\"[format %.5f $value]\");\n$indent\}\n"
}

proc tx_arc_text {timing pin} {
  set late [dict get $timing $pin late]
  set early [dict get $timing $pin early]
  set text "      timing() \{\n"
  append text "        related_pin : \"CORE_CLK\";\n"
  append text "        timing_type : rising_edge;\n"
  append text [tx_scalar "        " cell_rise [dict get $late rise delay]]
  append text [tx_scalar "        " rise_transition [dict get $late rise transition]]
  append text [tx_scalar "        " cell_fall [dict get $late fall delay]]
  append text [tx_scalar "        " fall_transition [dict get $late fall transition]]
  append text "      \}\n"
  append text [format "      /* early: cell_rise %.5f rise_transition %.5f cell_fall %.5f fall_transition %.5f */\n" \
    [dict get $early rise delay] [dict get $early rise transition] [dict get $early fall delay] \
    [dict get $early fall transition]]
  return $text
}

# View edit
# Each TX pin loses the timing groups related to its own pin and takes the new arc before its closing brace. A TX pin
# that already has another timing group stops the edit, since OpenSTA reads only the first of two arcs between the
# same pins.
proc tx_write_arcs {view timing load corner} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    error "tx_arcs: $view does not count time in ns"
  }

  set edits {}
  foreach pin [dict keys $timing] {
    set open [string first "pin(\"$pin\") \{" $text]
    if {$open < 0} {
      error "tx_arcs: no pin $pin in $view"
    }
    set open [string first "\{" $text $open]
    set close [tx_group_end $text $open]
    set body [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    set kept ""
    set position 0
    while {[regexp -indices -start $position {\n[ ]*timing\(\) \{} $body match]} {
      set group_open [string first "\{" $body [lindex $match 0]]
      set group_close [tx_group_end $body $group_open]
      set group [string range $body [lindex $match 0] $group_close]
      append kept [string range $body $position [expr {[lindex $match 0] - 1}]]
      if {![regexp "related_pin : \"[string map {[ \\[ ] \\]} $pin]\";" $group]} {
        error "tx_arcs: pin $pin in $view already has a timing group"
      }
      set position [expr {$group_close + 1}]
    }
    append kept [string range $body $position end]
    set kept "[string trimright $kept " "][tx_arc_text $timing $pin]    "
    lappend edits [list $open $close $kept]
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit open close body
    set text "[string range $text 0 $open]$body[string range $text $close end]"
  }

  set note "TX_CLK, TX_D and TX_VLD arcs from scripts/handoff/tx_arcs.tcl"
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "tx_arcs: no empty library comment in $view"
  }
  set header [join [list \
    "/* Timing view of tuberose at the $corner corner, written by write_timing_model in" \
    "   scripts/handoff/chip_timing_model.tcl. The arcs of TX_CLK, TX_D and TX_VLD were added by" \
    "   scripts/handoff/tx_arcs.tcl from a timing of the same database and parasitics with the func SDC." \
    "   Each arc runs from the CORE_CLK rise at the chip's pin, with the clock tree, the TX divider and the" \
    "   output pad inside it, and carries late (max path) values with the SDC's derates. The tables are" \
    "   scalar, taken at the SDC's load of [format %.3f $load] pF on each TX pin and with the CORE_CLK edge" \
    "   that the SDC's driving cell gives. OpenSTA reads one arc per pin pair, so the early (min path)" \
    "   values are given in a comment after each arc. The pessimism that the chip's own timing removes on" \
    "   the clock path common to TX_CLK and the TX_D registers is not in the arcs. */" \
    ""] "\n"]
  set stream [open $view.new w]
  puts -nonewline $stream "$header$text"
  close $stream
  file rename -force $view.new $view
}

# Session entry
# The load named in the view's header is read back from the session's constraints.
proc tx_add_arcs {view corner} {
  set loads {}
  foreach port [all_outputs] {
    lappend loads [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] \
      + [sta::port_ext_wire_cap $port max]}]]
  }
  set loads [lsort -unique -real $loads]
  if {[llength $loads] != 1} {
    error "tx_arcs: the TX pins have different loads ($loads), which scalar arcs cannot give"
  }
  set timing [tx_timing]
  foreach pin [dict keys $timing] {
    foreach side {late early} {
      puts [format "tx_arcs %s %s %s: rise %.5f ns (transition %.5f), fall %.5f ns (transition %.5f)" $corner $pin \
        $side [dict get $timing $pin $side rise delay] [dict get $timing $pin $side rise transition] \
        [dict get $timing $pin $side fall delay] [dict get $timing $pin $side fall transition]]
    }
  }
  tx_write_arcs $view $timing [lindex $loads 0] $corner
}
