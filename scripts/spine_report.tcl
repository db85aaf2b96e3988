# Spine cross-section, the top's longest nets and wires over the copies, on the top's routed database
#
# A cut line across the spine is crossed by routed nets. A signal that the flow buffered is several nets: in series
# along a chain, or side by side where one buffer drives a branch to the lower copies and another a branch to the
# upper ones. Each crossing net is therefore traced back through buffers, inverters and delay cells to the pin or
# port that drives the signal, and the cut's signal count is the number of distinct drivers. Both counts are
# printed; the plan's limit is judged on signals, which must stay under it (a count equal to the limit fails).

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/tuberose/6_final.odb"}]
set limit [expr {[info exists ::env(SPINE_LIMIT)] ? $::env(SPINE_LIMIT) : 120}]
set step_um [expr {[info exists ::env(SPINE_STEP)] ? $::env(SPINE_STEP) : 50}]

proc fail {message} {
  puts "SPINE ERROR: $message"
  exit 2
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc box_text {x0 y0 x1 y1} {
  return "([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}

# Part of a segment strictly inside a box, empty when it only touches the box or stays outside
proc clip {box x0 y0 x1 y1} {
  lassign $box left bottom right top
  if {$y0 == $y1} {
    set low [expr {max(min($x0, $x1), $left)}]
    set high [expr {min(max($x0, $x1), $right)}]
    if {$y0 <= $bottom || $y0 >= $top || $high <= $low} {
      return {}
    }
    return [list $low $y0 $high $y0]
  }
  set low [expr {max(min($y0, $y1), $bottom)}]
  set high [expr {min(max($y0, $y1), $top)}]
  if {$x0 <= $left || $x0 >= $right || $high <= $low} {
    return {}
  }
  return [list $x0 $low $x0 $high]
}

if {![string is integer -strict $limit] || $limit < 0} {
  fail "SPINE_LIMIT must be a count, not '$limit'"
}
if {![string is double -strict $step_um] || $step_um <= 0} {
  fail "SPINE_STEP must be a positive distance in um, not '$step_um'"
}
if {![file exists $odb]} {
  fail "no database at $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]
puts "database $odb, block [$block getName]"

# Copies
set copy_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    set box [$inst getBBox]
    dict set copy_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[lsort [dict keys $copy_boxes]] ne {u_group0 u_group1 u_group2 u_group3}} {
  fail "expected copies u_group0 to u_group3 of channel_group, found [llength [dict keys $copy_boxes]]:\
    [lsort [dict keys $copy_boxes]]"
}
lassign [dict get $copy_boxes u_group0] lower_left(x0) lower_left(y0) lower_left(x1) lower_left(y1)
lassign [dict get $copy_boxes u_group1] lower_right(x0) lower_right(y0) lower_right(x1) lower_right(y1)
lassign [dict get $copy_boxes u_group2] upper_left(x0) upper_left(y0) upper_left(x1) upper_left(y1)
lassign [dict get $copy_boxes u_group3] upper_right(x0) upper_right(y0) upper_right(x1) upper_right(y1)
dict for {name box} $copy_boxes {
  puts "copy $name at [box_text {*}$box] um"
}

# Spine and cut lines
set spine_left [expr {max($lower_left(x1), $upper_left(x1))}]
set spine_right [expr {min($lower_right(x0), $upper_right(x0))}]
set mouth_y [expr {min($lower_left(y0), $lower_right(y0))}]
set spine_top [expr {max($upper_left(y1), $upper_right(y1))}]
set channel_bottom [expr {max($lower_left(y1), $lower_right(y1))}]
set channel_top [expr {min($upper_left(y0), $upper_right(y0))}]
if {$spine_right <= $spine_left || $channel_top <= $channel_bottom || $upper_left(x0) >= $upper_right(x0)} {
  fail "the copies are not arranged two by two around a spine and a channel"
}
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
puts "spine x [microns $spine_left] to [microns $spine_right] um ([microns [expr {$spine_right - $spine_left}]] um),\
  y [microns $mouth_y] to [microns $spine_top] um"
puts "channel y [microns $channel_bottom] to [microns $channel_top] um ([microns [expr {$channel_top - $channel_bottom}]]\
  um)"

set cuts {}
set step [expr {round($step_um * $dbu)}]
for {set y $mouth_y} {$y <= $spine_top} {incr y $step} {
  lappend cuts $y
}
lappend cuts $channel_y
set cuts [lsort -integer -unique $cuts]
set channel_cut [lsearch -exact $cuts $channel_y]

# Routed wires
# Every wire path of a net is walked as centre-line segments from point to point. A vertical segment in the spine
# crosses a cut when the cut lies in [bottom, top), so that a net which only reaches a cut and turns back is not
# counted, and one which passes through a junction on the cut is counted once.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets 0
set routed 0
set segments 0
set lengths {}
set over_copy {}
array set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set name [$net getName]
  set length 0
  set net_over {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x0 [$point getX]
    set y0 [$point getY]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set x1 [$point getX]
      set y1 [$point getY]
      if {![[$path_shape cget -shape] isVia] && ($x0 != $x1 || $y0 != $y1)} {
        incr segments
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$x0 == $x1 && $x0 > $spine_left && $x0 < $spine_right} {
          set bottom [expr {min($y0, $y1)}]
          set top [expr {max($y0, $y1)}]
          for {set index 0} {$index < [llength $cuts]} {incr index} {
            set y [lindex $cuts $index]
            if {$y >= $bottom && $y < $top} {
              set crossing($index,$name) 1
            }
          }
        }
        dict for {copy box} $copy_boxes {
          set part [clip $box $x0 $y0 $x1 $y1]
          if {[llength $part]} {
            lassign $part left bottom right top
            if {[dict exists $net_over $copy]} {
              lassign [dict get $net_over $copy] run left_before bottom_before right_before top_before
              set left [expr {min($left, $left_before)}]
              set bottom [expr {min($bottom, $bottom_before)}]
              set right [expr {max($right, $right_before)}]
              set top [expr {max($top, $top_before)}]
            } else {
              set run 0
            }
            incr run [expr {[lindex $part 2] - [lindex $part 0] + [lindex $part 3] - [lindex $part 1]}]
            dict set net_over $copy [list $run $left $bottom $right $top]
          }
        }
      }
      set x0 $x1
      set y0 $y1
    }
  }
  lappend lengths [list $name $length]
  if {[dict size $net_over] > 0} {
    dict set over_copy $name $net_over
  }
}
puts "$nets signal and clock nets, $routed with routed wires, $segments wire segments"
if {$routed == 0 || $segments == 0} {
  fail "$odb has no routed signal wires"
}

