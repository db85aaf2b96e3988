# Clock trees of the top

source flow/setup.tcl
read_db $out/4_place.odb
source $platform/setRC.tcl
source flow/constraints.tcl
read_constraints
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2 */sg13g2_IOPad*}]
set block [ord::get_db_block]
set buffer sg13g2_buf_8

source flow/tuberose/clock_roots.tcl
source flow/net_walk.tcl

# Nets of the enable registers
# Global placement puts the enable registers near their loads and logic, and placement's repair buffers their nets
# from there; the registers come to the root only here. In run 65 their repair buffers stayed behind: region_enable[3]
# reached the scan input of an ADC receiver flop in the band through buffers in the upper spine and the channel,
# and sample timer's next_index[25] reached region_enable[2]'s scan input through one in the channel, both crossing
# the spine's cut lines needlessly. For each register's output net, and the nets that feed its data and scan inputs,
# the walk goes back to the net at the head of the buffer chain and takes every buffer that is not held out of that
# net's whole tree; a held net is left as it is. The routing stage's repair buffers them again from where the pins
# stand.
set unbuffered 0
foreach register $enables {
  foreach pin {Q D SCD} {
    set iterm [$register findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [net_through_buffers [$iterm getNet]]
    if {[$net isDoNotTouch]} continue
    lassign [fanout_through_buffers $net] loads buffers
    if {[llength $buffers] > 0} {
      unbuffer $net $loads $buffers
      incr unbuffered [llength $buffers]
    }
  }
}
puts "enable registers' nets: $unbuffered repair buffers taken out"

# Driver cell of a net, through buffers that repair put in
proc source_cell {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Buffer ahead of some loads of a net, returned as a database instance
proc buffer_loads {pins x y name} {
  set inst [insert_buffer -buffer_cell $::buffer -load_pins $pins -location [list $x $y] -buffer_name $name \
    -net_name $name]
  return [sta::sta_to_db_inst $inst]
}

# Latest rising arrival at a pin, at one corner
# OpenSTA keeps a path for each corner at a pin and names the corner only in its tag's text.
# Arrivals exist once the timer has searched, which a path query makes it do after each edit.
proc search {} {
  find_timing_paths -path_delay max -group_path_count 1
  return
}

proc arrival {pin scene} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin] at $scene"
  }
  return $arrival
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Trunk from the pad
# The pad's core output runs some 1 mm north to the root, with a buffer every 350 um.
set pad_net [[$root findITerm A0] getNet]
lassign [center [source_cell $pad_net]] pad_x pad_y
set pad_pin [get_pins u_clock_reset.u_core_mux.u_cell/A0]
set length [expr {abs($mouth_y - 20 - $pad_y) + abs($mouth_x - $pad_x)}]
set stages [expr {int(ceil($length / 350.0))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set x [expr {$mouth_x + ($pad_x - $mouth_x) * $fraction}]
  set y [expr {$mouth_y - 20 + ($pad_y - $mouth_y + 20) * $fraction}]
  set inst [buffer_loads $pad_pin $x $y clock_pad_trunk_$stage]
  set pad_pin [get_pins [$inst getName]/A]
}
puts "pad trunk: [expr {$stages - 1}] buffers over [format %.0f $length] um"

# Copies off the tree
# The tree builder would hang each copy's clock pin on a tree of its own below its gate, balanced only coarsely
# against the rest. The pins come off their gates' nets until the top's trees are built, and get trunks of their
# own afterwards.
set copy_nets {}
foreach copy $copies {
  set pin [$copy findITerm clk]
  lappend copy_nets [$pin getNet]
  $pin disconnect
}

# Trees of the top's sinks
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take eight sinks at most. Each gate's tree is
# built as shallow as its registers' spread allows and balanced afterwards by delay, since level balancing put the
# solver's registers behind its load gates 20 to 24 cells from the root (5.82 ns at slow in run 38). A buffer every
# 300 um rather than 200 took the latest of them from 4.89 to 4.45 ns on this placement.
# The tree builder clones a cell that drives a clock net over a long wire unless the cell is fixed. In run 73 it
# cloned the TX_CLK root mux, and the clone clocked the TX port registers without the SDC's generated clock, so
# sign-off found them unclocked. The four clock muxes stay fixed while the trees are built.
set clock_muxes [lmap mux {u_core_mux u_adc_mux u_host_mux u_tx_mux} {instance u_clock_reset.$mux.u_cell}]
foreach cell $clock_muxes {
  $cell setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf $buffer -buf_list $buffer \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 300
foreach cell $clock_muxes {
  $cell setPlacementStatus PLACED
}
source flow/tuberose/mux_clones.tcl

# Tree buffers towards their loads
# The tree builder leaves some of its level buffers near their driver, far from the buffers that they drive: in run
# 71 the solver tree's clkbuf_3_0_0 stood 1.36 mm east of the centre of its five leaf buffers, and that wire took
# 0.42 ns and put 0.89 ns of slew on them at slow, which made the solver's map registers the domain's latest sinks
# (4.92 ns before the balance, against 4.73 ns with the buffers moved).
# Each builder buffer whose loads' centre lies more than 300 um away, and more than half way from its driver to
# that centre, moves to the middle between its driver and the centre. Buffers are taken from the root down, so
# that a driver has its final place when its loads are judged.
proc tree_centre {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
# Depth of each builder buffer below the first cell that is not one
proc tree_depth {inst} {
  set depth 0
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    set inst [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$inst getName]]} break
    incr depth
  }
  return $depth
}
set ordered [lsort -integer -index 0 [lmap inst $tree_buffers {list [tree_depth $inst] $inst}]]
set moved 0
foreach entry $ordered {
  set inst [lindex $entry 1]
  set centre [tree_centre [[$inst findITerm X] getNet]]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {[llength $centre] == 0 || $driver eq "NULL"} continue
  lassign $centre centre_x centre_y
  lassign [center $inst] x y
  lassign [center [$driver getInst]] driver_x driver_y
  set reach [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  set span [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  if {$reach <= 300 || $reach <= $span / 2} continue
  set width [expr {[[$inst getMaster] getWidth] / 2000.0}]
  set height [expr {[[$inst getMaster] getHeight] / 2000.0}]
  place_at $inst [expr {($driver_x + $centre_x) / 2 - $width}] [expr {($driver_y + $centre_y) / 2 - $height}]
  incr moved
}
puts "tree buffers moved towards their loads: $moved of [llength $tree_buffers]"

# Regional gates at the root
# All seven regional gates take their clock from the root mux beside them, ahead of any tree buffer: the copies'
# gates for their trunks, and the solver's, the bank's and the link's for their own trees, which had started 0.8 ns
# later behind the free branch's first buffers. The bank's and the link's move behind the late root buffer below,
# so that the mux drives only the copies' gates, the solver's and that buffer, and the copies' pins stay near their
# run 38 arrival. The solver's gate stays on the mux: its registers are the top's latest sinks, and behind the late
# root they came 0.2 ns later and set the domain's skew (0.933 ns at slow in run 71's clock stage, 0.533 ns with the
# gate on the mux and the tree buffers moved, at the price of 0.023 ns on the copies' pins).
set root_net [[$root findITerm X] getNet]
foreach gate $gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne $root_net} {
    $pin disconnect
    $pin connect $root_net
  }
}

