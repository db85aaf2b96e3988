# Floorplan and scan targets of a placed level

set level $::env(LEVEL)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(FLOW_OUT)/$level/4_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Targets by level
# Utilization counts cells and macros over the level's logic region: the copy's core, or the top's south band
# below the lower copies.
if {$level eq "channel_group"} {
  set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set orientations {RM_IHPSG13_1P_1024x64_c2_bm_bist MX RM_IHPSG13_1P_256x64_c2_bm_bist R0}
  set halo 20.0
  set top_signal_layer Metal5
  set supply_layer TopMetal1
} else {
  set band_top [$core yMax]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "channel_group"} {
      set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
  }
  set region [list [$core xMin] [$core yMin] [$core xMax] $band_top]
  set orientations {RM_IHPSG13_1P_1024x64_c2_bm_bist MX}
  set halo 20.0
  set top_signal_layer TopMetal1
  set supply_layer TopMetal2
}
lassign $region region_x0 region_y0 region_x1 region_y1

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization
# Filler cells take the rows that nothing else uses, so they do not count.
set used 0.0
foreach inst [concat $cells $macros] {
  if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} continue
  set used [expr {$used + [overlap [box_of $inst] $region]}]
}
set region_area [expr {double($region_x1 - $region_x0) * ($region_y1 - $region_y0)}]
set utilization [expr {100.0 * $used / $region_area}]
puts [format "utilization %.1f%% of the logic region (%.0f x %.0f um)" $utilization \
  [microns [expr {$region_x1 - $region_x0}]] [microns [expr {$region_y1 - $region_y0}]]]
if {$utilization < 45.0 || $utilization > 62.0} {
  fail [format "utilization %.1f%% is outside 45%% to 62%% (53%% at the start)" $utilization]
}

# Macros
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [box_of $inst]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[dict exists $orientations $master] && [$inst getOrient] ne [dict get $orientations $master]} {
    fail "$name ($master) is [$inst getOrient], expected [dict get $orientations $master]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_of $other]] > 0} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {$level eq "tuberose"} {
  set copies {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "channel_group"} {
      lappend copies $inst
    }
  }
  set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
  if {[llength $copies] != 4} {
    fail "found [llength $copies] copies of channel_group, expected four"
  }
  foreach inst $copies orient {R0 MY MX R180} {
    if {$inst ne "" && [$inst getOrient] ne $orient} {
      fail "copy [$inst getName] is [$inst getOrient], expected $orient"
    }
  }

  # Die aspect and channels
  # The die may be 1.2 times as long as it is wide, and the spine and the channel between the rows of copies may
  # be 60 um wide.
  set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
  set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  puts [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
  if {$aspect > 1.2} {
    fail [format "die aspect %.3f is over 1.2" $aspect]
  }
  if {[llength $copies] == 4} {
    lassign [lmap inst $copies {$inst getBBox}] lower_left lower_right upper_left upper_right
    set spine [microns [expr {[$lower_right xMin] - [$lower_left xMax]}]]
    set spine_upper [microns [expr {[$upper_right xMin] - [$upper_left xMax]}]]
    set channel [microns [expr {[$upper_left yMin] - [$lower_left yMax]}]]
    set channel_east [microns [expr {[$upper_right yMin] - [$lower_right yMax]}]]
    puts [format "spine %.2f and %.2f um, channel %.2f and %.2f um" $spine $spine_upper $channel $channel_east]
    foreach {name width} [list spine $spine "upper spine" $spine_upper channel $channel "east channel" $channel_east] {
      if {$width > 60.0 || $width <= 0} {
        fail [format "%s is %.2f um wide, allowed up to 60 um" $name $width]
      }
    }
  }
}

# Host strip
# The host receiver, its clock root and its reset synchronizer stand in the strip between the upper copies and the
# north edge of the core.
if {$level eq "tuberose" && [llength $copies] == 4} {
  set strip_y0 [expr {max([[[lindex $copies 2] getBBox] yMax], [[[lindex $copies 3] getBBox] yMax])}]
  set host_cells 0
  set outside {}
  foreach cell $cells {
    set name [$cell getName]
    if {![string match "u_host_receiver.*" $name] && ![string match "u_clock_reset.u_host_*" $name]} continue
    incr host_cells
    lassign [box_of $cell] x0 y0 x1 y1
    if {$y0 < $strip_y0 || $y1 > [$core yMax]} {
      lappend outside $name
    }
  }
  puts [format "host strip: %d host cells, %d outside the strip above y = %.2f um" $host_cells [llength $outside] \
    [microns $strip_y0]]
  if {$host_cells == 0} {
    fail "no host receiver cells found"
  }
  if {[llength $outside] > 0} {
    fail "[llength $outside] host cells lie outside the host strip, first [lindex $outside 0]"
  }
}

