# Planned nets of the top, sourced by the placement stage before electrical repair

# The walks through the placer's buffers, fanout_through_buffers and unbuffer, are in flow/net_walk.tcl.

# Copy outputs down the spine
# A copy's outputs run to the band. Left to repair, their buffers followed the shortest path, so one of copy 3's
# result nets was buffered east along the channel and its last buffer drove 1.8 mm across the lower right copy,
# where no buffer can stand. Each output whose loads all lie in the band therefore loses the placer's buffers and
# gets a chain of buffers in the spine, one every 400 um from the copy's pin down to the spine's mouth, where the
# last one drives the band's loads. The chain's nets and buffers are held from later repair. The upper copies' scan
# outputs run north to the host strip and keep their nets.
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    lappend copies $inst
  }
}
set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
set spine_left [[[lindex $copies 0] getBBox] xMax]
set spine_right [[[lindex $copies 1] getBBox] xMin]
set mouth_y [[[lindex $copies 0] getBBox] yMin]
set spine_master [[ord::get_db] findMaster sg13g2_buf_4]

# Spine's mouth kept clear
# The clock stage sets its balance buffers and delay cells just above the gates at the mouth, and the legalizer put
# them in the spine's first rows when the band's rows there were full, as it did the last buffers of some spine
# chains and a diode of the routing stage. Their nets then crossed the band's edge and back (run 67: the root mux's
# output and an enable register's, 125 signals at the edge against 123 just above it). A hard placement blockage
# over the first five rows keeps every later cell out of them. It is set after global placement, which the spine's
# soft blockage already keeps out.
set mouth_rows 5
odb::dbBlockage_create $block $spine_left $mouth_y $spine_right [expr {$mouth_y + $mouth_rows * 3780}]

# Gates on the upper copies' busy flags
# An upper copy's status_busy meets the copies' wake request in one gate, whose output feeds the copy's enable
# register at the mouth. Global placement put each such gate beside its copy's pin (run 67: y = 2,899 um), so its
# output ran down the spine and the wake request up it, one signal more at every cut than the flag alone. A gate
# that is a copy output's only load, stands above the band and feeds only the band goes beside its loads, and the
# copy output then gets a spine chain below like the others. The clock stage moves the enable registers to the
# mouth, so they count as standing there already.
set mouth_x [expr {($spine_left + $spine_right) / 2}]
set moved_gates 0
foreach copy $copies {
  foreach iterm [$copy getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [fanout_through_buffers $net] loads buffers
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
    set gate [[lindex $loads 0] getInst]
    set master [$gate getMaster]
    if {[$master getName] eq "channel_group" || [$master isSequential] || [[$gate getBBox] yMax] <= $mouth_y} continue
    set outputs {}
    foreach pin [$gate getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] != 1} continue
    set gate_net [[lindex $outputs 0] getNet]
    lassign [fanout_through_buffers $gate_net] gate_loads gate_buffers
    if {[llength $gate_loads] == 0 || [llength [$gate_net getBTerms]] > 0} continue
    set x 0
    set y 0
    set above 0
    foreach load $gate_loads {
      set box [[$load getInst] getBBox]
      if {[string match "u_clock_reset.region_enable*" [[$load getInst] getName]]} {
        incr x $mouth_x
        incr y [expr {$mouth_y - 30000}]
        continue
      }
      if {[$box yMax] > $mouth_y} {
        incr above
      }
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$above > 0} continue
    unbuffer $net $loads $buffers
    unbuffer $gate_net $gate_loads $gate_buffers
    set count [llength $gate_loads]
    $gate setLocation [expr {$x / $count / 480 * 480}] [expr {min($y / $count, $mouth_y - 10000) / 3780 * 3780}]
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
}
puts "gates on copy outputs moved to the band: $moved_gates"

