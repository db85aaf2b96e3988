# Clock roots of the top, sourced by the clock stage
#
# The core clock mux, the regional gates with their enable registers, the other clock muxes and the TX divider are
# set out where the clock plan puts them. The enable registers are listed in enables.

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is missing"
  }
  return $inst
}

# A cell that the receiver boxes hold is freed first, since a held cell cannot move.
proc place_at {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Enable register of a clock gate
# Synthesis drives a gate's enable from its register through an inverter or a buffer. The walk back from the
# gate's GATE pin places each such cell at the given point and returns the register. With the inverter alone
# moved, the placer's spot for the upper copies' enable registers under the north pads stayed, and the top's
# register tree took its centre in the channel between the copies, with 1.2 mm branches back into the band.
proc enable_register {gate x y} {
  set net [[$gate findITerm GATE] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "the enable of [$gate getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_inv_*" $master] || [string match "sg13g2_buf_*" $master]} {
      place_at $inst $x $y
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    } else {
      error "the enable of [$gate getName] comes from [$inst getName] ($master), not from a register"
    }
  }
}

# Root at the spine's mouth
# The core clock mux, the seven regional gates and their enable registers sit together below the mouth of the
# spine, at the top edge of the band. Each copy's gate then starts a trunk up the spine, and the top's own sinks
# are fed from the same point.
set copies [lmap index {0 1 2 3} {instance u_group$index}]
set spine_left [expr {[[[lindex $copies 0] getBBox] xMax] / 1000.0}]
set spine_right [expr {[[[lindex $copies 1] getBBox] xMin] / 1000.0}]
set mouth_x [expr {($spine_left + $spine_right) / 2}]
set mouth_y [expr {[[[lindex $copies 0] getBBox] yMin] / 1000.0}]
set root [instance u_clock_reset.u_core_mux.u_cell]
place_at $root $mouth_x [expr {$mouth_y - 20}]
set gates {}
set enables {}
for {set region 0} {$region < 7} {incr region} {
  set gate [instance "u_clock_reset.g_gate\\\[$region\\\].u_gate.u_cell"]
  set x [expr {$mouth_x - 24 + 8 * $region}]
  place_at $gate $x [expr {$mouth_y - 12}]
  set enable [enable_register $gate $x [expr {$mouth_y - 21}]]
  place_at $enable $x [expr {$mouth_y - 30}]
  lappend gates $gate
  lappend enables $enable
}
puts [format "root at (%.1f, %.1f), spine from x %.1f to %.1f" $mouth_x [expr {$mouth_y - 20}] $spine_left $spine_right]

# Roots of the other clocks at their pads
# The ADC, host and TX roots would otherwise stay where the placer left them, up to 3 mm from their pads and
# registers: the host clock then reached the host receiver 5 ns after its data pins. Each mux goes to the core's
# edge in front of its clock pad, within the rows of the band or the north strip.
set core [$block getCoreArea]
set band_top [expr {[[[lindex $copies 0] getBBox] yMin] / 1000.0 - 12}]
set north_bottom [expr {[[[lindex $copies 2] getBBox] yMax] / 1000.0 + 12}]
foreach {mux pad} {u_adc_mux u_pad_adc_dclk u_host_mux u_pad_host_clk u_tx_mux u_pad_tx_clk} {
  lassign [center [instance $pad.u_cell]] pad_x pad_y
  set x [expr {min(max($pad_x, [$core xMin] / 1000.0 + 15), [$core xMax] / 1000.0 - 15)}]
  set y [expr {min(max($pad_y, [$core yMin] / 1000.0 + 15), [$core yMax] / 1000.0 - 15)}]
  if {$mux eq "u_tx_mux" || ($y > $band_top && $y < $north_bottom && $y - $band_top < $north_bottom - $y)} {
    set y [expr {min($y, $band_top)}]
  } elseif {$y > $band_top && $y < $north_bottom} {
    set y $north_bottom
  }
  place_at [instance u_clock_reset.$mux.u_cell] $x $y
  puts [format "%s at (%.1f, %.1f)" $mux $x $y]
}

# The TX divider stands beside its mux in the band's east end, by the output link, where the core tree reaches
# anyway. Left where the placer put it, under the north pads at the east edge, it took its clock through a 2.5 mm
# chain at 6.0 ns at slow, 1.7 ns after the rest of the domain.
lassign [center [instance u_clock_reset.u_tx_mux.u_cell]] x y
foreach inst [$block getInsts] {
  if {[string match "u_clock_reset.tx_divider*" [$inst getName]]} {
    place_at $inst [expr {$x - 12}] $y
  }
}