# Keep-outs
set intruders 0
set reach [expr {round(($halo - 0.5) * $dbu)}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ni [dict keys $orientations]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  foreach cell $cells {
    if {[overlap [box_of $cell] $keepout] > 0} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells lie within $halo um of an SRAM"
}

# Pins and pads
# The copy's ports sit on its east edge within 300 um of mid-height. At the top each port's pad sits on the edge
# that the plan's pin table gives.
if {$level eq "channel_group"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMax] != [$die xMax] || abs($y - $middle) > 300 * $dbu} {
      fail "pin [$bterm getName] is off the spine edge's middle"
    }
  }
} else {
  set sides {
    ADC_D W ADC_FS W ADC_DCLK W HOST_D N HOST_VLD N HOST_CLK N TX_D E TX_VLD E TX_CLK E
    CORE_CLK S SCAN_CLK S TACH S RESET_N S SCAN_EN S TEST_MODE S
  }
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [regsub {\[.*} [$bterm getName] {}]
    if {![dict exists $sides $port]} {
      fail "port [$bterm getName] has no side in the pin table"
      continue
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "PAD" || [string match "PAD*" [[[$iterm getInst] getMaster] getType]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      fail "port [$bterm getName] has no pad"
      continue
    }
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set distances [list W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    if {$nearest ne [dict get $sides $port]} {
      fail "pad of [$bterm getName] is on side $nearest, expected [dict get $sides $port]"
    }
  }
}

# Routing layers
# Signal pins stay at or below the level's top signal layer, and the supply pins are on its supply layer. The top's
# pins are its bond pads, which are on TopMetal2 by construction, so only the signal pins of the copy are checked.
set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {$level eq "tuberose" && [$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          fail "supply pin [$bterm getName] is on [$layer getName], expected $supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        fail "pin [$bterm getName] is on [$layer getName], above $top_signal_layer"
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != $top_number} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], expected $top_signal_layer"
}

# Scan chains
# Each of the copy's chains is traced from scan_in[k] through buffers, SCD and Q to scan_out[k], and each of the
# top's eight segments from its copy's scan output to the cell that takes it into the TX_D[k] pad. Every scan flop
# must lie on exactly one chain, and the chains of a level may differ in length by two flops at most.
proc next_on_chain {net end} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {"end:[$inst getName]" eq $end} {
        lappend found $end
      } elseif {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[string match "scan_in*" $pin] && [[$inst getMaster] getName] eq "channel_group"} {
        lappend found "[$inst getName]/$pin"
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$level eq "channel_group"} {
  set starts {}
  set ends {}
  foreach chain {0 1} {
    lappend starts [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lappend ends "scan_out\[$chain\]"
  }
} else {
  set copies {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "channel_group"} {
      lappend copies [$inst getName]
    }
  }
  set copies [lsort $copies]
  set starts {}
  set ends {}
  foreach chain {0 1 2 3 4 5 6 7} {
    set copy [$block findInst [lindex $copies [expr {$chain / 2}]]]
    lappend starts [[$copy findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
    set end ""
    foreach iterm [[[$block findBTerm "TX_D\[$chain\]"] getNet] getITerms] {
      if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
        set net [[[$iterm getInst] findITerm c2p] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
          set end [[$net getFirstOutput] getInst]
          if {![regexp {^sg13g2_(buf|dlygate)} [[$end getMaster] getName]]} break
          set net [[$end findITerm A] getNet]
        }
      }
    }
    if {$end eq ""} {
      fail "no driver of TX_D\[$chain\]'s pad found"
      continue
    }
    lappend ends "end:[$end getName]"
  }
}
set seen [dict create]
set lengths {}
foreach net $starts end $ends {
  set length 0
  while 1 {
    set next [next_on_chain $net $end]

    # A TX port register on the chain also feeds its own TX_D mux, which for chain 7 is the chain's end, so the
    # end counts only where the chain goes nowhere else.
    if {[llength $next] > 1} {
      set next [lsearch -all -inline -not -exact $next $end]
    }
    if {[llength $next] != 1} {
      fail "chain to $end branches or breaks after $length flops ([llength $next] successors:\
        [lmap item $next {expr {[string match "*:*" $item] ? $item : [$item getName]}}])"
      break
    }
    if {[lindex $next 0] eq $end} {
      break
    }
    set inst [lindex $next 0]
    if {[string match "*scan_*" $inst] || [dict exists $seen [$inst getName]]} {
      fail "chain to $end reaches $inst out of order"
      break
    }
    dict set seen [$inst getName] 1
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
}
puts "scan chains: [join $lengths {, }] flops, $scan_flops scan flops in $level"
if {[dict size $seen] != $scan_flops || $scan_flops == 0} {
  fail "chains hold [dict size $seen] of $scan_flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chains are unbalanced: [join $lengths {, }]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures on $level"
  exit 1
}
puts "check_floorplan: $level passed"
