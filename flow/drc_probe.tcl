source flow/load.tcl

read_db [file join $build 8_route.odb]
set start [clock seconds]
drt::check_drc -output_file [file join $build probe_check_drc.rpt]
puts "probe: check_drc [expr {[clock seconds] - $start}] s"
