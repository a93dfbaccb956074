set platform $::env(PLATFORM_DIR)
set netlist $::env(POWER_NETLIST)
set saif $::env(POWER_SAIF)

# typical corner, the flavors the flow may use
suppress_msg 1212
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $netlist
link_design $::env(DESIGN)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $saif

# every pin but supplies and cell internals must have its toggles from the run
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "cannot read the activity annotation report:\n$annotation"
}
set pins [expr {$annotated + $unannotated}]
if {$annotated < 0.95 * $pins} {
  error "only $annotated of $pins pins have activity from $saif"
}

# a gated clock pin takes its toggles from the run, an ungated one from its clock
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict incr clock_pins [lindex [get_property $pin activity] 2]
  }
}

# groups of four: internal, switching, leakage and their sum
set power [sta::design_power [sta::cmd_scene]]
set total [lrange $power 0 3]
set macro [lrange $power 16 19]
set pad [lrange $power 20 23]
report_power
puts [format "POWER std_cell_mw %.4f total_mw %.4f macro_mw %.4f leakage_mw %.4f annotated %d/%d clock_pins %s" \
  [expr {1e3 * ([lindex $total 3] - [lindex $macro 3] - [lindex $pad 3])}] \
  [expr {1e3 * [lindex $total 3]}] [expr {1e3 * [lindex $macro 3]}] \
  [expr {1e3 * ([lindex $total 2] - [lindex $macro 2] - [lindex $pad 2])}] \
  $annotated $pins [join $clock_pins ,]]

# spare cells in use and left
# A spare is in use when one of its pins is on a net other than its group's tie
# net. The others, tie cells included, have every pin on the tie net, so they
# leak and never switch. Both stay in every load.
set spares [dict create used 0 left 0]
set spare_mw [dict create used 0.0 left 0.0]
set left_dynamic_mw 0.0
foreach cell [get_cells -quiet spare_*] {
  regexp {^(spare_[0-9]+)_} [get_full_name $cell] -> group
  set state left
  foreach pin [get_pins -of_objects $cell] {
    # an open pin gives the string NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [get_full_name $net] ne "${group}_tie_lo"} {
      set state used
    }
  }
  set power [sta::instance_power $cell [sta::cmd_scene]]
  dict incr spares $state
  dict set spare_mw $state [expr {[dict get $spare_mw $state] + 1e3 * [lindex $power 3]}]
  if {$state eq "left"} {
    set left_dynamic_mw [expr {$left_dynamic_mw + 1e3 * ([lindex $power 0] + [lindex $power 1])}]
  }
}
if {$left_dynamic_mw > 1e-6} {
  error [format "spare cells on their tie nets switch, %.6f mW" $left_dynamic_mw]
}
puts [format "SPARES cells %d mw %.4f used %d used_mw %.4f left %d left_mw %.4f" \
  [tcl::mathop::+ {*}[dict values $spares]] [expr {[dict get $spare_mw used] + [dict get $spare_mw left]}] \
  [dict get $spares used] [dict get $spare_mw used] [dict get $spares left] [dict get $spare_mw left]]
