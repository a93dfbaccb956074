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
# Leaves are bounded in reach, since the ungated flops are few and scattered
# and a leaf sized by load alone spans most of the logic band. Clock gates
# are bounded the same way on the tree above them.
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -dont_use_dummy_load \
  -sink_clustering_size $::env(CLOCK_LEAF_SINKS) -sink_clustering_max_diameter $::env(CLOCK_LEAF_DIAMETER_UM) \
  -macro_clustering_size 4 -macro_clustering_max_diameter $::env(CLOCK_GATE_DIAMETER_UM)

proc is_tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf|clock_split)_} [$inst getName]]
}

# sinks of a leaf net and their extent in um
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      if {[is_tree_buffer [$iterm getInst]]} {
        return {}
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}

# wide leaves
# The tree builder stops dividing a region once it holds 15 sinks, whatever
# its size. The ungated flops (stall copies, stage valid bits) are few and
# each lies next to the logic it drives, so on the ungated tree such a region
# spans up to 100 um, and its far flops see slow clock edges. A leaf whose
# sinks spread over more than CLOCK_LEAF_SPAN_UM (width plus height) is split
# in two across its longer side, each half on a buffer of its own at its
# centre, until every part is within the bound. The split sinks gain one
# buffer of delay, which the repair after the tree allows for.
set buffer_master [$db findMaster $::env(CTS_BUFFER)]
set splits 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend pending [[$inst findITerm Y] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2} {
    continue
  }
  lassign [sink_span $sinks] width height
  if {$width + $height <= $::env(CLOCK_LEAF_SPAN_UM)} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  foreach part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    set x 0
    set y 0
    foreach entry $part {
      lassign [[lindex $entry 1] getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set name clock_split_$splits
    incr splits
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$x / [llength $part] - [$buffer_master getWidth] / 2}] [expr {$y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block ${name}_net]
    $part_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $part_net
    foreach entry $part {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $part_net
    }
    lappend pending $part_net
  }
}
puts "clock tree: $splits buffers split wide leaves"

# leaf buffers
# A small leaf needs no more than a BUFx4, which takes a third of a BUFx12's
# internal power. Only leaves of at most 16 sinks within CLOCK_SMALL_LEAF_UM
# (width plus height) are swapped, since a BUFx4 on a longer leaf gives clock
# slews above the limit at TT.
set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
set leaves 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|clock_split)_} [$inst getName]]} {
    continue
  }
  set sinks [leaf_sinks [[$inst findITerm Y] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [sink_span $sinks] width height
  if {[llength $sinks] <= 16 && $width + $height <= $::env(CLOCK_SMALL_LEAF_UM)} {
    $inst swapMaster $leaf_master
    incr leaves
  } else {
    incr kept
  }
}
puts "clock tree: $leaves leaf buffers are $::env(CLOCK_LEAF_BUFFER), $kept larger leaves keep $::env(CTS_BUFFER)"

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

# macro branch
# The SRAM clock pins sit in pairs at the top of the four channels between
# facing macros. The branch to them is a chain of tree buffers: a root at the
# middle of the macro row's lower edge, one buffer for each bank, and in each
# channel one halfway up and one next to the pins. No stage drives much more
# than 70 um of wire, so the branch is mostly cell delay and follows the
# register tree across corners. It is fed from the
# register tree net whose arrival leaves the macros about MACRO_CLOCK_LEAD_PS
# ahead of the mean register arrival.
sta::worst_slack_cmd max
set register_mean [mean_register_arrival core_clk]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD_PS)}]
set buffer_master [$db findMaster $::env(CTS_BUFFER)]

proc add_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $net
  return $net
}

set row_left {}
set row_right {}
set row_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend row_left [[$inst getBBox] xMin]
    lappend row_right [[$inst getBBox] xMax]
    lappend row_bottom [[$inst getBBox] yMin]
  }
}
set foot_y [expr {[tcl::mathfunc::min {*}$row_bottom] - round(($::env(MACRO_HALO_UM) + 2.16) * $dbu)}]
set root_net [add_clock_buffer macro_clock_root \
  [expr {([tcl::mathfunc::min {*}$row_left] + [tcl::mathfunc::max {*}$row_right]) / 2.0}] $foot_y ""]
set root [$block findInst macro_clock_root]

# the two halves of a bank and parity face each other across a channel
set channels {}
foreach iterm $macro_pins {
  set name [[$iterm getInst] getName]
  dict lappend channels [regsub {half[01]} $name {}] $iterm
}
set banks {}
dict for {key iterms} $channels {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lappend xs [lindex [$iterm getAvgXY] 1]
    lappend ys [lindex [$iterm getAvgXY] 2]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set top_y [expr {[tcl::mathfunc::min {*}$ys] - 2.16 * $dbu}]
  dict lappend banks [lindex [split [[[lindex $iterms 0] getInst] getName] .] 0] [list $x $top_y $iterms]
}

set index 0
dict for {bank members} $banks {
  set xs {}
  foreach member $members {
    lappend xs [lindex $member 0]
  }
  set bank_net [add_clock_buffer macro_clock_bank_$index \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] $foot_y $root_net]
  foreach member [lsort -real -index 0 $members] {
    lassign $member x top_y iterms
    set net [add_clock_buffer macro_clock_rise_$index $x [expr {($foot_y + $top_y) / 2.0}] $bank_net]
    set net [add_clock_buffer macro_clock_channel_$index $x $top_y $net]
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr index
  }
}

# Candidate taps are the outputs of the tree's buffers, tried from the one
# whose own arrival is nearest the target less the branch delay.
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
set port_net [[$block findBTerm core_clk] getNet]
lappend candidates [list [arrival clkbuf_0_core_clk/A] $port_net]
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

# The delay of the branch is measured from the root of the tree first, and
# the nearest taps are then tried.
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
tee -file $file -append -quiet report_hold_buffers
