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
  return [regexp {^(clkbuf|delaybuf|clock_split|port_leaf)_} [$inst getName]]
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
# in two across its longer side. The leaf buffer keeps one half and moves to
# its centre, and a twin buffer on the same input net takes the other, so
# that every sink stays at the depth that the tree was balanced for.
set buffer_master [$db findMaster $::env(CTS_BUFFER)]
set splits 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set leaf [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [[$leaf findITerm Y] getNet]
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
  set twin [odb::dbInst_create $block [$leaf getMaster] clock_split_$splits]
  set twin_net [odb::dbNet_create $block clock_split_${splits}_net]
  incr splits
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach {buffer part} [list $leaf [lrange $ordered 0 [expr {$half - 1}]] $twin [lrange $ordered $half end]] {
    set x 0
    set y 0
    foreach entry $part {
      lassign [[lindex $entry 1] getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $part] - [[$buffer getMaster] getWidth] / 2}] [expr {$y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    if {$buffer eq $twin} {
      foreach entry $part {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $twin_net
      }
    }
    lappend pending $buffer
  }
}
puts "clock tree: $splits twin buffers split wide leaves"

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
estimate_parasitics -placement

proc arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "$pin_name has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

# registers on paths from the data inputs or to the outputs
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set front {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [regexp $::env(PORT_DATA_INPUTS) [$port getName]]} {
      lappend front [$port getNet]
    }
  }
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found $inst 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend front [$output getNet]
        }
      }
    }
  }
  set front {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend front [$port getNet]
    }
  }
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found $inst 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend front [$input getNet]
        }
      }
    }
  }
  set registers {}
  foreach inst [dict keys $found] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {"core_clk" in [get_name [get_property [get_pins [$inst getName]/CLK] clocks]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# the clock gate or port at the head of a clock net's domain
proc clock_domain {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {![is_tree_buffer $driver]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return [lindex [$net getBTerms] 0]
}

proc clock_arrivals {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    dict set arrivals $pin [arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc location {term} {
  if {[string match *dbITerm $term]} {
    return [lrange [$term getAvgXY] 1 2]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# clock nets by domain
proc clock_domains {} {
  set block [ord::get_db_block]
  set domains {}
  foreach port {core_clk cfg_clk} {
    set net [[$block findBTerm $port] getNet]
    dict lappend domains [clock_domain $net] $net
  }
  foreach inst [$block getInsts] {
    if {[is_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm [expr {[is_tree_buffer $inst] ? "Y" : "GCLK"}]] getNet]
      dict lappend domains [clock_domain $net] $net
    }
  }
  return $domains
}

# Nets of a clock pin's own domain within PORT_TAP_REACH_UM, straight or
# through a new leaf buffer at the pin, ranked by how near their estimated
# arrival at the pin comes to the one wanted.
proc candidate_taps {pin wanted} {
  set home [$pin getNet]
  set ranked {}
  foreach net [dict get $::domains [clock_domain $home]] {
    if {$net eq $home} {
      continue
    }
    set driver [clock_driver $net]
    set reach [distance_um $driver $pin]
    if {$reach > $::env(PORT_TAP_REACH_UM)} {
      continue
    }
    set driver_arrival 0.0
    if {[string match *dbITerm $driver]} {
      set driver_arrival [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    foreach stage {0 1} {
      set guess [expr {$driver_arrival + 0.2 * $reach + $stage * $::env(CLOCK_LEAF_DELAY_PS)}]
      lappend ranked [list [expr {abs($guess - $wanted)}] $net $stage]
    }
  }
  return [lrange [lsort -real -index 0 $ranked] 0 3]
}

proc tap {pin net stage name} {
  $pin disconnect
  if {!$stage} {
    $pin connect $net
    return {}
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)] $name]
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  return [list $buffer $leaf_net]
}

# Each pin in moves ({error home candidates}) is tried on its candidates,
# one candidate of every pin at a time in a single timing update, and is
# left on the tap with the least error that the measure proc gives. Leaves
# that lose every sink go.
proc balance_taps {moves measure prefix} {
  foreach round {0 1 2 3} {
    set trials {}
    dict for {pin entry} $moves {
      set candidate [lindex $entry 2 $round]
      if {$candidate ne ""} {
        lassign $candidate guess net stage
        dict set trials $pin [concat [list $net $stage] [tap $pin $net $stage ${prefix}_trial_[dict size $trials]]]
      }
    }
    if {[dict size $trials] == 0} {
      break
    }
    set errors [$measure [dict keys $trials]]
    dict for {pin trial} $trials {
      lassign $trial net stage buffer leaf_net
      set entry [dict get $moves $pin]
      set error [dict get $errors $pin]
      puts [format "  %s/%s on %s%s: %.1f ps off" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$net getName] [expr {$stage ? " through a leaf buffer" : ""}] $error]
      if {$error < [lindex $entry 0]} {
        dict set moves $pin [lreplace $entry 0 0 $error [lindex $entry 1] [lindex $entry 2] [list $net $stage]]
      }
      $pin disconnect
      if {$stage} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf_net
      }
      $pin connect [lindex $entry 1]
    }
  }
  set block [ord::get_db_block]
  set moved 0
  dict for {pin entry} $moves {
    lassign $entry error home candidates best
    if {$best eq ""} {
      continue
    }
    lassign $best net stage
    tap $pin $net $stage ${prefix}_$moved
    incr moved
    puts [format "%s/%s moves from %s to %s%s, %.1f ps off" [[$pin getInst] getName] [[$pin getMTerm] getName] \
      [$home getName] [$net getName] [expr {$stage ? " through a leaf buffer" : ""}] $error]
  }
  dict for {pin entry} $moves {
    set home [lindex $entry 1]
    if {[$block findNet [$home getName]] ne "NULL" && [llength [$home getITerms]] == 1} {
      odb::dbInst_destroy [[clock_driver $home] getInst]
      odb::dbNet_destroy $home
    }
  }
  return $moved
}

# port registers
# Port budgets count from the mean clock arrival at the registers on port
# paths, so each of them must lie near that mean. The ungated tree is
# balanced against the gated one by a delay chain, and a flop far out on it
# can arrive well after the mean. Such a flop is moved to the tap of its own
# domain that brings it nearest the mean, and a tap that leaves its clock
# slew above PORT_TAP_SLEW_PS is refused.
set domains [clock_domains]
set port_regs [port_registers]
set port_pins [lmap inst $port_regs {$inst findITerm CLK}]
set arrivals [clock_arrivals $port_pins]
set port_mean [mean [dict values $arrivals]]
puts [format "port registers: %d, mean clock arrival %.1f ps, %.1f to %.1f ps" [llength $port_pins] $port_mean \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

proc port_errors {pins} {
  set arrivals [clock_arrivals $pins]
  set errors {}
  foreach pin $pins {
    set slew [expr {1e12 * [[lindex [[get_pins [[$pin getInst] getName]/CLK] vertices] 0] slew rise max]}]
    dict set errors $pin [expr {$slew > $::env(PORT_TAP_SLEW_PS) ? 1e9 : abs([dict get $arrivals $pin] - $::port_mean)}]
  }
  return $errors
}

set moves {}
foreach pin $port_pins {
  set offset [expr {[dict get $arrivals $pin] - $port_mean}]
  if {abs($offset) > $::env(PORT_SKEW_TARGET_PS)} {
    dict set moves $pin [list [expr {abs($offset)}] [$pin getNet] [candidate_taps $pin $port_mean] {}]
  }
}
balance_taps $moves port_errors port_leaf
set arrivals [clock_arrivals $port_pins]
puts [format "port registers: %.1f to %.1f ps against a mean of %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [mean [dict values $arrivals]]]
set register_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {"core_clk" in [get_name [get_property [get_pins [$inst getName]/CLK] clocks]]} {
    lappend register_pins $pin
  }
}

set arrivals [clock_arrivals $register_pins]
puts [format "registers: %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [mean [dict values $arrivals]]]

save_design 6_1_tree.odb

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
# constraints are read again, on the parasitics of the placed tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_port_budgets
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
