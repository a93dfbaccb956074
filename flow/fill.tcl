source flow/load.tcl

read_db [file join $build 8_route.odb]

# Fill and decap have no pins above M1, so they go in after routing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

rename_clashing_nets

save_design 9_fill.odb

# Parasitics of the routed layout for the repair that follows. Extraction
# drops the router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $build 9_fill.spef]
