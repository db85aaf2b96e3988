# Chip top floorplan

source flow/setup.tcl
read_physical_views
read_verilog $out/1_synth.v
link_design tuberose
read_sdc constraints/tuberose_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Logic area
# The band is sized from the top's own cells as they will be after the scan flops go in, without the buffers that
# Yosys leaves and that are removed below, and from the coefficient SRAMs, at 53% utilization.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}

# Queue storage
# The instant queue's and the tach edge queue's words are storage without reset, read through a multiplexer like a
# register file, and stay out of the scan chains.
proc storage_register {name} {
  expr {[string match {u_instant_sequencer.g_entry\\\[*\\\].value*} $name]
        || [string match {u_tach_timestamp.g_queue\\\[*\\\].key*} $name]}
}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    if {![storage_register [$inst getName]]} {
      set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
  } elseif {!([$master isCore] && ![string match "sg13g2_buf_*" $name]) && $name ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    continue
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

# Sizes
# The copy's outline comes from its abstract. The channels between copies may be 60 um wide at most: the spine
# between the columns is 60.00 um (125 Metal2 pitches) and the channel between the rows 56.70 um (15 rows). A
# 60.48 um strip under the north pads takes the host receiver. The pad ring needs 140 um for seal ring
# and bond pads, 180 um of pad cell and 35 um for the core ring, rounded to a common multiple of the Metal1 and
# Metal2 pitches.
set copy [[ord::get_db] findMaster channel_group]
set copy_width [expr {[$copy getWidth] / 1000.0}]
set copy_height [expr {[$copy getHeight] / 1000.0}]
set spine 60.00
set channel 56.70
set north_strip 60.48
set ring 356.16
set core_width [expr {2 * $copy_width + $spine}]
set band_height [expr {ceil($logic_area / 0.53 / $core_width / 3.78) * 3.78}]

# The east side must hold its pads of 80 um, the 18 TX outputs and the supply pads named for the east, with a fifth
# to spare between the corner cells, so a small band grows until it does.
set east_pads 18
foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]] && [string match "*_east*" [$inst getName]]} {
    incr east_pads
  }
}
set pad_height [expr {1.2 * 80 * $east_pads + 2 * 180 + 2 * 140 - 2 * $ring}]
set least_band [expr {$pad_height - 2 * $copy_height - $channel - $north_strip}]
set band_height [expr {max($band_height, ceil($least_band / 3.78) * 3.78)}]

# Die area goal
# The specification's goal caps the die at 15.5 mm2. The tach edge queue came after the outline was sized, so the
# band is cut to the tallest that keeps the die within the goal, and then starts above 53% utilization.
set die_area_goal 15.5e6
set band_cap [expr {floor(($die_area_goal / ($core_width + 2 * $ring) - 2 * $ring - 2 * $copy_height - $channel \
  - $north_strip) / 3.78) * 3.78}]
if {$band_cap < $least_band} {
  error [format "the die area goal leaves a band of %.2f um, below the %.2f um that the east pads need" $band_cap \
    $least_band]
}
set band_height [expr {min($band_height, $band_cap)}]
puts [format "band utilization at the start %.1f%%" [expr {100.0 * $logic_area / ($band_height * $core_width)}]]
set core_height [expr {$band_height + 2 * $copy_height + $channel + $north_strip}]
set die_width [expr {$core_width + 2 * $ring}]
set die_height [expr {$core_height + 2 * $ring}]
puts [format "logic area %.0f um2, band %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $logic_area $band_height $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $ring $ring [expr {$ring + $core_width}] [expr {$ring + $core_height}]]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Routing layers
# Signals may use TopMetal1 in the channels, and TopMetal2 is left to the supply.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Netlist clean-up
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# Pads by side
# The RTL holds every pad, the supply pads among them, named by side. A signal pad is found through its port's net
# and a supply pad by its instance name. Each side has two core supply pairs, and the east side one I/O supply pair
# for every four TX outputs against simultaneous switching.
proc pad_of {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match "PAD*" [[[$iterm getInst] getMaster] getType]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port has no pad"
}

proc supply_of {name} {
  global block
  foreach inst [$block getInsts] {
    if {[string match "$name.*" [$inst getName]] && [string match "PAD*" [[$inst getMaster] getType]]} {
      return [$inst getName]
    }
  }
  error "supply pad $name is missing"
}

set west [list [supply_of u_vdd_west0] [supply_of u_vss_west0] [supply_of u_iovdd_west0]]
foreach port {ADC_D[0] ADC_D[1] ADC_D[2] ADC_D[3] ADC_DCLK ADC_FS ADC_D[4] ADC_D[5] ADC_D[6] ADC_D[7]} {
  lappend west [pad_of $port]
}
lappend west [supply_of u_iovss_west0] [supply_of u_vss_west1] [supply_of u_vdd_west1]

set north [list [supply_of u_vdd_north0] [supply_of u_vss_north0] [supply_of u_iovdd_north0]]
foreach port {HOST_D[0] HOST_D[1] HOST_D[2] HOST_D[3] HOST_CLK HOST_VLD HOST_D[4] HOST_D[5] HOST_D[6] HOST_D[7]} {
  lappend north [pad_of $port]
}
lappend north [supply_of u_iovss_north0] [supply_of u_vss_north1] [supply_of u_vdd_north1]

set east [list [supply_of u_vdd_east0] [supply_of u_vss_east0]]
set outputs {TX_D[0] TX_D[1] TX_D[2] TX_D[3] TX_D[4] TX_D[5] TX_D[6] TX_D[7] TX_CLK
             TX_D[8] TX_D[9] TX_D[10] TX_D[11] TX_D[12] TX_D[13] TX_D[14] TX_D[15] TX_VLD}
for {set i 0} {$i < [llength $outputs]} {incr i 4} {
  set pair [expr {$i / 4}]
  lappend east [supply_of u_iovdd_east$pair]
  foreach port [lrange $outputs $i [expr {$i + 3}]] {
    lappend east [pad_of $port]
  }
  lappend east [supply_of u_iovss_east$pair]
}
lappend east [supply_of u_vss_east1] [supply_of u_vdd_east1]

set south [list [supply_of u_vdd_south0] [supply_of u_vss_south0] [supply_of u_iovdd_south0]]
foreach port {TACH[0] TACH[1] TACH[2] TACH[3] RESET_N CORE_CLK SCAN_CLK SCAN_EN TEST_MODE} {
  lappend south [pad_of $port]
}
lappend south [supply_of u_iovss_south0] [supply_of u_vss_south1] [supply_of u_vdd_south1]

# Pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140
place_pads -row IO_WEST {*}$west
place_pads -row IO_NORTH {*}$north
place_pads -row IO_EAST {*}$east
place_pads -row IO_SOUTH {*}$south
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells * -filter "ref_name =~ sg13g2_IOPad*"] -offset {5.0 -70.0}
remove_io_rows