# Trunks to the copies
# Each copy's gate drives a chain of buffers up the spine to the copy's clock pin, one every 350 um. The lower
# copies are near the mouth, so their chains get the same number of buffers as the upper ones, closer together,
# and are balanced below against the upper ones.
foreach copy $copies net $copy_nets {
  [$copy findITerm clk] connect $net
}
set trunk_stages 0
foreach copy $copies {
  set pin_box [[$copy findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  set trunk_stages [expr {max($trunk_stages, int(ceil(($pin_y - $mouth_y) / 350.0)))}]
}
set trunk_ends {}
foreach copy $copies {
  set name [$copy getName]
  set pin_box [[$copy findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set lane_x [expr {$pin_x < $mouth_x ? $spine_left + 12 : $spine_right - 12}]
  set load [get_pins $name/clk]
  for {set stage $trunk_stages} {$stage >= 1} {incr stage -1} {
    set y [expr {$mouth_y + ($pin_y - $mouth_y) * ($stage - 0.5) / $trunk_stages}]
    set inst [buffer_loads $load $lane_x $y clock_trunk_${name}_$stage]
    set load [get_pins [$inst getName]/A]
  }
  lappend trunk_ends [get_pins $name/clk]
}

# Buffers at the gates' outputs
# The kit has one clock gate, sg13g2_slgcp_1, whose output is too weak for the wire to its branch's first tree
# buffer. The tach history's gate took 0.8 ns and its first buffer 1.4 ns at the fast corner for that reason. Every
# gate of the top therefore drives one sg13g2_buf_8 beside it, which drives the branch.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  if {[llength $loads] == 0} continue
  lassign [center $inst] x y
  buffer_loads $loads $x [expr {$y + 4}] clock_gate_drive_$gate_buffers
  incr gate_buffers
}
puts "buffers at gate outputs: $gate_buffers"

# Trunks from the ADC and host clock pads
# The tree builder moves each clock mux to the middle of its registers, which left the host clock pad driving 3.5 mm
# of wire (725 fF, over its 512 fF limit). Each input pad's core output gets a buffer every 350 um on the way to
# its mux, like the core clock's trunk.
foreach {mux pad} {u_adc_mux u_pad_adc_dclk u_host_mux u_pad_host_clk} {
  lassign [center [instance $pad.u_cell]] pad_x pad_y
  lassign [center [instance u_clock_reset.$mux.u_cell]] mux_x mux_y
  set load [get_pins u_clock_reset.$mux.u_cell/A0]
  set length [expr {abs($pad_x - $mux_x) + abs($pad_y - $mux_y)}]
  set stages [expr {int(ceil($length / 350.0))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set inst [buffer_loads $load [expr {$mux_x + ($pad_x - $mux_x) * $fraction}] \
      [expr {$mux_y + ($pad_y - $mux_y) * $fraction}] clock_${mux}_trunk_$stage]
    set load [get_pins [$inst getName]/A]
  }
  puts [format "%s trunk: %d buffers over %.0f um" $mux [expr {max($stages - 1, 0)}] $length]
}

# Scan clock trunks
# SCAN_CLK is no clock in the functional SDC, so placement's repair buffered its net to the four root muxes like a
# signal, and one sg13g2_buf_2 drove 1.5 mm of it to the host mux. The scan clock then reached the host registers
# late, and the final views missed hold from the HOST_D scan inputs by 4.7 ns in shift. Each mux's test input now
# gets a chain of the tree's buffer from the SCAN_CLK pad, one every 350 um, held from later repair, and the
# repair buffers that fed the muxes go. A net takes another name than its buffer, since a parasitics reader takes
# NAME:NODE of a net for a pin of an instance with the same name.
set scan_pad [instance u_pad_scan_clk.u_cell]
set scan_net [[$scan_pad findITerm p2c] getNet]
lassign [center $scan_pad] pad_x pad_y
set old_nets {}
set trunk_nets [list $scan_net]
set scan_trunk_buffers 0
foreach mux {u_core_mux u_adc_mux u_host_mux u_tx_mux} {
  set cell [instance u_clock_reset.$mux.u_cell]
  set input [$cell findITerm A1]
  if {[$input getNet] ne "NULL"} {
    lappend old_nets [[$input getNet] getName]
  }
  $input disconnect
  lassign [center $cell] mux_x mux_y
  set stages [expr {int(ceil((abs($pad_x - $mux_x) + abs($pad_y - $mux_y)) / 350.0))}]
  set previous $scan_net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {min(max($pad_x + ($mux_x - $pad_x) * $fraction, [$core xMin] / 1000.0 + 15), [$core xMax] / 1000.0 - 15)}]
    set y [expr {min(max($pad_y + ($mux_y - $pad_y) * $fraction, [$core yMin] / 1000.0 + 15), [$core yMax] / 1000.0 - 15)}]
    set name clock_scan_${mux}_$stage
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    place_at $inst $x $y
    set next [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $previous
    [$inst findITerm X] connect $next
    lappend trunk_nets $next
    set previous $next
    incr scan_trunk_buffers
  }
  $input connect $previous
}
set removed 0
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || $net eq $scan_net || [llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      error "scan clock: [$net getName] is driven by [$inst getName], not by a repair buffer"
    }
    lappend old_nets [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
puts "scan clock trunks: $scan_trunk_buffers buffers, $removed repair buffers removed"

# Wide and crowded tree nets
# The builder left two tree buffers with 16 loads, over the kit's fanout limit of 8, and leaf nets of the host
# root whose eight registers lay up to 1.6 mm apart (534 ps of slew at typical). The loads of such a net, or of a
# leaf net that spreads over 300 um, are split by position, at the median of the longer side, into groups of at
# most eight within 300 um, and each group gets a buffer at its centre. Branch nets of the tree are long by design
# and keep their buffer loads.
proc load_groups {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && $width + $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [load_groups [lrange $sorted $half end] $span]
}

# The tree builder also stops at an inverter, such as the one that clocks the TX port registers on the falling
# edge. Its net, which runs along the whole east side, is split the same way, and the inverter then drives the
# groups' buffers through one more buffer beside it.
proc tree_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match clkbuf_* [$inst getName]]} {
    return buffer
  }
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"
        && [string match clkbuf_* [[[$input getFirstOutput] getInst] getName]]} {
      return inverter
    }
  }
  return ""
}