set chains 0
set spine_buffers 0
foreach copy $copies {
  foreach iterm [$copy getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [fanout_through_buffers $net] loads buffers
    set above 0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      if {[$box yMax] > $mouth_y} {
        incr above
      }
    }
    if {[llength $loads] == 0 || $above > 0 || [llength [$net getBTerms]] > 0} continue
    unbuffer $net $loads $buffers
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set lane_x [expr {$pin_x < ($spine_left + $spine_right) / 2 ? $spine_left + 14000 + ($chains % 4) * 4800 \
      : $spine_right - 14000 - ($chains % 4) * 4800}]
    set stages [expr {max(1, int(ceil(($pin_y - $mouth_y) / 400000.0)))}]
    foreach load $loads {
      $load disconnect
    }
    set previous $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set y [expr {$stage == $stages ? $mouth_y - 10000 : round($pin_y - ($pin_y - $mouth_y) * $stage / double($stages))}]
      set name "spine_[$copy getName]_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]_$stage"
      set buffer [odb::dbInst_create $block $spine_master $name]
      $buffer setLocation $lane_x $y
      $buffer setPlacementStatus PLACED
      set next [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $next
      $buffer setDoNotTouch 1
      $previous setDoNotTouch 1
      set previous $next
      incr spine_buffers
    }
    foreach load $loads {
      $load connect $previous
    }
    incr chains
  }
}
puts "spine: $spine_buffers buffers on $chains copy outputs"

# Host segments' exits around the copies
# The upper copies' chains pass the host receiver's flops in the north strip, and each chain's lock-up latch then
# drives the next segment's first flop in the band. Repair buffered these nets down the spine (run 67: three of the
# four at every cut of its south half, where the plan counts every track). Each such net gets a chain of buffers
# along the strip to the nearer of the core's east and west edges, where the router follows the copies' outer
# edges, and one in the channel and one in the band, then along the band to the flop. Buffers stand at most
# 600 um apart where there are rows; the two spans past the copies' edges are about 1.15 mm each, so the chain
# takes sg13g2_buf_8, and it is held from later repair. The latch launches on the falling edge, so the path has half
# of the 40 ns SCAN_CLK period.
proc edge_chain_points {from_x from_y to_x to_y edge_x channel_y band_y} {
  set corners [list [list $from_x $from_y] [list $edge_x $from_y] [list $edge_x $channel_y] [list $edge_x $band_y] \
    [list $to_x $band_y]]
  set points {}
  for {set leg 0} {$leg < 4} {incr leg} {
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners [expr {$leg + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {$x0 == $x1 ? 1 : max(1, int(ceil($length / 600000.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      if {$leg == 3 && $step == $steps} break
      lappend points [list [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}] \
        [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]]
    }
  }
  return $points
}

set core [$block getCoreArea]
set edge_master [[ord::get_db] findMaster sg13g2_buf_8]
set channel_y [expr {([[[lindex $copies 0] getBBox] yMax] + [[[lindex $copies 2] getBBox] yMin]) / 2}]
set strip_y [[[lindex $copies 2] getBBox] yMax]
set edge_buffers 0
set edge_nets 0
foreach net [$block getNets] {
  if {![string match "scan_lockup_host_*_q" [$net getName]]} continue
  set driver [$net getFirstOutput]
  lassign [fanout_through_buffers $net] loads buffers
  if {$driver eq "NULL" || [llength $loads] != 1} {
    error "host segment exit [$net getName] has no driver or not one load"
  }
  set latch_box [[$driver getInst] getBBox]
  set load_box [[[lindex $loads 0] getInst] getBBox]
  if {[$latch_box yMin] < $strip_y || [$load_box yMax] > $mouth_y} continue
  unbuffer $net $loads $buffers
  set from_x [expr {([$latch_box xMin] + [$latch_box xMax]) / 2}]
  set to_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
  set east_x [expr {[$core xMax] - 12000}]
  set west_x [expr {[$core xMin] + 12000}]
  set edge_x [expr {abs($from_x - $east_x) + abs($to_x - $east_x) < abs($from_x - $west_x) + abs($to_x - $west_x) ? \
    $east_x : $west_x}]
  set points [edge_chain_points $from_x [$latch_box yMin] $to_x [$load_box yMin] $edge_x $channel_y \
    [expr {$mouth_y - 10000}]]
  set load [lindex $loads 0]
  $load disconnect
  set previous $net
  set stage 0
  foreach point $points {
    incr stage
    set name "[$net getName]_edge_$stage"
    set buffer [odb::dbInst_create $block $edge_master $name]
    $buffer setLocation [expr {[lindex $point 0] / 480 * 480}] [expr {[lindex $point 1] / 3780 * 3780}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $next
    $buffer setDoNotTouch 1
    $previous setDoNotTouch 1
    set previous $next
    incr edge_buffers
  }
  $load connect $previous
  incr edge_nets
}
puts "host segment exits around the copies: $edge_buffers buffers on $edge_nets nets"

source flow/tuberose/reset_trees.tcl
