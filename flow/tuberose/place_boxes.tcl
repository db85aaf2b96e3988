# Receiver boxes of the top, sourced by the placement stage before global placement

# The host receiver, its clock root and its reset synchronizer stand in the strip under the north pads, at the
# spine's north end, so that the HOST_CLK tree and the HOST_D and HOST_VLD paths stay local and only the FIFO's
# pointers and words run to the band. The ADC receiver, its clock root and reset synchronizer, and the handover
# stand in a square at the band's north-west corner, below the ADC_DCLK and ADC_FS pads. A box 99 um wide along the
# band's whole height gave the handover's slot multiplexer 700 um wires and 0.66 ns of setup miss at placement.
# Left to the placer, the ADC receiver spread from the channel to the north strip, and one ADC_DCLK branch net ran
# 2.5 mm with 276 ps of slew at its registers.
#
# The global placer diverged with the strip as a region, whose free area it took as negative, and its incremental
# mode skips a placed design. So it places every cell with both boxes behind hard blockages, which go again once it
# is done, and each group then moves into its free box with its placed order kept. Moved onto cells of the placer's
# instead, the ADC group was legalized to a cell density near 100% around the corner, and global routing was still
# removing overflow after 19 extra rounds.
proc group_cells {patterns} {
  set cells {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "no cells match $patterns"
  }
  return $cells
}

proc move_into {cells x0 y0 x1 y1} {
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set x_span [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
  set y_span [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
  foreach inst $cells x $xs y $ys {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x0 + ($x1 - $x0 - $width) * double($x - $x_low) / $x_span)}] \
      [expr {round($y0 + ($y1 - $y0 - 3780) * double($y - $y_low) / $y_span)}]
  }
  puts [format "moved %d cells into (%.1f %.1f) (%.1f %.1f) um" [llength $cells] [expr {$x0 / 1000.0}] \
    [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
}

set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set pad_box [[$block findInst u_pad_host_clk.u_cell] getBBox]
set centre [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set host_cells [group_cells {u_host_receiver.* u_clock_reset.u_host_*}]
set host_box [list [expr {$centre - 360000}] [expr {[$core yMax] - 49140}] [expr {$centre + 360000}] \
  [expr {[$core yMax] - 3780}]]

set adc_cells [group_cells {u_adc_receiver.* u_adc_handover.* u_clock_reset.u_adc_*}]
set area 0.0
foreach inst $adc_cells {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set adc_side [expr {round(sqrt($area / 0.5))}]
set adc_top [expr {$band_top - 12000}]
set adc_box [list [expr {[$core xMin] + 12000}] [expr {$adc_top - $adc_side}] [expr {[$core xMin] + 12000 + $adc_side}] \
  $adc_top]

set box_blockages {}
foreach box [list $host_box $adc_box] {
  lappend box_blockages [odb::dbBlockage_create $block {*}$box]
}