# Loads of a tree net with their centres, and whether each is a buffer
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [center $inst] x y
    lappend loads [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $x $y \
      [string match sg13g2_buf_* [[$inst getMaster] getName]]]
  }
  return $loads
}

proc buffer_groups {groups {driver {}}} {
  set inputs {}
  foreach group $groups {
    set x [mean [lmap load $group {lindex $load 1}]]
    set y [mean [lmap load $group {lindex $load 2}]]
    set inst [buffer_loads [lmap load $group {lindex $load 0}] $x $y clock_split_$::split_buffers]
    set input [get_pins [$inst getName]/A]
    incr ::split_buffers

    # A group far from its driver gets a buffer every 350 um on the way
    if {[llength $driver] == 2} {
      lassign $driver driver_x driver_y
      set stages [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / 350.0))}]
      for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / $stages}]
        set inst [buffer_loads $input [expr {$driver_x + ($x - $driver_x) * $fraction}] \
          [expr {$driver_y + ($y - $driver_y) * $fraction}] clock_split_$::split_buffers]
        set input [get_pins [$inst getName]/A]
        incr ::split_buffers
      }
    }
    lappend inputs $input
  }
  return $inputs
}

# A branch net can also take registers directly. The builder left one branch buffer in the channel between the
# copies driving six packet decoder registers 1.7 mm south in the band, with 1551 ps of clock slew at typical.
# Registers and gates on a branch net more than 200 um from its driver are grouped like a leaf net's loads, and
# each group gets a buffer at its centre.
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set kind [tree_driver $net]
  if {$kind eq ""} continue
  set loads [tree_loads $net]
  set leaf [expr {[llength [lsearch -all -index 3 $loads 1]] == 0}]
  if {!$leaf && $kind eq "buffer"} {
    lassign [center [[$net getFirstOutput] getInst]] driver_x driver_y
    set far {}
    foreach load $loads {
      if {![lindex $load 3] && abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) > 200} {
        lappend far $load
      }
    }
    if {[llength $far] > 0} {
      buffer_groups [load_groups $far 300] [list $driver_x $driver_y]
      incr split_nets
      set loads [tree_loads $net]
    }
  }
  if {[llength $loads] < 2 || ([llength $loads] <= 8 && !$leaf)} continue
  set groups [load_groups $loads [expr {$leaf ? 300 : 1e9}]]
  if {[llength $groups] < 2} continue
  incr split_nets
  set group_inputs [buffer_groups $groups]
  if {$kind eq "inverter"} {
    lassign [center [[$net getFirstOutput] getInst]] x y
    buffer_loads $group_inputs $x $y clock_split_$split_buffers
    incr split_buffers
  }
}
puts "split tree nets: $split_buffers buffers on $split_nets nets"

