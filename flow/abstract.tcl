# Abstract and timing views of the placed copy for the top

source flow/setup.tcl
read_db $out/4_place.odb
source $platform/setRC.tcl
read_sdc constraints/channel_group_func.sdc

# Physical view
write_abstract_lef -bloat_occupied_layers $out/channel_group.lef

# Clock tree for the timing view
# Unbuffered, the copy's clock pin would load its gate with some 6 pF, and the arcs that the top reads would be
# taken at an input slew far off their tables. We build a tree in this session only, with leaf clusters of eight
# for the kit's fanout limit, so that the view carries a realistic pin load and insertion delay. The copy's own
# clock tree stage replaces it.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing view of the session's corner
write_timing_model -scene $::env(CORNERS) -library_name channel_group_$::env(CORNERS) $out/channel_group_$::env(CORNERS).lib
