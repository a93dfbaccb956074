source flow/load.tcl
source flow/reroute.tcl

# Metal revision 1 on the base layout: the per-lane saturation flags and the
# SATURATION register are built from spare cells, and bit 4 of ID moves from
# its low tie to the high tie beside it. No cell is added, moved or resized,
# and only the nets whose pins change are routed again.
set start [clock seconds]
load_corners start.odb
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build start.spef]
}
read_port_budgets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_error {message} {
  error "eco_saturation: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name in the base layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# A signal and its copies through buffers and inverters, as net and polarity
# (0 for the signal itself, 1 for its inverse).
proc signal_copies {net} {
  set found [dict create $net 0]
  set queue [list $net]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] || [string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $found [$output getNet]]} {
          set flip [expr {[string match INV* $master] ? 1 : 0}]
          dict set found [$output getNet] [expr {[dict get $found $net] ^ $flip}]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# The copy of a signal at the given polarity whose nearest pin is nearest to
# a point. A net that reaches a port is left out, since a new load on it
# would change the block's pin capacitance.
proc nearest_copy {copies polarity point} {
  set best {}
  set best_distance 1e18
  dict for {net sense} $copies {
    if {$sense != $polarity || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set d [distance [centre [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $net
      }
    }
  }
  if {$best eq {}} {
    eco_error "no copy of polarity $polarity among [dict size $copies] nets"
  }
  return $best
}

# signals of the base design
set lanes {0 1}
foreach lane $lanes {
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set gate_17 [find_inst $prefix.u_lane_gate_17.u_icg]
  dict set sites lane$lane [centre $gate_17]
  # stage 17 takes a sample when valid_16 && !stall, the gate's enable
  set signal(sample_taken_$lane) [pin_net $gate_17 ENA]
  foreach bit {15 17} {
    set flop [find_inst "$prefix.quotient_16\\\[$bit\\\]\$_DFF_P_"]
    set signal(quotient_n_${lane}_$bit) [pin_net $flop QN]
  }
}

set sync_gate [find_inst u_config_sync.u_snapshot_gate.u_icg]
set signal(capture) [pin_net $sync_gate ENA]
set signal(clear_n) [pin_net [find_inst {snapshot_clear$_SDFFE_PP0P_}] QN]
# the new flops are clocked as the flops that they mirror
set fill_error_core [find_inst "u_config_sync.fill_errors\\\[0\\\]\$_SDFF_PN0_"]
set snapshot_error_core [find_inst "snapshot_errors\\\[0\\\]\$_DFF_P_"]
set fill_error_register [find_inst "u_config_regs.fill_errors\\\[0\\\]\$_SDFF_PN0_"]
set signal(flag_clock) [pin_net $fill_error_core CLK]
set signal(core_snapshot_clock) [pin_net $snapshot_error_core CLK]
set signal(register_snapshot_clock) [pin_net $fill_error_register CLK]
dict set sites core [centre $fill_error_core]
dict set sites core_snapshot [centre $snapshot_error_core]
dict set sites register [centre $fill_error_register]
puts "eco_saturation: leaves before the change"
foreach name {flag_clock core_snapshot_clock register_snapshot_clock} {
  report_net -digits 2 [$signal($name) getName]
}

# Each reset synchronizer ends in a flop with an inverted output, which is
# the reset itself (active high) once scan_mode is low. Synthesis takes it
# through the scan_mode bypass (an OA21 or OR2 in which that input passes the
# flop's output unchanged at scan_mode 0) and then through buffers and
# inverters, so the reset of a side is the copy of the right polarity nearest
# to where it is used.
proc reset_copies {synchronizer} {
  set output [pin_net [find_inst $synchronizer] QN]
  set bypass {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend bypass $iterm
    }
  }
  if {[llength $bypass] != 1} {
    eco_error "$synchronizer drives [llength $bypass] cells, not the scan_mode bypass alone"
  }
  set bypass [lindex $bypass 0]
  set master [[[$bypass getInst] getMaster] getName]
  set pin [[$bypass getMTerm] getName]
  if {!([string match OA21x* $master] && $pin eq "A2") && !([string match OR2x* $master] && $pin in {A B})} {
    eco_error "$synchronizer drives $master/$pin, which is not a known form of the scan_mode bypass"
  }
  return [signal_copies [pin_net [$bypass getInst] Y]]
}
set core_reset [reset_copies {u_core_reset.second_stage$_DFF_PN0_}]
set register_reset [reset_copies {u_config_regs.u_reset_sync.second_stage$_DFF_PN0_}]
set named [$block findNet u_config_regs.rst]
if {$named ne "NULL" && (![dict exists $register_reset $named] || [dict get $register_reset $named] != 0)} {
  eco_error "u_config_regs.rst is not among the register reset's copies of its polarity"
}

foreach bit {0 1} {
  set flop [find_inst "reg_rdata\\\[$bit\\\]\$_SDFF_PN0_"]
  set read_flop($bit) $flop
  set signal(read_data_$bit) [pin_net $flop D]
}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set port [$block findBTerm "reg_addr\[[expr {$bit + 2}]\]"]
  if {$port eq "NULL"} {
    eco_error "no port reg_addr\[[expr {$bit + 2}]\]"
  }
  set word_copies($bit) [signal_copies [$port getNet]]
}

# spare cells
# A spare is free while every input is on its group's tie net and its output
# drives nothing.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind] || $kind eq "tie"} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_tie_lo")} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    lappend free $inst
  }
}
puts "eco_saturation: [llength $free] free spare cells"

