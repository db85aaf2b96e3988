# Receiver boxes of the top, sourced by the placement stage before global placement

# The host receiver, its clock root and its reset synchronizer stand in the strip under the north pads, at the
# spine's north end, so that the HOST_CLK tree and the HOST_D and HOST_VLD paths stay local and only the FIFO's
# pointers and words run to the band. The ADC receiver, its clock root and reset synchronizer, and the handover
# stand in a square at the band's north-west corner, below the ADC_DCLK and ADC_FS pads. A box 99 um wide along the
# band's whole height gave the handover's slot multiplexer 700 um wires and 0.66 ns of setup miss at placement.
# Left to the placer, the ADC receiver spread from the channel to the north strip, and one ADC_DCLK branch net ran
# 2.5 mm with 276 ps of slew at its registers.
#
# The global placer diverged with the strip as a region, whose free area it took as negative. Moving the placed
# registers into their boxes afterwards left their logic, which has no names of its own after flat synthesis,
# where the placer had put it: the host FIFO's write logic stayed in the band's east end and reached the strip
# through 716 repair buffers along the channel, and global routing did not settle its overflow. So each group's
# registers are set out in their box in name order before global placement and held there, and the placer brings
# their logic to them.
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

proc set_out {cells x0 y0 x1 y1} {
  set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set rows [expr {max(1, ($y1 - $y0) / 3780)}]
  set fill [expr {$area / (double($x1 - $x0) * $rows * 3780)}]
  set gap [expr {max(0.0, 0.9 / $fill - 1.0)}]
  set row 0
  set x $x0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
      incr row
      set x $x0
    }
    if {$row >= $rows} {
      error "the group does not fit its box ([llength $cells] cells, fill [format %.2f $fill])"
    }
    $inst setLocation [expr {$x / 480 * 480}] [expr {$y0 + $row * 3780}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + round($width * (1.0 + $gap))}]
  }
  puts [format "set out %d cells in (%.1f %.1f) (%.1f %.1f) um at %.0f%% of the box" [llength $cells] \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {100 * $fill}]]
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
set adc_side [expr {round(sqrt($area / 0.5) / 3780) * 3780}]
set adc_top [expr {[$core yMin] + ($band_top - 12000 - [$core yMin]) / 3780 * 3780}]
set adc_box [list [expr {[$core xMin] + 12000}] [expr {$adc_top - $adc_side}] [expr {[$core xMin] + 12000 + $adc_side}] \
  $adc_top]

# The host FIFO reader's registers, on the core clock, stand in the band at the spine's mouth. Left free, the
# synchronizers of the write pointer went to the north strip beside the storage, 2.4 mm from the core clock's root,
# and took the clock 1 ns after the copies' registers.
set reader_cells [group_cells {u_host_fifo_read.*}]
set area 0.0
foreach inst $reader_cells {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set reader_side [expr {max(4, round(sqrt($area / 0.5) / 3780)) * 3780}]
set spine_middle [expr {([$core xMin] + [$core xMax]) / 2 / 480 * 480}]
set reader_box [list [expr {$spine_middle - 150000}] [expr {$adc_top - $reader_side}] \
  [expr {$spine_middle - 150000 + $reader_side}] $adc_top]

set_out $host_cells {*}$host_box
set_out $adc_cells {*}$adc_box
set_out $reader_cells {*}$reader_box
