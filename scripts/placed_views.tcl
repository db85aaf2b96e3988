# Netlist and placement-estimated typical SPEF of a placed or clock-tree database, for power runs before routing

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database $::env(DATABASE)
set out $::env(VIEWS_OUT)
file mkdir [file dirname $out]

foreach view [list $database $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib] {
  if {![file exists $view]} {
    puts "placed views: no $view"
    exit 1
  }
}
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach view [glob $platform/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib] {
  read_liberty $view
}
if {[info exists ::env(EXTRA_LIBERTY)]} {
  foreach view $::env(EXTRA_LIBERTY) {
    read_liberty $view
  }
}

# Filler and tap cells carry no logic, so the netlist leaves them out as the final one does
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $out.v

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out.spef
puts "placed views: wrote $out.v and $out.spef"
