# Channel group floorplan

source flow/setup.tcl
read_physical_views
read_verilog $out/1_synth.v
link_design channel_group
read_sdc constraints/channel_group_func.sdc
source $platform/setRC.tcl

# Logic area
# The outline is sized for the copy's own cells as they will be after the scan flops go in, without the buffers
# that Yosys leaves and that are removed below, and for its SRAMs, at 53% utilization.
set block [ord::get_db_block]
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  } elseif {![$master isBlock] && !([$master isCore] && ![string match "sg13g2_buf_*" $name])} {
    continue
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

# Outline
# The copy is drawn as u_group0 sees it, lower left of the cluster with the spine to the east. Its width is set by
# the two history SRAMs side by side and its height by the area, but no less than 600 um, which leaves a band of
# logic between the SRAMs. Sizes are whole rows (3.78 um) and whole Metal2 pitches (0.48 um).
set die_width 1640.16
set margin_x 4.80
set margin_y 3.78
set core_height [expr {ceil($logic_area / 0.53 / ($die_width - 2 * $margin_x) / 3.78) * 3.78}]
set core_height [expr {max($core_height, 159 * 3.78)}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "logic area %.0f um2, outline %.2f x %.2f um" $logic_area $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks
# The platform's tracks miss the cell grid, so every lower layer lies on the cells' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Routing layers
# The copy keeps TopMetal1 for its grid and supply pins, so signals stop at Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Netlist clean-up
# Yosys leaves a buffer on most of its own nets. They are removed here and the placer's repair puts back what the
# wires need.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# History SRAMs
# Both sit side by side on the outer horizontal edge, flipped so that their pins face the lanes above them.
set history {}
set state {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend history $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend state $inst
  }
}
if {[llength $history] != 2 || [llength $state] != 1} {
  error "expected two 1024x64 and one 256x64 SRAMs, found [llength $history] and [llength $state]"
}
set history [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history]
set x $margin_x
foreach inst $history {
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation MX
  set x [expr {$x + [[$inst getMaster] getWidth] / 1000.0 + 9.60}]
}

# State SRAM
# It takes the outer corner of the inner horizontal edge, pins down towards the decimator.
set inst [lindex $state 0]
set state_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
place_macro -macro_name [$inst getName] \
  -location [list $margin_x [expr {$die_height - $margin_y - $state_height}]] -orientation R0

# Keep-outs
# Rows stop 20 um short of every SRAM edge, which leaves the pin side room for its 200 or so connections.
cut_rows -halo_width_x 20 -halo_width_y 20

# Pins
# Every port sits on the spine edge within 300 um of mid-height, on Metal3.
set mid [expr {$die_height / 2}]
set_io_pin_constraint -region right:[expr {$mid - 300}]-[expr {$mid + 300}] -pin_names [get_ports *]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 0

# Scan flops
# Every flop becomes its scan twin here, because scan_replace fails on this kit once the power grid exists. The
# chains are stitched after global placement.
scan_replace

write_db $out/2_floorplan.odb
