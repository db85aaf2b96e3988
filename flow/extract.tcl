# Extracted parasitics of a routed database, at the slow, typical and fast corners

# The kit's extraction rules have one nominal model. As in sign-off, its capacitance counts times 1.12 for the
# slow corner and times 0.88 for the fast one, with the nominal resistance. Extraction drops the router's patches
# from the wires, so it runs in a session of its own and its database is never written.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {$factor != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  }
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
