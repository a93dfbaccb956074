source flow/load.tcl

load_corners 9_fill.odb constraints/func.sdc deferred
set block [ord::get_db_block]
remove_fillers

# one signal net taken up, the smallest repair
set net [[[$block findInst input4218] findITerm Y] getNet]
puts "probe: net [$net getName], [llength [$net getITerms]] pins"
odb::dbWire_destroy [$net getWire]

# PROBE_ITERATIONS stops the router early, so that its report is written
set limit {}
if {[info exists ::env(PROBE_ITERATIONS)]} {
  set limit [list -droute_end_iter $::env(PROBE_ITERATIONS)]
}
set start [clock seconds]
detailed_route -output_drc [file join $build probe_drc.rpt] -verbose 1 {*}$limit
puts "probe: detailed route [expr {[clock seconds] - $start}] s, routed [design_is_routed]"
