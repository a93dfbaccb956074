source flow/load.tcl

read_db [file join $build 5_1_global_place.odb]

set db [ord::get_db]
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

# The clock port that reaches a flop, through clock gates and buffers.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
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

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# flops by domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set domain [clock_domain $inst]
    dict lappend domains $domain $inst
    dict set domain_of $inst $domain
  }
}

# Each domain is ordered along a serpentine of columns, two columns to a
# chain, so that a chain runs up one column and back down the next and
# starts and ends near the scan pins on the south edge. The domains follow
# one another, so only the chains where they meet need a lockup latch.
set core [$block getCoreArea]
set column_width [expr {[$core dx] / (2.0 * $chains)}]
set order {}
dict for {domain flops} $domains {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set column [expr {int(($x - [$core xMin]) / $column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  puts "$domain: [llength $flops] scan flops"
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
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set tie_cells {}
set report [open [file join $build scan_chains.txt] w]
puts $report "chain length lockups first last"
set lockups 0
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
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      # The latch is open while the launching clock is low, so the next
      # domain's flop captures the old bit whichever clock comes first.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain\_$chain_lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_$chain\_$chain_lockups\_q]
      [$latch findITerm Q] connect $net
      lassign [centre $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] scan_net_[$flop getId]]
    set previous $flop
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

puts "scan chains: $chains, $total flops, [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] a chain, $lockups lockup latches"

save_design 5_2_scan_stitch.odb
