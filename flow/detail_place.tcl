source flow/load.tcl

load_design 5_3_resize.odb

detailed_placement
optimize_mirroring
check_placement -verbose

save_design 5_place.odb

estimate_parasitics -placement
report_stage 5_place
