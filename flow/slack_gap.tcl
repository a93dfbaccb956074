source flow/load.tcl

# Slack of every endpoint at one corner, on the global-route estimate or on
# the extracted layout, for the comparison that sets the repair margins.
set corner $::env(GAP_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
set ::scan_enable_free 1
set ::clock_tree_built 0
read_db [file join $build $::env(GAP_DB)]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $libraries $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_constraints constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)

if {$::env(GAP_SPEF) ne ""} {
  read_spef [file join $build $::env(GAP_SPEF)]
} else {
  set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}
# the port budgets on the parasitics just loaded, as sign-off reads them
set ::clock_tree_built 1
read_constraints constraints/func.sdc

foreach side {min max} {
  set file [file join $build $::env(GAP_NAME)_${corner}_$side.txt]
  tee -file $file -quiet [list report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1]
}
