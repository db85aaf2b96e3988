# Timing view of the routed copy at one corner

source flow/setup.tcl
read_db $out/6_final.odb
source $platform/setRC.tcl
source flow/constraints.tcl

# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints

# Clock port drive
# The SDC drives every input from a buffer, whose delay write_timing_model would count into every arc of the
# clock port. The top gives the pin its own driver, so the view is written with an ideal one.
set_drive 0 [get_ports clk]

# Routed parasitics
read_spef $out/6_final_$::env(CORNERS).spef
set_propagated_clock [all_clocks]

# Physical view again
# The top was built with the placed copy's view, so the routed copy must give the same one.
write_abstract_lef -bloat_occupied_layers $out/channel_group_routed.lef
if {[exec cat $out/channel_group.lef] ne [exec cat $out/channel_group_routed.lef]} {
  error "the routed copy's physical view differs from the one the top was built with"
}

write_timing_model -scene $::env(CORNERS) -library_name channel_group_$::env(CORNERS) $out/channel_group_$::env(CORNERS).lib
