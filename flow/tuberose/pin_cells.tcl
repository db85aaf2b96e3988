# Cells that serve one copy pin, set beside it; sourced by the placement stage after global placement
#
# A tie cell on a copy input pin (the cfg_group pins), and the gate that joins a HOST_D pad with the scan enable for
# a copy's scan_in pin, have that pin as their only load. Left to global placement, the spine's soft blockage pushed
# them into the band, up to 950 um below their pins: each tie net then ran up the spine once, and each HOST_D signal
# ran down to its gate and the gate's output back up (run 65: four tie nets and four HOST_D gates, 11 signals at the
# band's edge). Each such cell goes beside its pin once global placement is done, so that global placement of the
# other cells is unchanged, and the legalizer finds it a site.
#
# The walk back from a copy input pin driven by a tie cell takes that cell. From a scan_in pin that its driver drives
# alone, it takes the driver, then each cell before it that drives nothing but the cell after it, four cells at most
# (the placer's buffers count), and stops at a cell with other loads or at a pad. A tie cell that also drives other
# pins is split: the pin gets a tie cell of its own.

proc sole_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0}
}

set pin_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel_group"} continue
  set copy_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set chain {}
    if {[string match "sg13g2_tie*" $master]} {
      if {![sole_load $net]} {
        set name "[$inst getName]_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]_tie"
        set cell [odb::dbInst_create $block [$cell getMaster] $name]
        set own [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $own
        [$cell findITerm [[$driver getMTerm] getName]] connect $own
      }
      set chain [list $cell]
    } elseif {[string match "*scan_in*" [[$iterm getMTerm] getName]] && [sole_load $net]} {
      while {[llength $chain] < 4} {
        lappend chain $cell
        set inputs {}
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
        set next ""
        foreach input_net $inputs {
          set source [$input_net getFirstOutput]
          if {$source eq "NULL" || ![sole_load $input_net]} continue
          if {[string match "PAD*" [[[$source getInst] getMaster] getType]]} continue
          set next [$source getInst]
        }
        if {$next eq ""} break
        set cell $next
      }
    }
    if {[llength $chain] == 0} continue

    # Outside the copy's vertical edge nearest the pin (the edge on the spine), one cell after another away from it
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / 3780 * 3780}]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set east [expr {abs($pin_x - [$copy_box xMax]) < abs($pin_x - [$copy_box xMin])}]
    set x [expr {$east ? [$copy_box xMax] + 2400 : [$copy_box xMin] - 2400}]
    foreach cell $chain {
      set width [[$cell getMaster] getWidth]
      set left [expr {$east ? $x : $x - $width}]
      $cell setLocation [expr {$left / 480 * 480}] $y
      $cell setPlacementStatus PLACED
      lappend pin_cells $cell
      set x [expr {$east ? $x + $width + 960 : $x - $width - 960}]
    }
  }
}
puts "cells beside copy pins: [llength $pin_cells]"

# Flag of a response's last word
# u_output_link.response_sent loads beside TX_D at the falling edge of TX_CLK and frees the read-back holding register
# in the band. Global placement leaves it with the output link, where the TX clock would need a branch of its own up to
# 2 mm from the east side. It goes beside TX_VLD's port register instead, on the port registers' clock.
set flag ""
foreach inst [$block getInsts] {
  if {[string match "u_output_link.response_sent*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    set flag $inst
  }
}
if {$flag eq "" || ![dict exists $tx_registers tx_vld]} {
  error "no response_sent register or no TX_VLD port register"
}
set anchor [lindex [dict get $tx_registers tx_vld] 0]
lassign [$anchor getLocation] anchor_x anchor_y
$flag setLocation [expr {($anchor_x - 2 * [[$flag getMaster] getWidth]) / 480 * 480}] $anchor_y
$flag setPlacementStatus PLACED
puts [format "response_sent beside TX_VLD's port register at (%.2f, %.2f)" [expr {$anchor_x / 1000.0}] \
  [expr {$anchor_y / 1000.0}]]
