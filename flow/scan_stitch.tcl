source flow/load.tcl

read_db [file join $build 5_1_global_place.odb]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port at the root of a flop's tree and the nearest clock gate
# above the flop. An ungated flop takes the port as its gate.
proc clock_source {flop} {
  set gate ""
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        return [list $port [expr {$gate eq "" ? $port : $gate}]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port reaches [$flop getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Columns run north to south, since a scan flop is five rows wide, and their
# number balances the column runs against the zigzag within them. The
# serpentine starts at the corner nearest the previous flop.
proc serpentine {flops from} {
  set xs [lsort -integer [lmap flop $flops {lindex [centre $flop] 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex [centre $flop] 1}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
  set columns [expr {max(1, round(sqrt([llength $flops] * $width / (3.0 * $height))))}]
  set column_width [expr {$width / double($columns)}]

  set best ""
  foreach flip_columns {0 1} {
    foreach flip_first {0 1} {
      set keyed {}
      foreach flop $flops {
        lassign [centre $flop] x y
        set column [expr {min($columns - 1, int(($x - [lindex $xs 0]) / $column_width))}]
        if {$flip_columns} {
          set column [expr {$columns - 1 - $column}]
        }
        lappend keyed [list $column [expr {($column + $flip_first) % 2 ? -$y : $y}] $flop]
      }
      set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
      set gap [distance $from [centre [lindex $ordered 0]]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set order $ordered
      }
    }
  }
  return $order
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock gate
set members {}
set port_of {}
set gate_of {}
set gates_of {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [clock_source $inst] port gate
    dict set port_of $inst $port
    dict set gate_of $inst $gate
    if {![dict exists $members $gate]} {
      dict lappend gates_of $port $gate
    }
    dict lappend members $gate $inst
  }
}

# gate order
# Neighbours on a chain share a clock gate, and mostly a leaf, to keep the
# skew between them small. Each clock's gates are taken nearest first, and
# core_clk comes last so that few chains end on the other clock.
set shift_clock core_clk
set ports [dict keys $gates_of]
set ports [concat [lsearch -all -inline -exact -not $ports $shift_clock] [lsearch -all -inline -exact $ports $shift_clock]]
set here [centre [$block findBTerm scan_in\[0\]]]
set order {}
foreach port $ports {
  set gates [dict get $gates_of $port]
  while {[llength $gates]} {
    set nearest ""
    foreach gate $gates {
      foreach flop [dict get $members $gate] {
        set gap [distance $here [centre $flop]]
        if {$nearest eq "" || $gap < $closest} {
          set nearest $gate
          set closest $gap
        }
      }
    }
    set gates [lsearch -all -inline -exact -not $gates $nearest]
    set flops [serpentine [dict get $members $nearest] $here]
    lappend order {*}$flops
    set here [centre [lindex $flops end]]
  }
  puts "$port: [llength [dict get $gates_of $port]] gates, [llength [lsearch -all -exact [dict values $port_of] $port]] scan flops"
}

# balanced chains
# A chain never starts or ends on a synchronizer's first stage, whose input
# is asynchronous, so such a flop at either end trades places with its
# neighbour.
set total [llength $order]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set flops [lrange $order $first $last]
  foreach {end inner} {0 1 end end-1} {
    if {[string match $::env(SYNC_FIRST_STAGE) [[lindex $flops $end] getName]]} {
      set held [lindex $flops $end]
      lset flops $end [lindex $flops $inner]
      lset flops $inner $held
    }
  }
  foreach end {0 end} {
    if {[string match $::env(SYNC_FIRST_STAGE) [[lindex $flops $end] getName]]} {
      error "scan chain $chain cannot avoid a synchronizer first stage at its end"
    }
  }
  lappend chain_flops $flops
}

# stitching
# A lockup latch is open while its launching clock is low, so the flop after
# it captures the old bit whichever clock comes first.
proc add_lockup {name net launching} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOCKUP_CELL)] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launching findITerm CLK] getNet]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  lassign [centre $launching] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

set tie_cells {}
set report [open [file join $build scan_chains.txt] w]
puts $report "chain length lockups first last"
set lockups 0
set gate_changes 0
set chain 0
foreach flops $chain_flops {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  set previous ""
  set chain_lockups 0
  foreach flop $flops {
    if {$previous ne "" && [dict get $port_of $previous] ne [dict get $port_of $flop]} {
      set net [add_lockup scan_lockup_$chain\_$chain_lockups $net $previous]
      incr chain_lockups
    }
    if {$previous ne "" && [dict get $gate_of $previous] ne [dict get $gate_of $flop]} {
      incr gate_changes
    }
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] scan_net_[$flop getId]]
    set previous $flop
  }

  # The output budget counts from core_clk, which arrives later than
  # cfg_clk, so a chain ending on cfg_clk gets a lockup latch before scan_out.
  if {[dict get $port_of $previous] ne $shift_clock} {
    set net [add_lockup scan_lockup_$chain\_$chain_lockups $net $previous]
    incr chain_lockups
  }

  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    set tie [driver_of $tie_net]
    if {$tie ne ""} {
      dict set tie_cells [[$tie getInst] getName] [$tie getInst]
    }
  }
  $scan_out connect $net

  puts $report "$chain [llength $flops] $chain_lockups [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  incr lockups $chain_lockups
  incr chain
}
close $report

# The tie cell that held the scan outputs low goes once it drives nothing.
dict for {name tie} $tie_cells {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan chains: $chains, $total flops, [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] a chain, $gate_changes changes of clock gate, $lockups lockup latches"

save_design 5_2_scan_stitch.odb
