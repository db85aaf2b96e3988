# No routed signal or clock wire above the top signal layer

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/tuberose/6_final.odb"}]
set top_name TopMetal1

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc check {} {
  global odb top_name dbu
  if {![file exists $odb]} {
    error "no database at $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb holds no block"
  }
  set dbu [$block getDbUnitsPerMicron]
  set top [[ord::get_db_tech] findLayer $top_name]
  if {$top eq "NULL" || [$top getRoutingLevel] == 0} {
    error "$top_name is not a routing layer of the database"
  }
  set top_level [$top getRoutingLevel]

  set nets 0
  set routed 0
  set segments 0
  set vias 0
  set offenders 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    set name [$net getName]

    # Router wires and vias
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            incr vias
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layer [$via getTopLayer]
            set kind "via [$via getName]"
          } else {
            incr segments
            set layer [$shape getTechLayer]
            set kind wire
          }
          if {[$layer getRoutingLevel] > $top_level} {
            puts "TOP LAYER FAIL $name: $kind on [$layer getName] at [microns [$shape xMin]] [microns [$shape yMin]]\
              [microns [$shape xMax]] [microns [$shape yMax]] um"
            incr offenders
          }
        }
      }
    }

    # Special wires on a signal net
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          incr vias
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
          set kind "special via [$via getName]"
        } else {
          incr segments
          set layer [$box getTechLayer]
          set kind "special wire"
        }
        if {[$layer getRoutingLevel] > $top_level} {
          puts "TOP LAYER FAIL $name: $kind on [$layer getName] at [microns [$box xMin]] [microns [$box yMin]]\
            [microns [$box xMax]] [microns [$box yMax]] um"
          incr offenders
        }
      }
    }
  }

  # An unrouted database has nothing to judge.
  if {$nets == 0 || $segments + $vias == 0} {
    error "$odb has $nets signal nets and [expr {$segments + $vias}] wire shapes to examine"
  }
  set unrouted [expr {$nets - $routed}]
  if {$offenders > 0} {
    puts "TOP LAYER FAIL: $offenders wires or vias above $top_name in $nets signal and clock nets"
    return 1
  }
  puts "TOP LAYER PASS: $nets signal and clock nets ($routed routed, $unrouted without wires),\
    $segments wires and $vias vias examined, none above $top_name"
  return 0
}

if {[catch {check} status]} {
  puts "TOP LAYER ERROR: $status"
  exit 2
}
exit $status
