# Scan chain stitching by placement, sourced after global placement

# Flops in serpentine order
# Rows of the order are 40 um bands of the core, walked west to east and east to west in turn, so that each
# stitching wire joins neighbours.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / 40000}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Flops reordered so that the last is not a synchronizer's first stage
# A segment's last flop feeds a lock-up latch, another root's flop or a copy's scan input, and a first stage may
# feed nothing but its second stage across a crossing. The last flop that is no first stage moves to the end.
proc end_off_first_stage {flops} {
  if {![string match "*stage1*" [[lindex $flops end] getName]]} {
    return $flops
  }
  for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
    if {![string match "*stage1*" [[lindex $flops $i] getName]]} {
      return [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    }
  }
  error "scan: every flop of a segment is a synchronizer's first stage"
}

# Net of an input port, made when the RTL left the port unread
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

# Flops of one chain, from an input net, returning the last flop's Q net
proc stitch_flops {block enable input flops} {
  set previous $input
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    $scan_data disconnect
    $scan_data connect $previous
    $scan_enable disconnect
    $scan_enable connect $enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }
  return $previous
}

# Output port onto a chain's last net
# The port leaves the net that the RTL tied it to. A tie cell left without a load is removed with its net.
proc connect_output {block name net} {
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Clock root of a flop, and whether its clock arrives inverted
# The walk goes back from the clock pin through buffers, inverters and clock gates to the first cell that is none
# of these, which is a root mux of clock_reset at the top and the clock port in the copy.
proc clock_root {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match "sg13g2_*lgcp_*" $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [list [$cell getName] $inverted]
    }
  }
  return [list "" $inverted]
}

# Lock-up latch after a chain's last flop on one clock root
# A latch that is open while the launching clock is low holds the bit for half a cycle, so the next flop may take
# its clock up to half a period later than the launching flop. The latch has no reset: RESET_B is tied high.
proc lockup_latch {block input flop name} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $input
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
  }
  return $output
}
