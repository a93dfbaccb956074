source flow/load.tcl

# Hold is repaired at both corners, so this stage reads the fast cells too.
read_db [file join $build 5_place.odb]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIB)] {
  read_liberty -corner fast $lib
}
set ::scan_enable_free 1
read_constraints constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The platform's clock wire estimate is far above the M5 that the tree uses.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

repair_timing -setup -repair_tns 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

save_design 6_cts.odb

estimate_parasitics -placement
report_stage 6_cts
tee -file [file join $build reports 6_cts.rpt] -append -quiet {report_clock_skew}
tee -file [file join $build reports 6_cts.rpt] -append -quiet {report_worst_slack -min -digits 1}