# Late root
# Every other load of the root, the first buffers of the top's free trees and the bank's and link's gates, hangs on
# one buffer beside the root.
set late_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact [lrange $gates 0 4] [$iterm getInst]] < 0} {
    lappend late_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set late_root [buffer_loads $late_loads [expr {$mouth_x + 20}] [expr {$mouth_y - 20}] clock_late_root]

set ::clock_tree_built 1
read_constraints
source flow/tuberose/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $out/5_cts_tree.odb

# Copy insertion from the copy's timing view
# The view gives the copy's own tree as the clock pin's min and max clock tree path, and their mean counts.
set view [open $::env(FLOW_OUT)/channel_group/channel_group_slow.lib]
set text [read $view]
close $view
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text - path($kind)]} {
    error "the copy's slow view has no $kind clock tree path"
  }
}
set copy_insertion [expr {($path(min) + $path(max)) / 2}]

# Balance of the copies' trunks
# A buffer goes ahead of the earliest copy's trunk until all four clock pins are within one stage.
proc copy_arrivals {} {
  search
  lmap pin $::trunk_ends {arrival $pin slow}
}
for {set round 0} {$round < 12} {incr round} {
  set arrivals [copy_arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set index [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
  if {$latest - [lindex $arrivals $index] < 0.06} break
  set gate [lindex $gates $index]
  lassign [center $gate] x y
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  buffer_loads $loads $x [expr {$y + 6}] clock_trunk_balance_$round
  estimate_parasitics -placement
}
puts "copy clock pins at slow: [lmap value [copy_arrivals] {format %.3f $value}] ns"

# Balance of the top's branches
# The tree builder leaves the top's gated branches far apart: the sample timer's registers take their clock near
# 2.8 ns and the tach history's near 6.3 ns at the slow corner, while a gate's own registers lie within 0.1 ns.
# Every register of the top is therefore counted to its balance point, the nearest clock gate above it or, on the
# free branch, the leaf buffer that drives it. A point whose registers are early on average gets delay cells in
# front of its clock input, so that they reach the copies' registers. Points are taken gate level by gate level
# from the root, so that delay added at a gate is seen below it. A late point is left as it is.
set copy_target [expr {[mean [copy_arrivals]] + $copy_insertion}]
set top_pins {}
foreach pin [all_registers -clock [get_clocks CORE_CLK] -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne "channel_group"} {
    lappend top_pins $pin
  }
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "channel_group"} {
    lappend sram_pins [get_pins [$inst getName]/A_CLK]
  }
}
set top_pins [concat $top_pins $sram_pins]

