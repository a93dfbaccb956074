source flow/load.tcl

load_design 4_pdn.odb
set_dont_use $::env(DONT_USE)

# A first pass without timing places the logic, so that the pins can follow
# it before the timing-driven pass.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_ports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_design 5_1_global_place.odb

estimate_parasitics -placement
report_stage 5_1_global_place
