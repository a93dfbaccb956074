source flow/load.tcl

load_corners 9_fill.odb constraints/func.sdc deferred
set block [ord::get_db_block]
remove_fillers

# one signal net taken up, the smallest repair
set net [[[$block findInst input4218] findITerm Y] getNet]
puts "probe: net [$net getName], [llength [$net getITerms]] pins"
odb::dbWire_destroy [$net getWire]

set start [clock seconds]
detailed_route -output_drc [file join $build probe_drc.rpt] -verbose 1
puts "probe: detailed route [expr {[clock seconds] - $start}] s, routed [design_is_routed]"
