# Hand-off LEF and Liberty views of both levels, read back in OpenROAD

set handoff $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set levels {tuberose channel_group}

# Pins without arcs
# Besides the supplies, a view may leave without arcs only the pins that have no timing path in the func mode that
# it is written in. At the top, TEST_MODE and SCAN_EN are held low by case analysis and SCAN_CLK clocks nothing
# while TEST_MODE is low. In the copy, scan_test_mode is held low by case analysis.
set untimed_expected {
  tuberose {SCAN_CLK SCAN_EN TEST_MODE}
  channel_group {scan_test_mode}
}

# Every view is read, and the session fails at the end if any of them failed.
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "readback FAIL: $text"
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file: $path"
  }
  return $path
}

# A reader's warning means a view that the consumer takes in part, so it fails the view.
proc read_checked {label command} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $command} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$label: $message"
  }
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\]]*\].*$} $log]
  if {[llength $messages]} {
    fail "$label: [llength $messages] warnings or errors, the first: [lindex $messages 0]"
  }
}

# LEF
proc check_lef {level} {
  set path [require_file $::handoff/lef/$level.lef]
  read_checked "read_lef $path" [list read_lef $path]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$path: no macro named $level"
  }
  if {![$master isBlock]} {
    error "$path: $level is not of class BLOCK"
  }
  set signal {}
  set supply {}
  foreach term [$master getMTerms] {
    if {[llength [$term getMPins]] == 0} {
      error "$path: pin [$term getName] has no shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supply [$term getName]
    } else {
      lappend signal [$term getName]
    }
  }
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $microns}]
  set height [expr {double([$master getHeight]) / $microns}]
  if {$width <= 0 || $height <= 0 || [llength $signal] == 0} {
    error "$path: empty macro"
  }
  set ::lef_pins($level) [lsort [concat $signal $supply]]
  set ::lef_supplies($level) $supply
  puts [format "readback lef %s: macro %s, class BLOCK, %.2f x %.2f um, %d pins (%d signal, %d supply: %s)" \
    $level $level $width $height [expr {[llength $signal] + [llength $supply]}] [llength $signal] [llength $supply] \
    [join [lsort $supply] " "]]
}

# Liberty
# Each view must name exactly the pins of the level's LEF. The pins without any arc must be exactly the supplies and
# the level's expected pins, since a signal pin without one is a gap in the view.
proc check_liberty {level corner} {
  set path [require_file $::handoff/lib/${level}_$corner.lib]
  read_checked "read_liberty $path" [list read_liberty $path]
  set library [sta::find_liberty ${level}_$corner]
  if {$library eq "NULL"} {
    error "$path: no library named ${level}_$corner"
  }
  set cell [$library find_liberty_cell $level]
  if {$cell eq "NULL"} {
    error "$path: no cell named $level"
  }
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $ports finish
  set pins [lsort $pins]
  if {![info exists ::lef_pins($level)]} {
    error "$path: no LEF of $level to compare the pins with"
  }
  if {$pins ne $::lef_pins($level)} {
    set missing [lmap pin $::lef_pins($level) {expr {$pin in $pins ? [continue] : $pin}}]
    set extra [lmap pin $pins {expr {$pin in $::lef_pins($level) ? [continue] : $pin}}]
    error "$path: pins differ from the LEF (not in the view: $missing; not in the LEF: $extra)"
  }
  set arc_count 0
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    incr arc_count
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        dict set timed [$end name] 1
      }
    }
  }
  set untimed [lmap pin $pins {expr {[dict exists $timed $pin] ? [continue] : $pin}}]
  set expected [lsort [concat $::lef_supplies($level) [dict get $::untimed_expected $level]]]
  if {$untimed ne $expected} {
    set gaps [lmap pin $untimed {expr {$pin in $expected ? [continue] : $pin}}]
    set timed_anyway [lmap pin $expected {expr {$pin in $untimed ? [continue] : $pin}}]
    fail "$path: pins without arcs differ from the expected list (without arcs: $gaps; with arcs, expected\
      without: $timed_anyway)"
  }
  puts [format "readback lib %s %s: cell %s, %d pins as in the LEF, %d arc sets, %d pins without arcs: %s" \
    $level $corner $level [llength $pins] $arc_count [llength $untimed] [join $untimed " "]]
}

if {[catch {read_checked "read_lef" [list read_lef [require_file $platform/lef/sg13g2_tech.lef]]} message]} {
  fail $message
}
foreach level $levels {
  if {[catch {check_lef $level} message]} {
    fail $message
  }
}
foreach level $levels {
  foreach corner {slow typ fast} {
    if {[catch {check_liberty $level $corner} message]} {
      fail $message
    }
  }
}

if {[llength $failures]} {
  error "[llength $failures] of the abstract and timing views failed"
}
