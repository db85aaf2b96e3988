# Netlists of a level's final database, and the chip's abstract

set level $::env(LEVEL)
set database $::env(FLOW_OUT)/$level/6_final.odb
set handoff $::env(HANDOFF_OUT)
if {![file readable $database]} {
  error "missing file: $database"
}
read_db $database

# Netlists
# Filler cells are left out of both, as the final stage leaves them out of the netlist its SPEF belongs to.
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
file mkdir $handoff/verilog
write_verilog -remove_cells $fillers $handoff/verilog/$level.v
write_verilog -include_pwr_gnd -remove_cells $fillers $handoff/verilog/${level}_pwr.v

# Abstract of the chip
if {$level eq "tuberose"} {
  file mkdir $handoff/lef
  write_abstract_lef -bloat_occupied_layers $handoff/lef/tuberose.lef
}
puts "physical views of $level written"
