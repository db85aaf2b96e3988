# Physical view of the copy for the top

source flow/setup.tcl
read_db $out/4_place.odb
write_abstract_lef -bloat_occupied_layers $out/channel_group.lef
