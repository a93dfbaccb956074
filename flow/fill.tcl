source flow/load.tcl

read_db [file join $build 8_route.odb]

# Fill and decap have no pins above M1, so they go in after routing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

save_design 9_fill.odb
