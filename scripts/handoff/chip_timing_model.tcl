# Timing view of the chip at one corner, from its final database and parasitics

source flow/setup.tcl
set corner $::env(CORNERS)
set view $::env(VIEW)
read_db $out/6_final.odb

# Constraints
# The flow's read_constraints frees the scan enable and takes the TX outputs out of timing for its repairs, so the
# view is written from the func SDC as sign-off reads it, drivers and loads included. A name that matches nothing
# stops the view, as it stops the flow.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/tuberose_func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matched no|no objects).*$} $sdc_log line]} {
  error "constraint matches nothing: $line"
}
set_propagated_clock [all_clocks]

read_spef $out/6_final_$corner.spef

file mkdir [file dirname $view]
write_timing_model -scene $corner -library_name tuberose_$corner $view

# TX interface
# write_timing_model does not follow the TX clock, which is divided inside the chip and forwarded on the TX_CLK
# port, so the TX pins' arcs are timed in this session and written into the view.
source scripts/handoff/tx_arcs.tcl
tx_add_arcs $view $corner
puts "timing view of tuberose at $corner written"