# Signal drivers
# Cells that pass one signal on unchanged or inverted: the flow's buffers and inverters, and the hold repair's delay
# cells. Any other driver, a copy's output pin or a chip port ends the trace.
set repeater_pattern {^sg13g2_(buf|inv|dlygate4sd[0-9]|dlyb)_[0-9]+$}
array set root_of {}
proc signal_root {net} {
  global repeater_pattern root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set seen {}
  set current $net
  while {1} {
    if {[lsearch -exact $seen [$current getName]] >= 0} {
      fail "the trace from net $name runs in a loop through [$current getName]"
    }
    lappend seen [$current getName]
    set driver {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      }
    }
    set port {}
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend port [$bterm getName]
      }
    }
    if {[llength $driver] + [llength $port] != 1} {
      fail "net [$current getName] (traced from $name) has [llength $driver] driving pins and [llength $port]\
        input ports, not one driver"
    }
    if {[llength $port]} {
      set root "port $port"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $repeater_pattern $master]} {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      fail "repeater [$inst getName] ($master) has [llength $inputs] connected inputs, not one"
    }
    set current [lindex $inputs 0]
  }
  foreach traced $seen {
    set root_of($traced) $root
  }
  return $root
}

# Cross-section by cut
set counts {}
set signal_counts {}
array set roots_at {}
foreach name [array names crossing] {
  set comma [string first , $name]
  set index [string range $name 0 [expr {$comma - 1}]]
  set net_name [string range $name [expr {$comma + 1}] end]
  dict incr counts $index
  set root [signal_root [$block findNet $net_name]]
  if {![info exists roots_at($index,$root)]} {
    set roots_at($index,$root) {}
    dict incr signal_counts $index
  }
  lappend roots_at($index,$root) $net_name
}
puts ""
puts [format "%-12s %-14s %13s %17s" "cut y (um)" "region" "nets crossing" "signals crossing"]
set worst 0
set worst_count 0
set worst_nets 0
set channel_count 0
set channel_nets 0
for {set index 0} {$index < [llength $cuts]} {incr index} {
  set y [lindex $cuts $index]
  set nets_across [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
  set count [expr {[dict exists $signal_counts $index] ? [dict get $signal_counts $index] : 0}]
  if {$index == $channel_cut} {
    set channel_count $count
    set channel_nets $nets_across
  }
  if {$y < $channel_bottom} {
    set region "lower spine"
  } elseif {$y <= $channel_top} {
    set region channel
  } else {
    set region "upper spine"
  }
  puts [format "%-12s %-14s %13d %17d" [microns $y] $region $nets_across $count]
  if {$count > $worst_count || ($count == $worst_count && $nets_across > $worst_nets)} {
    set worst $index
    set worst_count $count
    set worst_nets $nets_across
  }
}
if {$worst_count == 0} {
  fail "no routed wire crosses any cut line in the spine"
}

# Signals at the narrowest cut
# Grouped by their driver: a copy's output pin, a chip port, or a cell of the top named by its module path.
puts ""
puts "narrowest cut at y = [microns [lindex $cuts $worst]] um: $worst_count signals on $worst_nets nets"
puts "channel level y = [microns $channel_y] um: $channel_count signals on $channel_nets nets"
# Signals at one cut, grouped by their driver: a copy's output pin, a chip port, or a cell of the top named by its
# module path, then one by one.
proc list_signals {index} {
  upvar #0 roots_at roots_at
  set groups {}
  set several 0
  foreach key [array names roots_at "$index,*"] {
    set root [string range $key [string length "$index,"] end]
    if {[llength $roots_at($key)] > 1} {
      incr several
    }
    if {[regexp {^port (.*)$} $root -> port]} {
      set group "chip port [regsub {\[[0-9]+\]$} $port {[]}]"
    } elseif {[regexp {^(u_group[0-3])/(.*)$} $root -> copy pin]} {
      set group "copy $copy output [regsub {\[[0-9]+\]$} $pin {[]}]"
    } elseif {[regexp {^(.*)\.[^.]*$} [lindex [split $root /] 0] -> module]} {
      set group "cells in $module"
    } else {
      set group "top-level cells"
    }
    dict lappend groups $group $root
  }
  puts "$several of these signals cross the cut on more than one net (branches or a chain that doubles back)"
  puts ""
  puts [format "%-64s %s" "driver group" signals]
  foreach group [lsort [dict keys $groups]] {
    puts [format "%-64s %d" $group [llength [dict get $groups $group]]]
  }
  puts ""
  puts [format "%-72s %s" "signal (driving pin or port)" "nets across"]
  foreach key [lsort [array names roots_at "$index,*"]] {
    puts [format "%-72s %d" [string range $key [string length "$index,"] end] [llength $roots_at($key)]]
  }
}
list_signals $worst

# A further cut whose signals are listed, the one nearest SPINE_LIST (um), when it is set
if {[info exists ::env(SPINE_LIST)]} {
  if {![string is double -strict $::env(SPINE_LIST)]} {
    fail "SPINE_LIST must be a y coordinate in um, not '$::env(SPINE_LIST)'"
  }
  set wanted [expr {round($::env(SPINE_LIST) * $dbu)}]
  set nearest 0
  for {set index 1} {$index < [llength $cuts]} {incr index} {
    if {abs([lindex $cuts $index] - $wanted) < abs([lindex $cuts $nearest] - $wanted)} {
      set nearest $index
    }
  }
  puts ""
  puts "listed cut at y = [microns [lindex $cuts $nearest]] um"
  list_signals $nearest
}

# Longest nets
puts ""
puts "ten longest nets by routed length"
puts [format "%-40s %10s  %-40s %-22s %5s  %s" net "length um" driver master loads "pin box (um)"]
foreach item [lrange [lsort -integer -decreasing -index 1 $lengths] 0 9] {
  lassign $item name length
  set net [$block findNet $name]
  set driver "-"
  set master "-"
  set loads 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set master port
    } else {
      incr loads
    }
    lappend pins [$bterm getBBox]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
  puts [format "%-40s %10s  %-40s %-22s %5d  %s" $name [microns $length] $driver $master $loads \
    [box_text $x0 $y0 $x1 $y1]]
}

# Wires over the copies
set runs {}
dict for {name net_over} $over_copy {
  dict for {copy run} $net_over {
    lappend runs [list $name $copy {*}$run]
  }
}
puts ""
puts "[dict size $over_copy] nets have routed wire inside a copy's outline"
if {[llength $runs] > 0} {
  puts [format "%-40s %-10s %10s  %s" net copy "run um" "box of the run (um)"]
  foreach item [lrange [lsort -integer -decreasing -index 2 $runs] 0 9] {
    lassign $item name copy run left bottom right top
    puts [format "%-40s %-10s %10s  %s" $name $copy [microns $run] [box_text $left $bottom $right $top]]
  }
}

# Plan's figure
puts ""
set status 0
foreach {label count} [list "narrowest cut (y = [microns [lindex $cuts $worst]] um)" $worst_count \
  "channel level (y = [microns $channel_y] um)" $channel_count] {
  if {$count >= $limit} {
    puts "SPINE FAIL: $label carries $count signals, not under the limit of $limit"
    set status 1
  } else {
    puts "SPINE PASS: $label carries $count signals, under the limit of $limit"
  }
}
exit $status