# Copies
# u_group0 is drawn as the copy itself, lower left with its pins on the spine. The others are its mirror images,
# so every copy's pins face the spine and every copy's history SRAMs lie on its outer horizontal edge. The copies
# are taken in the order of their instance names, which follows the group number.
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "channel_group"} {
    lappend copies $inst
  }
}
if {[llength $copies] != 4} {
  error "expected four copies of channel_group, found [llength $copies]"
}
set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
set x0 $core_x0
set x1 [expr {$core_x0 + $copy_width + $spine}]
set y0 [expr {$core_y0 + $band_height}]
set y1 [expr {$y0 + $copy_height + $channel}]
foreach inst $copies location [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] orient {R0 MY MX R180} {
  $inst setOrient $orient
  $inst setLocation [expr {round([lindex $location 0] * 1000)}] [expr {round([lindex $location 1] * 1000)}]
  $inst setPlacementStatus FIRM
}

# Coefficient SRAMs
# They sit side by side in the middle of the band on its bottom edge, flipped so that their pins face north
# towards the bank logic and the spine's mouth.
set bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend bank $inst
  }
}
if {[llength $bank] != 2} {
  error "expected two coefficient SRAMs, found [llength $bank]"
}
set bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank]
set sram_width [expr {[[[lindex $bank 0] getMaster] getWidth] / 1000.0}]
set x [expr {round(($core_x0 + $core_width / 2 - $sram_width - 10.08) / 0.48) * 0.48}]
foreach inst $bank {
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX
  set x [expr {$x + $sram_width + 20.16}]
}

# Keep-outs
# Rows end 20 um from every SRAM and 10 um from every copy.
cut_rows -halo_width_x 10 -halo_width_y 10
foreach inst $bank {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / 1000.0 - 20}]
  set y_min [expr {[$box yMin] / 1000.0 - 20}]
  set x_max [expr {[$box xMax] / 1000.0 + 20}]
  set y_max [expr {[$box yMax] / 1000.0 + 20}]
  create_blockage -region [list $x_min $y_min $x_max $y_max]
}

# Spine and channel
# The first global route of the top overflowed in the spine: the placer had spread the band's logic into the spine
# and the channel, so 432 nets crossed the channel's line where the spine has about 170 vertical tracks. Soft
# blockages keep global placement out of both. Repair buffers, clock trunks and diodes may still go there.
set lower_left [[lindex $copies 0] getBBox]
set lower_right [[lindex $copies 1] getBBox]
set upper_left [[lindex $copies 2] getBBox]
create_blockage -soft -region [list [expr {[$lower_left xMax] / 1000.0}] [expr {[$lower_left yMin] / 1000.0}] \
  [expr {[$lower_right xMin] / 1000.0}] [expr {[$upper_left yMax] / 1000.0}]]
create_blockage -soft -region [list $core_x0 [expr {[$lower_left yMax] / 1000.0}] \
  [expr {$core_x0 + $core_width}] [expr {[$upper_left yMin] / 1000.0}]]

# Scan flops
# Every flop of the top becomes its scan twin before the power grid, as in the copy. The segments are stitched
# after global placement. The queues' storage registers go back to plain flops, each a new instance of its name,
# since the twins' pins differ. As scan flops they had kept the band at 55.7% under the die area goal.
scan_replace
set plain 0
set storage {}
foreach inst [$block getInsts] {
  if {[storage_register [$inst getName]]} {
    lappend storage $inst
  }
}
foreach inst $storage {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s(dfrbp.*)$} $master - base]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SCD SCE} || [$iterm getNet] eq "NULL"} continue
    lappend nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$base] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr plain
}
puts "queue storage registers left out of scan: $plain"

write_db $out/2_floorplan.odb
