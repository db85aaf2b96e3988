# Readers of the power check's inputs and of OpenSTA's power report, each failing through the caller's fail

# Window marks of the chip bench's RTL run
proc bench_marks {path} {
  set marks {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^FIGURE (idle|load)_(start|end)_ns\M(.*)$} $line -> window edge value]} {
      set value [string trim $value]
      if {![string is integer -strict $value]} {
        close $stream
        fail "unparsed mark in $path: $line"
      }
      dict set marks $window $edge $value
    }
  }
  close $stream
  foreach window {idle load} {
    foreach edge {start end} {
      if {![dict exists $marks $window $edge]} {
        fail "no FIGURE ${window}_${edge}_ns in $path"
      }
    }
  }
  return $marks
}

# Length of a SAIF file's trace in ps, from its header
proc saif_duration_ps {path} {
  set stream [open $path]
  set duration ""
  for {set count 0} {$count < 50 && [gets $stream line] >= 0} {incr count} {
    if {[regexp {^\(TIMESCALE (.*)\)$} $line -> timescale] && $timescale ne "1ps"} {
      close $stream
      fail "$path has a timescale of $timescale, 1ps expected"
    }
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      break
    }
  }
  close $stream
  if {$duration eq ""} {
    fail "no DURATION in the header of $path"
  }
  return $duration
}

# Groups of report_power
# Each group's row must appear once with four finite figures in watts: internal, switching, leakage, total.
set power_groups {Sequential Combinational Clock Macro Pad Total}

proc read_power_groups {path} {
  global power_groups
  set groups {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set name [lindex [split [string trim $line]] 0]
    if {[lsearch -exact $power_groups $name] < 0} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6 || ![regexp {^-?[0-9.]+%$} [lindex $fields 5]]} {
      close $stream
      fail "unparsed $name row in $path: $line"
    }
    set figures [lrange $fields 1 4]
    foreach value $figures {
      if {![string is double -strict $value] || [string match -nocase *n* $value] || abs($value) > 1e3} {
        close $stream
        fail "unparsed $name figure '$value' in $path"
      }
    }
    if {[dict exists $groups $name]} {
      close $stream
      fail "two $name rows in $path"
    }
    dict set groups $name [lmap value $figures {expr {double($value)}}]
  }
  close $stream
  foreach name $power_groups {
    if {![dict exists $groups $name]} {
      fail "no $name row in $path"
    }
  }
  return $groups
}

# The groups against the per-instance sums by cell class
# The standard cells split into clock, register and logic, the SRAMs are OpenSTA's memory macros and the I/O
# cells its pads, so each side must add up to the other. OpenSTA adds the instances' power in single precision,
# and over 176,000 instances its group sums drift from ours by parts in a million of the total.
# So every column is compared to 0.01% of the class's total power.
proc same_power {a b scale} {
  return [expr {abs($a - $b) <= 1e-4 * abs($scale) + 1e-11}]
}

proc check_power_groups {window groups classes} {
  set pairs [list \
    standard [list Clock Sequential Combinational] \
    macro [list Macro] \
    pad [list Pad]]
  foreach {class members} $pairs {
    set scale [lindex [dict get $classes $class] 3]
    for {set index 0} {$index < 4} {incr index} {
      set group_sum 0.0
      foreach member $members {
        set group_sum [expr {$group_sum + [lindex [dict get $groups $member] $index]}]
      }
      set class_sum [lindex [dict get $classes $class] $index]
      if {![same_power $group_sum $class_sum $scale]} {
        fail [format "%s window: %s gives %.6e W in column %d, the %s cells %.6e W" $window \
          [join $members +] $group_sum [expr {$index + 1}] $class $class_sum]
      }
    }
  }
  set total 0.0
  foreach class {standard macro pad} {
    set total [expr {$total + [lindex [dict get $classes $class] 3]}]
  }
  if {![same_power [lindex [dict get $groups Total] 3] $total $total]} {
    fail [format "%s window: report total %.6e W, cell classes %.6e W" $window \
      [lindex [dict get $groups Total] 3] $total]
  }
}
