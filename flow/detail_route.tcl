source flow/load.tcl

load_corners 7_global_route.odb

detailed_route -output_drc [file join $build reports 8_route_drc.rpt] -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}

save_design 8_route.odb