# SRAM clock drivers
# The balance below pads a point in front of its pins, so a delay cell would drive an SRAM's clock pin over the
# 20 um to the rows. In run 63 such a sg13g2_dlygate4sd1_1 gave the pin 353 ps of slew at the typical corner, the
# ECO put a buffer beside it, and the pin came 0.25 ns later than the tree was built for, the latest sink of the
# domain. Each SRAM clock pin therefore gets a sg13g2_buf_4 in the row beside it first, and the balance pads in
# front of that buffer.
set sram_drivers {}
foreach pin $sram_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no position for [get_full_name $pin]"
  }
  set box [[$iterm getInst] getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set y [expr {([$box yMin] - 22000) / 1000.0}]
  } else {
    set y [expr {([$box yMax] + 22000) / 1000.0}]
  }
  set inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr {$pin_x / 1000.0}] $y] \
    -buffer_name clock_sram_drive_[llength $sram_drivers] -net_name clock_sram_drive_[llength $sram_drivers]]
  lappend sram_drivers [sta::sta_to_db_inst $inst]
}
detailed_placement
estimate_parasitics -placement

# Target
# The top's latest sinks, behind the solver's and the queue's own gates, come no earlier than the tree builder makes
# them. The target is 0.35 ns below the latest of them at the 99.5th percentile, so that one stray register does
# not set it, or the copies' registers if they are later, and at most 0.3 ns above the copies' registers, since
# sinks far from the root had raised it 0.6 ns above them. Each copy's clock pin is brought towards it, up to 2.72 ns at
# slow, with buffers between its gate and its trunk. The routed views of run 38 read the pins 0.23 to 0.26 ns later
# than this estimate, against the limit of 3.0 ns from the pad.
search
set natural [lsort -real [lmap pin $top_pins {arrival $pin slow}]]
set latest [lindex $natural [expr {int(0.995 * ([llength $natural] - 1))}]]
set target [expr {min(max($copy_target, $latest - 0.35), $copy_target + 0.3)}]
set pin_target [expr {min(2.72, $target - $copy_insertion)}]
set copy_pads 0
foreach gate [lrange $gates 0 3] pin $trunk_ends {
  for {set step 0} {$step < 12} {incr step} {
    search
    if {[arrival $pin slow] >= $pin_target - 0.07} break
    lassign [center $gate] x y
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list $x [expr {$y + 6}]] \
      -buffer_name clock_copy_pad_$copy_pads -net_name clock_copy_pad_$copy_pads
    incr copy_pads
    estimate_parasitics -placement
  }
}
set copy_target [expr {[mean [copy_arrivals]] + $copy_insertion}]
set target [expr {min(max($copy_target, $latest - 0.35), $copy_target + 0.3)}]
puts [format "target: latest top sink %.3f ns at slow, copy clock pins %s ns after %d buffers, target %.3f ns" \
  $latest [lmap value [copy_arrivals] {format %.3f $value}] $copy_pads $target]