set changed {}
set used {}

# the free spare of one of the kinds nearest to a site
proc take {kinds site} {
  set point [dict get $::sites $site]
  set best {}
  set best_distance 1e18
  foreach inst $::free {
    regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    if {$kind ni $kinds} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  if {$best eq {}} {
    eco_error "no free spare of kind $kinds left for $site"
  }
  set ::free [lsearch -all -inline -exact -not $::free $best]
  lappend ::used [list $best $site [expr {$best_distance / $::dbu}]]
  $best setDoNotTouch 0
  return $best
}

proc attach {inst pin net} {
  set inst_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    lappend ::changed [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  # a net marked as not to be touched refuses new connections too
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
  $inst setDoNotTouch $inst_touch
  lappend ::changed [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    eco_error "a net $name exists already"
  }
  return $net
}

# a gate of a spare kind, its inputs by pin, its output on a new net
proc gate {kinds site name inputs} {
  set inst [take $kinds $site]
  regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
  # a NOR2 or NAND2 may come from an AOI21 or OAI21 with both A inputs on one net
  if {$kind in {aoi21 oai21} && [llength $inputs] == 4} {
    lassign $inputs - first - second
    set inputs [list A1 $first A2 $first B $second]
  }
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set output [new_net $name]
  attach $inst Y $output
  return $output
}

proc nor2 {site name a b} {
  return [gate {nor2 aoi21} $site $name [list A $a B $b]]
}

proc nand2 {site name a b} {
  return [gate {nand2 oai21} $site $name [list A $a B $b]]
}

proc inverter {site name a} {
  return [gate inv $site $name [list A $a]]
}

proc flop {site clock data output} {
  set inst [take dffhqn $site]
  attach $inst CLK $clock
  attach $inst D $data
  attach $inst QN $output
  return $inst
}

# flags in the core
# Each flag mirrors a core fill error flag, on the same ungated leaf, and its
# copy mirrors the core snapshot of the fill errors, behind the same gate.
set capture_n [inverter core eco_saturation.capture_n $signal(capture)]
set clear_taken [nor2 core eco_saturation.clear_taken $capture_n $signal(clear_n)]
set core_reset_net [nearest_copy $core_reset 0 [dict get $sites core]]
foreach lane $lanes {
  # The clamp test is bit 17 against bit 15 of the rounded quotient, which
  # is exact over the quotient's reachable range (specification, Saturation
  # flags). The inverted outputs of both flops give the same difference.
  set clamp [gate xor2 lane$lane eco_saturation.clamp_$lane [list A $signal(quotient_n_${lane}_17) B $signal(quotient_n_${lane}_15)]]
  set saturated_n [nand2 lane$lane eco_saturation.saturated_n_$lane $signal(sample_taken_$lane) $clamp]
  if {[distance [dict get $sites lane$lane] [dict get $sites core]] > $::env(ECO_BUFFER_UM) * $dbu} {
    set saturated_n [gate buf lane$lane eco_saturation.saturated_far_n_$lane [list A $saturated_n]]
  }

  set flag_n [new_net u_config_sync.saturation_n_$lane]
  set snapshot_n [new_net u_config_sync.snapshot_saturation_n_$lane]
  set kept [gate oai21 core eco_saturation.kept_$lane [list A1 $flag_n A2 $clear_taken B $saturated_n]]
  set kept_n [inverter core eco_saturation.kept_n_$lane $kept]
  set flag_d [nor2 core eco_saturation.flag_d_$lane $core_reset_net $kept_n]
  # The copy stands by the core's snapshot of the fill errors, 44 um from the
  # flags in run 28, so that the snapshot gate's leaf does not reach up to the
  # flags (its clock slew was 62.3 ps at TT, run 29). Its data gate stays by
  # the flags, so that the long net from the lane ends there (with the gate
  # by the copy, its slew was 0.63 ns at SS, run 30).
  set flag_next [nand2 core eco_saturation.flag_next_$lane $flag_n $saturated_n]
  set new_flop(flag_$lane) [flop core $signal(flag_clock) $flag_d $flag_n]
  set new_flop(snapshot_$lane) [flop core_snapshot $signal(core_snapshot_clock) $flag_next $snapshot_n]
  set snapshot_nets($lane) $snapshot_n
}

# register side
set register_reset_net [nearest_copy $register_reset 0 [dict get $sites register]]
foreach lane $lanes {
  set register_n($lane) [new_net u_config_regs.saturation_n_$lane]
  set data [nor2 register eco_saturation.register_d_$lane $register_reset_net $snapshot_nets($lane)]
  set new_flop(register_$lane) [flop register $signal(register_snapshot_clock) $data $register_n($lane)]
}

# Read select of word 10 (0x028), with the register reset. The address bits
# come from the register port's input buffers at the south edge, so the
# select is built in the groups nearest to them and only its two outputs run
# to the read register. Tapped farther away, a bit's whole net was routed
# again past the port pins and left a new end-of-line marker on M5 (run 29).
set sum_x 0
set sum_y 0
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set word($bit) [nearest_copy $word_copies($bit) 0 [dict get $sites register]]
  foreach iterm [$word($bit) getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
}
dict set sites select [list [expr {$sum_x / 10}] [expr {$sum_y / 10}]]
set select_reset [nearest_copy $register_reset 0 [dict get $sites select]]
set upper_98 [nor2 select eco_saturation.word_98_zero $word(9) $word(8)]
set upper_76 [nor2 select eco_saturation.word_76_zero $word(7) $word(6)]
set upper_54 [nor2 select eco_saturation.word_54_zero $word(5) $word(4)]
set lower_20 [nor2 select eco_saturation.word_20_zero $word(2) $word(0)]
set word_3_n [inverter select eco_saturation.word_3_n $word(3)]
set word_3_live [nor2 select eco_saturation.word_3_live $select_reset $word_3_n]
set upper_n [nand2 select eco_saturation.upper_n $upper_98 $upper_76]
set middle_n [nand2 select eco_saturation.middle_n $upper_54 $lower_20]
set ones_n [nand2 select eco_saturation.ones_n $word_3_live $word(1)]
set zeros [nor2 select eco_saturation.zeros $upper_n $middle_n]
foreach lane $lanes {
  set selected [nor2 register eco_saturation.selected_$lane $ones_n $register_n($lane)]
  set merged_n [gate aoi21 register eco_saturation.read_n_$lane [list A1 $zeros A2 $selected B $signal(read_data_$lane)]]
  set merged [inverter register eco_saturation.read_$lane $merged_n]
  attach $read_flop($lane) D $merged
}

# metal revision 1
# Bit 0 of the revision (ID bit 4) moves from the low tie to the high tie of
# its pair. Both ties stay in place.
set low [find_inst "u_config_regs.u_metal_revision.bits\\\[0\\\].low"]
set high [find_inst "u_config_regs.u_metal_revision.bits\\\[0\\\].high"]
set revision [pin_net $low L]
$revision setDoNotTouch 0
$low setDoNotTouch 0
$high setDoNotTouch 0
[$low findITerm L] disconnect
[$high findITerm H] connect $revision
lappend changed [$revision getName]

$low setDoNotTouch 1
$high setDoNotTouch 1
$revision setDoNotTouch 1

# faulty copies, for the frozen and mask checks to fail on
switch $::env(ECO_FAULT) {
  none {}
  moved {
    set cell [lindex $used 0 0]
    lassign [$cell getLocation] x y
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    puts "eco_saturation: fault, [$cell getName] moved by one site"
  }
  new_cell {
    # a new buffer ahead of the lane 0 clamp's load, in place of the filler nearest to the clamp's gate
    set clamp_net [$block findNet eco_saturation.clamp_0]
    set gate [[lindex [lmap iterm [$clamp_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_L]
    set filler {}
    set best 1e18
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller] && [[$inst getMaster] getWidth] >= [$master getWidth]} {
        set d [distance [centre $inst] [centre $gate]]
        if {$d < $best} {
          set best $d
          set filler $inst
        }
      }
    }
    set place [$filler getLocation]
    odb::dbInst_destroy $filler
    set added [odb::dbInst_create $block $master eco_saturation_new_buffer]
    $added setLocation {*}$place
    $added setPlacementStatus PLACED
    set tail [new_net eco_saturation_new_net]
    foreach iterm [$clamp_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tail
      }
    }
    [$added findITerm A] connect $clamp_net
    [$added findITerm Y] connect $tail
    lappend changed [$tail getName]
    puts "eco_saturation: fault, new cell [$added getName] in place of a filler"
  }
  default {
    eco_error "unknown fault $::env(ECO_FAULT)"
  }
}
foreach name [lsort -unique $changed] {
  if {[string match spare_*_tie_lo $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}
connect_supplies

# timing of the new endpoints, before routing (no wire on the new nets)
proc endpoint_slacks {label} {
  set lines {}
  foreach name [lsort [array names ::new_flop]] {
    lappend lines [list $name [get_pins [$::new_flop($name) getName]/D]]
  }
  foreach lane $::lanes {
    if {![info exists ::new_flop(read_data_$lane)]} {
      lappend lines [list read_data_$lane [get_pins [$::read_flop($lane) getName]/D]]
    }
  }
  foreach line $lines {
    lassign $line name pin
    puts [format "eco_saturation: %-8s %-12s setup %8.1f ps, hold %8.1f ps" $label $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
endpoint_slacks placed

# Hold at the new endpoints is judged before routing, when the new nets have
# no wire yet and the least delay, and a short path gets spare buffers ahead
# of its flop until it holds with the margin.
foreach lane $lanes {
  set new_flop(read_data_$lane) $read_flop($lane)
}
foreach name [lsort [array names new_flop]] {
  set pin [get_pins [$new_flop($name) getName]/D]
  set added 0
  while {[get_property $pin slack_min] < $::env(ECO_FLAG_HOLD_PS)} {
    if {$added == $::env(ECO_HOLD_BUFFERS)} {
      eco_error "$name still misses hold by [get_property $pin slack_min] ps after $added spare buffers"
    }
    dict set sites hold_$name [centre $new_flop($name)]
    set data [pin_net $new_flop($name) D]
    set delayed [gate buf hold_$name [$data getName]_hold [list A $data]]
    attach $new_flop($name) D $delayed
    incr added
    puts [format "eco_saturation: %s hold %.1f ps after %d spare buffers" $name [get_property $pin slack_min] $added]
  }
}

# The used spares keep the marks of the spares: gates not to be touched,
# flops free.
foreach entry $used {
  lassign $entry inst site reach
  $inst setDoNotTouch [expr {![string match *_dffhqn_* [$inst getName]]}]
  puts [format "eco_saturation: %-20s %-10s for %-16s %5.1f um from the site" [$inst getName] [[$inst getMaster] getName] $site $reach]
}

# A faulty copy serves only the frozen and mask checks, which read its
# cells, so it is written without routing.
if {$::env(ECO_FAULT) ne "none"} {
  write_db [file join $build final.odb]
  write_def [file join $build final.def]
  puts "eco_saturation: faulty copy written unrouted, [expr {[clock seconds] - $start}] s"
  exit
}

# routing of the changed nets
set rerouted [reroute_nets [lsort -unique $changed] -dir [file join $build reroute]]
puts "eco_saturation: [llength $rerouted] nets rerouted: [join $rerouted {, }]"
if {![design_is_routed -verbose]} {
  eco_error "nets are left unrouted"
}
check_placement -verbose

rename_clashing_nets
write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog -remove_cells $::env(PHYSICAL_CELLS) [file join $build final.v]

# parasitics and the timing of the change
extract_layout final.spef
read_port_budgets
endpoint_slacks routed
puts "eco_saturation: leaves after the change"
foreach name {flag_clock core_snapshot_clock register_snapshot_clock} {
  report_net -digits 2 [$signal($name) getName]
}
foreach corner {slow fast} {
  foreach check {max min} {
    puts [format "eco_saturation: %s %s worst slack %.1f ps" $corner $check [sta::worst_slack -corner $corner -$check]]
  }
}
puts "eco_saturation: [llength $used] spare cells used, [llength $free] left, [expr {[clock seconds] - $start}] s"
