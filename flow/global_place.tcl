source flow/load.tcl

load_design 4_pdn.odb
set_dont_use $::env(DONT_USE)

# The timing-driven pass starts from the placement without timing, which
# stays, so that release 1.7's layout is rebuilt exactly.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins_from_plan $::env(PIN_PLAN)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_design 5_1_global_place.odb

estimate_parasitics -placement
report_stage 5_1_global_place
