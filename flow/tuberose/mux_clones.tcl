# Clock mux clones
# A clone of a clock mux carries none of the SDC's generated clocks, so the clock stage stops on one.
set mux_clones {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clone_* [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    lappend mux_clones [$inst getName]
  }
}
if {[llength $mux_clones] > 0} {
  error "the tree builder cloned clock muxes: $mux_clones"
}
