set corner $::env(CLOCK_TREE_CORNER)
set platform $::env(PLATFORM_DIR)
set macro_master fakeram_256x128
set period 868.0

# The tree's design targets: registers within 10% of the period of each
# other, and the SRAM clock pins ahead of the registers' mean by no more than
# the address path's setup allows at SS and by no less than the SRAM input
# hold needs at FF (specification, Clock tree). TT has no lead limit.
set skew_limit [expr {0.1 * $period}]
set lead_limits {SS {-1e9 110.0} FF {43.5 1e9} TT {}}

read_db $::env(CLOCK_TREE_DATABASE)
source $platform/liberty_suppressions.tcl
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_*_RVT_${corner}_nldm_2{11120,20122,20123}.lib*]
if {[llength $libraries] < 15} {
  puts "clock_tree: the $corner Liberty files are missing"
  exit 2
}
foreach lib [concat $libraries $platform/lib/NLDM/$macro_master.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(CLOCK_TREE_SPEF)

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc summary {values} {
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# arrivals are searched with the slacks
sta::worst_slack_cmd max

set failures 0
foreach clock {core_clk cfg_clk} {
  set registers {}
  set macros {}
  set untimed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
      incr untimed
      continue
    }
    if {[[[$pin instance] cell] name] ne $macro_master} {
      lappend registers $time
    }
  }
  if {$clock eq "core_clk"} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == clk"] {
      set time [arrival $pin]
      if {$time eq ""} {
        incr untimed
      } else {
        lappend macros $time
      }
    }
  }
  if {$untimed || [llength $registers] == 0} {
    puts "$clock $corner: $untimed clock pins without an arrival, [llength $registers] registers: FAIL"
    incr failures
    continue
  }
  lassign [summary $registers] first mean last
  set skew [expr {$last - $first}]
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [expr {max($slew, 1e12 * [[lindex [$pin vertices] 0] slew rise max])}]
  }
  puts [format "%s %s registers: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps (limit %.1f): %s, worst clock slew %.1f ps" \
    $clock $corner [llength $registers] $first $last $mean $skew $skew_limit $verdict $slew]
  if {$verdict ne "pass"} {
    incr failures
  }
  if {[llength $macros] && [dict get $lead_limits $corner] ne ""} {
    lassign [summary $macros] macro_first macro_mean macro_last
    lassign [dict get $lead_limits $corner] lead_low lead_high
    set lead [expr {$mean - $macro_mean}]
    set verdict [expr {$lead >= $lead_low && $lead <= $lead_high ? "pass" : "FAIL"}]
    set bound [expr {$lead_low > -1e9 ? [format "at least %.0f" $lead_low] : [format "at most %.0f" $lead_high]}]
    puts [format "%s %s macros: %d sinks, insertion %.1f to %.1f ps, lead %.1f ps (%s): %s" \
      $clock $corner [llength $macros] $macro_first $macro_last $lead $bound $verdict]
    if {$verdict ne "pass"} {
      incr failures
    }
  } elseif {$clock eq "core_clk" && ![llength $macros]} {
    puts "$clock $corner: no SRAM clock pin is timed: FAIL"
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
