# Copy of a routed database with one TopMetal2 wire added to a signal net, for check_top_layer.tcl to refuse

read_db $::env(ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# First routed signal net unless one is named
set target NULL
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {![info exists ::env(NET)] || [$net getName] eq $::env(NET)} {
    set target $net
    break
  }
}
if {$target eq "NULL"} {
  puts "no routed signal net to change"
  exit 1
}

# A 10 um segment from the start of the net's first path
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
$paths begin [$target getWire]
$paths getNextPath $path
set x [[$path cget -point] getX]
set y [[$path cget -point] getY]
set length [expr {10 * [$block getDbUnitsPerMicron]}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end

puts "added TopMetal2 wire to [$target getName] from $x $y to [expr {$x + $length}] $y (database units)"
write_db $::env(OUT)
