# Hand-off netlist with supply pins of one level, linked in OpenROAD against the kit's LEF

set level $::env(LEVEL)
set handoff $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file: $path"
  }
  return $path
}

# Physical views
# The linker takes each cell's supply pins from its LEF. With Liberty loaded it would look them up in the kit's
# timing views, many of whose cells have no supply pins, so none is read, and the linker's note that a master has
# no Liberty cell (ORD-2011) is expected.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend lefs $platform/lef/$sram.lef
}
if {$level eq "tuberose"} {
  lappend lefs $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $handoff/lef/channel_group.lef
}

# Any warning while the views are read or linked stops the read-back, because the linker drops a pin it cannot
# place with a warning only.
utl::teeStringBegin
foreach lef $lefs {
  read_lef [require_file $lef]
}
read_verilog [require_file $handoff/verilog/${level}_pwr.v]
link_design $level
set log [utl::teeStringEnd]
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\]]*\].*$} $log]
set messages [lsearch -all -inline -not -regexp $messages {^\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.$}]
if {[llength $messages]} {
  puts [join [lrange $messages 0 19] "\n"]
  error "[llength $messages] warnings or errors while the netlist was read and linked"
}

# Supply pins
# Every supply pin of every instance must be on a net, and every such net must be a port of the level.
set block [ord::get_db_block]
set instance_count 0
set supply_pins 0
set floating {}
set supply_nets [dict create]
foreach instance [$block getInsts] {
  incr instance_count
  foreach pin [$instance getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend floating "[$instance getName]/[[$pin getMTerm] getName]"
    } else {
      dict incr supply_nets [$net getName]
    }
  }
}
if {[llength $floating]} {
  puts [join [lrange $floating 0 19] "\n"]
  error "[llength $floating] supply pins are on no net"
}
set port_names [lmap port [$block getBTerms] {$port getName}]
set stray [lmap net [dict keys $supply_nets] {expr {$net in $port_names ? [continue] : $net}}]
if {[llength $stray]} {
  error "supply pins on nets that are no port of $level: [join $stray { }]"
}
puts [format "readback verilog %s_pwr: %d instances linked, %d ports, %d supply pins on nets %s" $level \
  $instance_count [llength $port_names] $supply_pins [join [lsort [dict keys $supply_nets]] " "]]
