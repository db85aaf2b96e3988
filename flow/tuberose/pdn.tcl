# Chip top power grid

source flow/setup.tcl
read_db $out/2_floorplan.odb
source $platform/setRC.tcl
read_sdc constraints/tuberose_func.sdc

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The core ring on TopMetal1 and TopMetal2 takes the supply pads' core pins. TopMetal2 runs east to west over the
# whole core and is the only layer that crosses the copies, whose TopMetal1 pins it meets from above. The top's own
# cells get Metal1 rails and TopMetal1 straps, which the copies' obstructions stop at their outlines.
# TM2.bR asks 5.0 um beside a TopMetal2 line of 5 um or more over a run of 50 um. A strap may be centred on the core
# edge, so the ring stands 7.5 um off the core, and its two TopMetal2 lines are 5.0 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 7.5 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Coefficient SRAM grid
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Copy grid
# Each copy brings VDD and VSS up on TopMetal1 straps, which the core's TopMetal2 straps join through TopVia2.
define_pdn_grid -name copy -macro -cells channel_group -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid copy -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/3_pdn.odb
