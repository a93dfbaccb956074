source flow/load.tcl
source flow/reroute.tcl

set start [clock seconds]
load_corners start.odb
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build start.spef]
}
read_port_budgets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_error {message} {
  error "eco_rehearsal: $message"
}

# the register's output net
# Synthesis names a flop after its register with the cell type appended, and
# the flop's output net by a number, so the net is found from the flop.
set register $::env(ECO_REGISTER)
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [regsub {\$_[A-Z0-9_]+$} [$inst getName] {}]]
  if {$name eq $register && [$inst findITerm CLK] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  eco_error "[llength $flops] flops of register $register in the base layout, not one"
}
set flop [lindex $flops 0]
set outputs [lmap iterm [$flop getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
if {[llength $outputs] != 1} {
  eco_error "[$flop getName] drives [llength $outputs] nets, not one"
}
set net [[lindex $outputs 0] getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {$loads eq {} || [$net getBTerms] ne {}} {
  eco_error "[$net getName] of $register needs cell loads and no port"
}

proc pin_slack {iterm check} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_$check]
}
proc load_slacks {check} {
  return [tcl::mathfunc::min {*}[lmap iterm $::loads {pin_slack $iterm $check}]]
}
set setup_before [load_slacks max]
set hold_before [load_slacks min]
puts [format "eco_rehearsal: register %s (%s), net %s, %d loads, setup slack %.1f ps, hold slack %.1f ps" \
  $register [$flop getName] [$net getName] [llength $loads] $setup_before $hold_before]
if {$setup_before < $::env(ECO_SLACK_PS)} {
  eco_error "[$net getName] has less than $::env(ECO_SLACK_PS) ps of setup slack"
}

# nearest free spare buffer to the loads
set sum_x 0
set sum_y 0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $loads]}]
set centre_y [expr {$sum_y / [llength $loads]}]
set spare {}
set best 1e18
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_buf_[0-9]+$} [$inst getName] -> group]} {
    continue
  }
  set input [$inst findITerm A]
  if {[[$input getNet] getName] ne "${group}_tie_lo" || [[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set spare $inst
    set tie [$input getNet]
  }
}
if {$spare eq {}} {
  eco_error "no free spare buffer"
}
puts [format "eco_rehearsal: spare %s (%s), %.1f um from the loads" [$spare getName] [[$spare getMaster] getName] [expr {$best / $dbu}]]

# the change
# Spares and their tie nets are marked as not to be touched, which also
# refuses a change of their connections, so the marks are lifted for it.
set output [odb::dbNet_create $block eco_rehearsal_buffered]
if {$output eq "NULL"} {
  eco_error "a net eco_rehearsal_buffered exists already"
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $output
}
if {$::env(ECO_FAULT) ne "new_cell"} {
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $net
  [$spare findITerm Y] connect $output
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
}

# faulty copies, for the frozen and mask checks to fail on
switch $::env(ECO_FAULT) {
  none {}
  moved {
    lassign [$spare getLocation] x y
    $spare setDoNotTouch 0
    $spare setPlacementStatus PLACED
    $spare setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $spare setDoNotTouch 1
    puts "eco_rehearsal: fault, [$spare getName] moved by one site"
  }
  new_cell {
    # a new buffer instead of the spare, in place of the filler nearest the loads
    set filler {}
    set best 1e18
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller] && [[$inst getMaster] getWidth] >= [[$spare getMaster] getWidth]} {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best} {
          set best $distance
          set filler $inst
        }
      }
    }
    if {$filler eq {}} {
      eco_error "no filler as wide as [[$spare getMaster] getName]"
    }
    set place [$filler getLocation]
    odb::dbInst_destroy $filler
    set added [odb::dbInst_create $block [$spare getMaster] eco_rehearsal_new_buffer]
    $added setLocation {*}$place
    $added setPlacementStatus PLACED
    [$added findITerm A] connect $net
    [$added findITerm Y] connect $output
    puts "eco_rehearsal: fault, new cell [$added getName] in place of a filler, [$spare getName] left on its tie"
  }
  default {
    eco_error "unknown fault $::env(ECO_FAULT)"
  }
}
connect_supplies

# A faulty copy serves only the frozen and mask checks, which read its
# cells, so it is written without routing.
if {$::env(ECO_FAULT) ne "none"} {
  write_db [file join $build final.odb]
  write_def [file join $build final.def]
  puts "eco_rehearsal: faulty copy written unrouted, [expr {[clock seconds] - $start}] s"
  exit
}

# routing of the touched nets
set rerouted [reroute_nets [list [$net getName] [$output getName] [$tie getName]] -dir [file join $build reroute]]
puts "eco_rehearsal: [llength $rerouted] nets rerouted: [join $rerouted {, }]"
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
puts [format "eco_rehearsal: loads of %s, setup slack %.1f to %.1f ps, hold slack %.1f to %.1f ps" \
  [$net getName] $setup_before [load_slacks max] $hold_before [load_slacks min]]
foreach corner {slow fast} {
  foreach check {max min} {
    puts [format "eco_rehearsal: %s %s worst slack %.1f ps" $corner $check [sta::worst_slack -corner $corner -$check]]
  }
}
puts "eco_rehearsal: [expr {[clock seconds] - $start}] s"
