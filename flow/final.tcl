# Final database, netlist and parasitics of either level

source flow/setup.tcl
read_db $out/[expr {$level eq "tuberose" ? "5_skew.odb" : "5_eco.odb"}]
source $platform/setRC.tcl
source flow/constraints.tcl

# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Nets named like an instance
# A net that carries an instance's name makes the netlist invalid Verilog, and the SPEF ambiguous, since NAME:NODE
# reads as a pin of the instance. The top's scan clock trunks had 18 such nets, which stopped sign-off's netlist
# reader and the flat timing scripts. Such a net takes the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Databases
# They are written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/6_final.v

# Extraction
# The kit's extraction rules have one nominal model. As in sign-off, its capacitance counts times 1.12 for the
# slow corner and times 0.88 for the fast one, with the nominal resistance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final_typ.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $out/6_final_$corner.spef
}

# Timing on extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $out/6_final_$corner.spef
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 3
report_design_area
