# Reset trees of the top, sourced by the placement stage before electrical repair

# Each reset synchronizer's output drives every register of its domain, up to 2,200 reset pins across the band. Left
# to electrical repair, the datapath reset became a chain of ten sg13g2_buf_1 with 7.8 ns of delay, and in shift,
# where RESET_N drives the same nets through the synchronizers' test muxes, the coefficient bank's registers missed
# recovery against the 10 ns bound of the idle inputs by 0.09 ns. Each reset net with more than 20 reset pins gets a
# tree planned from its loads' places instead: groups of at most eight loads within 200 um get a sg13g2_buf_4 at
# their centre, groups of those buffers get a sg13g2_buf_8, and so on, until at most eight buffers are left on the
# driver's net. The driver's net is left to repair, which buffers it across the band. The upper levels' nets are
# held from repair, and the leaf nets are left free for hold repair.
proc reset_groups {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && $width + $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [reset_groups [lrange $sorted $half end] $span]
}

proc reset_tree {net} {
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set level 0
  set buffers 0
  while {[llength $loads] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    foreach group [reset_groups $loads [expr {$level == 0 ? 200000 : 1e12}]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master reset_tree_${name}_${level}_$buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block reset_tree_${name}_${level}_${buffers}_out]
      [$buffer findITerm X] connect $output
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      if {$level > 0} {
        $output setDoNotTouch 1
      }
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "reset tree [$net getName]: $buffers buffers in $level levels, [llength $loads] loads on the driver's net"
}

# Reset roots
# Each net whose driver is no buffer is followed through the buffers that the timing-driven placer put below it. A
# root whose loads take more than 20 reset pins loses those buffers, and its loads come back onto its own net before
# the tree is built.
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_buffer [$driver getInst]]} continue
  lassign [fanout_through_buffers $net] loads buffers
  set pins 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr pins
    }
  }
  if {$pins > 20} {
    lappend roots [list $net $loads $buffers $pins]
  }
}
if {[llength $roots] == 0} {
  error "no reset net with more than 20 reset pins"
}
foreach root $roots {
  lassign $root net loads buffers pins
  unbuffer $net $loads $buffers
  puts "reset root [$net getName]: $pins reset pins of [llength $loads] loads, [llength $buffers] buffers removed"
  reset_tree $net
}