proc is_gate {inst} {
  string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]
}

# Gates with other gates below them
set parent_gates [dict create]
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    if {[is_gate $cell]} {
      dict set parent_gates [$cell getName] 1
      break
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
}

# Nearest gate, leaf driver and gate depth of a register clock pin
proc balance_point {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf ""
  set gate ""
  set depth 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf $inst
    }
    if {[is_gate $inst]} {
      if {$gate eq ""} {
        set gate $inst
      } else {
        incr depth
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  list $gate $leaf $depth
}

# Points
# A gate whose sinks are all registers is one point, padded at its clock input. Registers whose nearest gate has
# gates below it and those on the free branch are grouped by the cell that drives them, and such a group is padded
# in front of its own pins only, so that the gates beside them keep their timing. An SRAM's clock pin is padded in
# front of its own buffer. Group points come one level below their gate, after it. A point is padded until its earliest pin reaches the target.
set points [dict create]
foreach pin $top_pins {
  lassign [balance_point $pin] gate leaf depth
  if {$leaf eq ""} continue
  if {[lsearch -exact $sram_pins $pin] >= 0} {
    dict lappend points [list sram $leaf [expr {$gate eq "" ? 0 : $depth + 1}]] $pin
  } elseif {$gate ne "" && ![dict exists $parent_gates [$gate getName]]} {
    dict lappend points [list gate $gate $depth] $pin
  } else {
    dict lappend points [list pins $leaf [expr {$gate eq "" ? 0 : $depth + 1}]] $pin
  }
}
set padded 0
set pad_cells 0
for {set level 0} {$level < 5} {incr level} {
  # Four passes at each level, from the longest delay cell to buffers for the rest of the gap, the last of them
  # twice. The cells are legalized after each pass, since a chain of small cells legalized apart in a crowded corner
  # took twice its estimate, and with one pass of buffers the earliest registers stayed 0.2 ns short of the target.
  foreach {cell step} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.12 sg13g2_buf_2 0.12} {
    search
    dict for {key pins} $points {
      lassign $key kind point depth
      if {$depth != $level} continue
      set gap [expr {$target - [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin slow}]]}]
      set count [expr {$cell eq "sg13g2_buf_2" ? int(round($gap / $step)) : int(floor($gap / $step))}]
      if {$count < 1} continue
      incr padded
      lassign [center $point] x y
      switch $kind {
        gate {set load [get_pins [$point getName]/CLK]}
        sram {set load [get_pins [$point getName]/A]}
        default {set load $pins}
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $load \
          -location [list $x [expr {$y + 4}]] -buffer_name clock_pad_$pad_cells -net_name clock_pad_$pad_cells]]
        set load [get_pins [$inst getName]/A]
        incr pad_cells
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
search
set top_arrivals [lmap pin $top_pins {arrival $pin slow}]
puts [format "balance: %d cells at %d of %d points; top sinks at slow min %.3f max %.3f mean %.3f ns, copies' registers at %.3f ns" \
  $pad_cells $padded [dict size $points] [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] \
  [mean $top_arrivals] $copy_target]

# Forwarded TX clock
# The TX port registers launch on the falling edge through pads of 4.5 ns, so the host's 8 ns output budget holds
# only if the TX_CLK pin reaches the host some 4 ns after the registers' own clock at the slow corner. The tree
# gives about 1.7 ns. Delay cells go in front of the TX_CLK pad until every TX output meets setup at the slow
# corner with 0.3 ns to spare. The slack is worked out from the slow corner's late arrivals of the pin's rising
# edge and of the data at the ports, since the timer mixes the corners for the forwarded clock, and its early
# arrival at the slow corner reads the fast one's. The pin's early arrival is taken as the late one scaled by the
# derates (0.95 over 1.05), which leaves out the common path's credit and so errs on the safe side. The output
# hold check has half a period of margin, so the later pin costs nothing there.
proc tx_output_slack {} {
  search
  set pad_pin [get_pins -of_objects [get_nets TX_CLK] -filter "direction == output"]
  utl::teeStringBegin
  report_arrival $pad_pin -scene slow -digits 4
  set text [utl::teeStringEnd]
  if {![regexp -line {^\(TX_CLK \^\) r [-0-9.]+:([-0-9.]+)} $text - clock_late]} {
    error "no rising TX_CLK arrival at [get_full_name $pad_pin] at slow"
  }
  set clock_early [expr {$clock_late * 0.95 / 1.05}]
  set latest ""
  foreach port [get_ports {TX_D[*] TX_VLD}] {
    foreach transition {rise fall} {
      set paths [[lindex [[sta::get_port_pin $port] vertices] 0] path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq "slow"} {
          set value [expr {[$path arrival] * 1e9}]
          if {$latest eq "" || $value > $latest} {
            set latest $value
          }
        }
      }
      $paths finish
    }
  }
  if {$latest eq ""} {
    error "no data arrival at the TX outputs at slow"
  }
  expr {$clock_early + 20.0 - 0.3 - 8.0 - $latest}
}

