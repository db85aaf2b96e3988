# Supply feed points of the top for sign-off's [power] sources, printed as TOML

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(FLOW_OUT)/tuberose/6_final.odb"}]
if {![file exists $odb]} {
  puts "pad sources: no $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Feed points
# Each supply pad feeds the core grid through the pad ring and the core ring. Its feed point is the
# nearest TopMetal2 strap of its net: at the strap's end on the pad's side for east and west pads, and under the
# pad's middle for north and south pads.
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMax] - [$box xMin] < 2000000} continue
      lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set die [$block getDieArea]
foreach net {VDD VSS} {
  set points {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPad[string totitle [string tolower $net]]"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance 1e18
    foreach strap $straps($net) {
      lassign $strap x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      if {abs($y - $middle) < $distance} {
        set distance [expr {abs($y - $middle)}]
        if {$x > [$die xMax] - 400000} {
          set best [list [expr {$x1 - 1000}] $middle]
        } elseif {$x < [$die xMin] + 400000} {
          set best [list [expr {$x0 + 1000}] $middle]
        } else {
          set best [list $x $middle]
        }
      }
    }
    if {$best eq ""} {
      puts "pad sources: no $net strap near [$inst getName]"
      exit 1
    }
    lassign $best px py
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
  }
  if {[llength $points] == 0} {
    puts "pad sources: no $net pad"
    exit 1
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
