source flow/load.tcl

set ::scan_enable_free 1
read_db [file join $build 5_place.odb]
read_corner_libraries
read_constraints constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is far above the M4 and M5 that the tree
# is routed on.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# macros off the tree
# The builder would put the SRAMs on a tree of their own with no relation to
# the registers. They are taken off here and hung on the register tree at a
# chosen depth once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    set iterm [$inst findITerm clk]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# register tree
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]
save_design 6_1_tree.odb
estimate_parasitics -placement

proc arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "$pin_name has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    # clock gates are no sinks
    if {[string match ICG* [[[$pin instance] cell] name]]} {
      continue
    }
    if {[catch {arrival [get_full_name $pin]} time]} {
      puts "no arrival at [get_full_name $pin]"
      continue
    }
    set total [expr {$total + $time}]
    incr count
  }
  return [expr {$total / $count}]
}

# macro taps
# Each facing pair of SRAMs has its clock pins in the channel between them,
# near the top of the core, and gets one buffer there. The four buffers hang on one
# root buffer, which is fed from the register tree net whose arrival leaves
# the macros about MACRO_CLOCK_LEAD_PS ahead of the mean register arrival.
# The lead covers the SRAMs' 50 ps input hold and gives the same time to
# the read path.
sta::worst_slack_cmd max
set register_mean [mean_register_arrival core_clk]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD_PS)}]
set buffer_master [$db findMaster $::env(CTS_BUFFER)]

# the two halves of a bank and parity face each other across a channel
set channels {}
foreach iterm $macro_pins {
  set x [lindex [$iterm getAvgXY] 1]
  dict lappend channels [regsub {half[01]} [[$iterm getInst] getName] {}] [list $x $iterm]
}
set ordered {}
dict for {pair members} $channels {
  set x [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}]
  set iterms {}
  foreach member $members {
    lappend iterms [lindex $member 1]
  }
  lappend ordered [list $x $iterms]
}
set channels {}
foreach entry [lsort -integer -index 0 $ordered] {
  dict set channels [dict size $channels] [lindex $entry 1]
}
set channel_nets {}
set index 0
set root_net [odb::dbNet_create $block macro_clock_root]
$root_net setSigType CLOCK
foreach key [lsort -integer [dict keys $channels]] {
  set iterms [dict get $channels $key]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lappend xs [lindex [$iterm getAvgXY] 1]
    lappend ys [lindex [$iterm getAvgXY] 2]
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round([tcl::mathfunc::min {*}$ys] - 2.16 * $dbu)}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_channel_$index]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_channel_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend channel_nets $net
  incr index
}

# The root buffer sits in the middle of the macro row's lower edge.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    lappend ys [[$inst getBBox] yMin]
  }
}
set root [odb::dbInst_create $block $buffer_master macro_clock_root]
$root setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
  [expr {[tcl::mathfunc::min {*}$ys] - round(($::env(MACRO_HALO_UM) + 2.16) * $dbu)}]
$root setPlacementStatus PLACED
[$root findITerm Y] connect $root_net

# Candidate taps are the outputs of the tree's buffers, tried from the one
# whose own arrival is nearest the target less the two new stages.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [[$inst getMaster] getName] ne $::env(CTS_BUFFER)} {
    continue
  }
  # trunk buffers of the ungated core clock carry its net's name
  if {![string match *core_clk $name]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  lappend candidates [list [arrival $name/Y] $net]
}
proc macro_arrival {iterms} {
  set worst {}
  foreach iterm $iterms {
    lappend worst [arrival [[$iterm getInst] getName]/clk]
  }
  return [list [tcl::mathfunc::min {*}$worst] [tcl::mathfunc::max {*}$worst]]
}

proc rank {candidates stages target} {
  set ranked {}
  foreach candidate $candidates {
    lappend ranked [list [expr {abs([lindex $candidate 0] + $stages - $target)}] [lindex $candidate 1] [lindex $candidate 0]]
  }
  return [lsort -real -index 0 $ranked]
}

# The delay of the two new stages is measured from the root of the tree
# first, and the nearest taps are then tried.
set trunk [[[$block findInst clkbuf_0_core_clk] findITerm Y] getNet]
[$root findITerm A] connect $trunk
estimate_parasitics -placement
sta::worst_slack_cmd max
set spread [macro_arrival $macro_pins]
set stages [expr {([lindex $spread 0] + [lindex $spread 1]) / 2 - [arrival clkbuf_0_core_clk/Y]}]
[$root findITerm A] disconnect
puts [format "macro clock stages: %.1f ps" $stages]

set best {}
foreach candidate [lrange [rank $candidates $stages $target] 0 5] {
  set net [lindex $candidate 1]
  [$root findITerm A] connect $net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set spread [macro_arrival $macro_pins]
  set mean [expr {([lindex $spread 0] + [lindex $spread 1]) / 2}]
  puts [format "tap %s: macros %.1f to %.1f ps, target %.1f" [$net getName] {*}$spread $target]
  if {$best eq "" || abs($mean - $target) < abs([lindex $best 0] - $target)} {
    set best [list $mean $net]
  }
  [$root findITerm A] disconnect
}
[$root findITerm A] connect [lindex $best 1]
estimate_parasitics -placement
sta::worst_slack_cmd max
set spread [macro_arrival $macro_pins]
puts [format "macro clock: tap %s, macros %.1f to %.1f ps, registers %.1f ps mean, lead %.1f ps" \
  [[lindex $best 1] getName] {*}$spread $register_mean [expr {$register_mean - ([lindex $spread 0] + [lindex $spread 1]) / 2}]]

detailed_placement
save_design 6_2_macro_clock.odb

# repair with the tree
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

save_design 6_cts.odb

estimate_parasitics -placement
report_stage 6_cts
set file [file join $build reports 6_cts.rpt]
tee -file $file -append -quiet {report_clock_skew -digits 1}
tee -file $file -append -quiet {report_worst_slack -min -digits 1}
tee -file $file -append -quiet {report_tns -min -digits 1}