set tx_pad_pin [get_pins u_pad_tx_clk.u_cell/c2p]
lassign [center [instance u_pad_tx_clk.u_cell]] pad_x pad_y
set delay_x [expr {min(max($pad_x, [$core xMin] / 1000.0 + 15), [$core xMax] / 1000.0 - 15)}]
set delay_y [expr {min(max($pad_y, [$core yMin] / 1000.0 + 15), [$core yMax] / 1000.0 - 15)}]
set tx_delay_cells 0
while {1} {
  estimate_parasitics -placement
  set tx_slack [tx_output_slack]
  if {$tx_slack >= 0.3 || $tx_delay_cells == 10} break
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $tx_pad_pin \
    -location [list $delay_x $delay_y] -buffer_name clock_tx_delay_$tx_delay_cells \
    -net_name clock_tx_delay_$tx_delay_cells]]
  set tx_pad_pin [get_pins [$inst getName]/A]
  incr tx_delay_cells
}
puts [format "TX_CLK pad: %d delay cells, TX output setup slack %.3f ns at slow" $tx_delay_cells $tx_slack]

# Legalization of the tree
detailed_placement
estimate_parasitics -placement

# Timing repair
# Setup first, then hold at both corners with a small margin, which must not cost setup.
repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply check
global_connect
utl::teeStringBegin
check_power_grid -net VDD
check_power_grid -net VSS
set grid_log [utl::teeStringEnd]
if {[regexp -line {^.*PSM-00(38|39).*$} $grid_log line]} {
  error "supply not connected: $line"
}

# Slack by corner
estimate_parasitics -placement
foreach {check kind scene} {setup max slow hold min slow hold min fast} {
  set ends [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed endpoint for $check at $scene"
  }
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-5s %-4s WNS %.3f  TNS %.3f  failing %d of %d" $check $scene $worst $total $failing [llength $ends]]
}

# Tree figures
# Copies count with their own insertion from the view, the rest at their clock pins.
search
foreach scene {slow fast} {
  set copy_pins [lmap pin $trunk_ends {arrival $pin $scene}]
  set top_arrivals [lmap pin $top_pins {arrival $pin $scene}]
  puts [format "insertion %-4s copy clock pins mean %.3f ns; top sinks min %.3f max %.3f mean %.3f ns over %d pins" \
    $scene [mean $copy_pins] [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] \
    [mean $top_arrivals] [llength $top_arrivals]]

  # Domain skew with the copies' registers taken from their view at this corner
  set view [open $::env(FLOW_OUT)/channel_group/channel_group_$scene.lib]
  set text [read $view]
  close $view
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text - path($kind)]} {
      error "the copy's $scene view has no $kind clock tree path"
    }
  }
  set low [expr {min([tcl::mathfunc::min {*}$top_arrivals], [tcl::mathfunc::min {*}$copy_pins] + $path(min))}]
  set high [expr {max([tcl::mathfunc::max {*}$top_arrivals], [tcl::mathfunc::max {*}$copy_pins] + $path(max))}]
  puts [format "domain %-4s sinks from %.3f to %.3f ns, skew %.3f ns" $scene $low $high [expr {$high - $low}]]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded -digits 3
report_design_area

# Scan shift repair
# The shift mode's hold and bounds are repaired in a session of its own with the shift SDC, which writes the stage's
# database.
write_db $out/5_cts_func.odb
exec openroad -no_init -no_splash -exit -threads [thread_count] flow/tuberose/cts_shift.tcl >@ stdout 2>@ stderr
file delete $out/5_cts_func.odb
