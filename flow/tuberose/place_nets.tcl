# Planned nets of the top, sourced by the placement stage before electrical repair

# The walks through the placer's buffers, fanout_through_buffers and unbuffer, are in flow/net_walk.tcl.

# Copy outputs down the spine
# A copy's outputs run to the band. Left to repair, their buffers followed the shortest path, so one of copy 3's
# result nets was buffered east along the channel and its last buffer drove 1.8 mm across the lower right copy,
# where no buffer can stand. Each output whose loads all lie in the band therefore loses the placer's buffers and
# gets a chain of buffers in the spine, one every 400 um from the copy's pin down to the spine's mouth, where the
# last one drives the band's loads. The chain's nets and buffers are held from later repair. The scan outputs run
# north to the host strip and keep their nets, as do the upper copies' busy flags, whose gate stands there.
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

source flow/tuberose/reset_trees.tcl
