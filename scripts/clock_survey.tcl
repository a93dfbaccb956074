set corner $::env(CLOCK_SURVEY_CORNER)
set platform $::env(PLATFORM_DIR)
set macro_master fakeram_256x128

read_db $::env(CLOCK_SURVEY_DATABASE)
source $platform/liberty_suppressions.tcl
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_*_RVT_${corner}_nldm_2{11120,20122,20123}.lib*]
if {[llength $libraries] < 15} {
  puts "clock_survey: the $corner Liberty files are missing"
  exit 2
}
foreach lib [concat $libraries $platform/lib/NLDM/$macro_master.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set spef $::env(CLOCK_SURVEY_SPEF)
if {$spef eq "-"} {
  # placement parasitics, as the tree stage sees them
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  set vertex [lindex [[pin_of $iterm] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "[get_full_name [pin_of $iterm]] has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc slew {iterm} {
  return [expr {1e12 * [[lindex [[pin_of $iterm] vertices] 0] slew rise max]}]
}

proc summary {values} {
  if {![llength $values]} {
    return [list - - -]
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc spread {values {digits 1}} {
  lassign [summary $values] low mean high
  if {$low eq "-"} {
    return "-"
  }
  return [format "%.${digits}f/%.${digits}f/%.${digits}f" $low $mean $high]
}

# Routed length in um, as the sum of the wire segments less their width.
# report_wire_length stops printing after 1000 nets, so the wire is read here.
# Without a SPEF the layout may be unrouted, and a net without wire counts
# the half perimeter of its pins.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$::spef ne "-" && [llength [sinks $net]]} {
      error "[$net getName] has no routed wire"
    }
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  set total 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        incr total [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc kind {inst} {
  if {[regexp {^(clkbuf|delaybuf|clock_split|clock_(?:root|trunk|tap|stage|leaf)|port_leaf|macro_clock)_} [$inst getName] -> prefix]} {
    return $prefix
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  return ""
}

proc output_of {inst} {
  return [$inst findITerm [expr {[kind $inst] eq "gate" ? "GCLK" : "Y"}]]
}

proc input_of {inst} {
  return [$inst findITerm [expr {[kind $inst] eq "gate" ? "CLK" : "A"}]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# tree walk
# Every cell keeps the head of its domain (the nearest clock gate above it, or
# the port), its depth below that head and the delay buffers above it.
foreach clock {core_clk cfg_clk} {
  set cells {}
  set registers {}
  set port_net [[$block findBTerm $clock] getNet]
  set front [list [list $port_net $clock 0 0.0 {} 0 {}]]
  while {[llength $front]} {
    lassign [lindex $front 0] net head depth driver_arrival chain gates driver
    set front [lrange $front 1 end]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      set kind [kind $inst]
      if {$kind eq ""} {
        lappend registers [list $iterm $head $chain $driver $driver_arrival]
        continue
      }
      set output [output_of $inst]
      set time [arrival $output]
      set cell_delay [expr {$time - [arrival $iterm]}]
      set cell_chain $chain
      if {$kind eq "delaybuf"} {
        lappend cell_chain $cell_delay
      }
      set cell_head $head
      set cell_depth [expr {$depth + 1}]
      set cell_gates $gates
      if {$kind eq "gate"} {
        set cell_depth [incr cell_gates]
      }
      dict set cells [$inst getName] [dict create inst $inst kind $kind head $head depth $cell_depth \
        stage [expr {$time - $driver_arrival}] slew [slew $output] arrival $time input [arrival $iterm] \
        sinks [llength [sinks [$output getNet]]] length [wire_length [$output getNet]] parent $driver]
      if {$kind eq "gate"} {
        lappend front [list [$output getNet] [$inst getName] 0 $time $cell_chain $cell_gates [$inst getName]]
      } else {
        lappend front [list [$output getNet] $head $cell_depth $time $cell_chain $gates [$inst getName]]
      }
    }
  }

  # cells on the way to a clock gate
  set feeds_gate {}
  dict for {name cell} $cells {
    if {[dict get $cell kind] eq "gate"} {
      set parent [dict get $cell parent]
      while {$parent ne "" && ![dict exists $feeds_gate $parent]} {
        dict set feeds_gate $parent 1
        set parent [dict get $cells $parent parent]
      }
    }
  }

  # Gates of the planned tree are told apart by the net that they hang on.
  set places {clock_root "on trunk" clock_trunk "on trunk" clock_tap "on tap" gate "behind gate"}
  set rows {}
  dict for {name cell} $cells {
    set kind [dict get $cell kind]
    set label $kind
    if {$kind eq "gate"} {
      set section "2 clock gates"
      set parent [dict get $cell parent]
      if {$parent ne "" && [dict exists $places [dict get $cells $parent kind]]} {
        set label [dict get $places [dict get $cells $parent kind]]
      }
    } elseif {$kind in {clock_root clock_trunk clock_tap}} {
      set section "1 trunk"
    } elseif {[dict get $cell head] ne $clock} {
      set section "3 below a gate"
    } elseif {$kind eq "macro_clock"} {
      set section "5 macro branch"
    } elseif {[dict exists $feeds_gate $name]} {
      set section "1 gate tree"
    } else {
      set section "4 ungated tree"
    }
    dict lappend rows [list $section [dict get $cell depth] $label] $cell
  }

  # level table
  puts "$clock $corner levels: section, depth below its head, kind, cells, masters,\
    sinks min/mean/max, wire um[expr {$spef eq "-" ? " (half perimeter if unrouted)" : ""}],\
    stage delay ps (wire and cell), output slew ps"
  foreach key [lsort -index 1 -integer [dict keys $rows]] {
    dict set ordered $key 1
  }
  foreach key [lsort -index 0 [dict keys $ordered]] {
    set group [dict get $rows $key]
    set masters {}
    foreach cell $group {
      dict incr masters [regsub {_ASAP7_75t_} [[[dict get $cell inst] getMaster] getName] {_}]
    }
    set values {}
    foreach field {sinks length stage slew} {
      dict set values $field [lmap cell $group {dict get $cell $field}]
    }
    puts [format "  %-16s %2d %-12s %4d  %-28s %-18s %-20s %-20s %s" [string range [lindex $key 0] 2 end] \
      [lindex $key 1] [lindex $key 2] [llength $group] [join [lmap {master count} $masters {list $count $master}] ", "] \
      [spread [dict get $values sinks]] [spread [dict get $values length]] [spread [dict get $values stage]] \
      [spread [dict get $values slew]]]
  }
  unset ordered

  # leaves and registers
  set records {}
  foreach entry $registers {
    lassign $entry iterm head chain driver driver_arrival
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set time [arrival $iterm]
    if {$master eq $macro_master} {
      lappend macro_times $time
      continue
    }
    if {$head eq $clock} {
      # The ungated tree counts from the end of its delay chain, or from the
      # input of the cell below the trunk, which stands in a gate's place.
      set gate_in 0.0
      set below ""
      set parent $driver
      while {$parent ne ""} {
        set parent_kind [dict get $cells $parent kind]
        if {$parent_kind eq "delaybuf"} {
          set gate_in [dict get $cells $parent arrival]
          break
        }
        if {$parent_kind in {clock_root clock_trunk clock_tap}} {
          set gate_in [expr {$below eq "" ? [dict get $cells $parent arrival] : [dict get $cells $below input]}]
          break
        }
        set below $parent
        set parent [dict get $cells $parent parent]
      }
      set gate_out $gate_in
    } else {
      set gate_in [dict get $cells $head input]
      set gate_out [dict get $cells $head arrival]
    }

    # stage buffer of the register's own domain
    set stage_out $gate_out
    set parent $driver
    while {$parent ne "" && $parent ne $head} {
      if {[dict get $cells $parent kind] eq "clock_stage"} {
        set stage_out [dict get $cells $parent arrival]
        break
      }
      set parent [dict get $cells $parent parent]
    }

    set leaf_out [expr {$driver eq "" ? 0.0 : [dict get $cells $driver arrival]}]
    set delay_chain [expr {[llength $chain] ? [::tcl::mathop::+ {*}$chain] : 0.0}]
    lappend records [dict create name [$inst getName] master $master head $head time $time \
      trunk [expr {$gate_in - $delay_chain}] chain $delay_chain gate [expr {$gate_out - $gate_in}] \
      stage [expr {$stage_out - $gate_out}] buffers [expr {$leaf_out - $stage_out}] wire [expr {$time - $leaf_out}] \
      slew [slew $iterm] leaf $driver levels [llength $chain]]
  }

  set leaf_sinks {}
  foreach record $records {
    dict lappend leaf_sinks [dict get $record leaf] $record
  }
  set counts {}
  set lengths {}
  set wires {}
  set slews {}
  dict for {leaf group} $leaf_sinks {
    lappend counts [llength $group]
    if {$leaf ne ""} {
      lappend lengths [dict get $cells $leaf length]
    }
    foreach record $group {
      lappend wires [dict get $record wire]
      lappend slews [dict get $record slew]
    }
  }
  puts [format "  %-16s %2s %-12s %4d  %-28s %-18s %-20s %-20s %s" leaves - registers [llength $records] \
    "[llength [dict keys $leaf_sinks]] leaf nets" [spread $counts] [spread $lengths] [spread $wires] [spread $slews]]
  if {[info exists macro_times]} {
    puts [format "  %-16s %2s %-12s %4d  arrival %s" leaves - sram [llength $macro_times] [spread $macro_times]]
    unset macro_times
  }

  # delay buffers
  set chains {}
  foreach record $records {
    dict lappend chains [expr {[dict get $record head] eq $clock ? "ungated" : "gated"}] [dict get $record levels]
  }
  set delay_cells 0
  dict for {name cell} $cells {
    if {[dict get $cell kind] eq "delaybuf"} {
      incr delay_cells
    }
  }
  set gate_levels {}
  dict for {name cell} $cells {
    if {[dict get $cell kind] eq "gate" && [dict get $cell depth] == 1} {
      set levels 0
      set delay 0.0
      set parent [dict get $cell parent]
      while {$parent ne ""} {
        if {[dict get $cells $parent kind] eq "delaybuf"} {
          incr levels
          set delay [expr {$delay + [dict get $cells $parent stage]}]
        }
        set parent [dict get $cells $parent parent]
      }
      dict lappend gate_levels $levels $delay
    }
  }
  puts "$clock $corner delay buffers: $delay_cells"
  dict for {domain levels} $chains {
    puts [format "  %s registers: delay levels on their path %s" $domain [spread $levels 2]]
  }
  foreach levels [lsort -integer [dict keys $gate_levels]] {
    puts [format "  top clock gates behind %d delay levels: %d, delay of those levels %s ps" $levels \
      [llength [dict get $gate_levels $levels]] [spread [dict get $gate_levels $levels]]]
  }

  # domains
  set domains {}
  foreach record $records {
    dict lappend domains [dict get $record head] $record
  }
  puts "$clock $corner domains: head, registers, arrival min/mean/max, mean trunk, delay chain, gate, stage buffer,\
    buffers below, leaf wire"
  set fields {trunk chain gate stage buffers wire}
  set lines {}
  dict for {head group} $domains {
    set means {}
    foreach field [concat time $fields] {
      lappend means [lindex [summary [lmap record $group {dict get $record $field}]] 1]
    }
    set label [expr {$head eq $clock ? "ungated" : $head}]
    lappend lines [list [lindex $means 0] [format "  %-60s %4d %-20s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" $label \
      [llength $group] [spread [lmap record $group {dict get $record time}]] {*}[lrange $means 1 end]]]
  }
  foreach line [lsort -real -index 0 $lines] {
    puts [lindex $line 1]
  }

  # skew split
  set times [lmap record $records {dict get $record time}]
  lassign [summary $times] first mean last
  puts [format "$clock $corner registers: %d, arrival %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    [llength $records] $first $last $mean [expr {$last - $first}]]
  set sorted [lsort -real -index 1 [lmap record $records {list $record [dict get $record time]}]]
  set early [lmap entry [lrange $sorted 0 9] {lindex $entry 0}]
  set late [lmap entry [lrange $sorted end-9 end] {lindex $entry 0}]
  set variance 0.0
  foreach time $times {
    set variance [expr {$variance + ($time - $mean) ** 2}]
  }
  puts "  part         range over registers   latest-earliest   10 latest-10 earliest   share of variance"
  foreach field $fields {
    set values [lmap record $records {dict get $record $field}]
    set field_mean [lindex [summary $values] 1]
    set covariance 0.0
    foreach value $values time $times {
      set covariance [expr {$covariance + ($value - $field_mean) * ($time - $mean)}]
    }
    set extreme [expr {[dict get [lindex $sorted end 0] $field] - [dict get [lindex $sorted 0 0] $field]}]
    set tens [expr {[lindex [summary [lmap record $late {dict get $record $field}]] 1] \
      - [lindex [summary [lmap record $early {dict get $record $field}]] 1]}]
    puts [format "  %-12s %-22s %8.1f %17.1f %22.0f%%" $field [spread $values] $extreme $tens \
      [expr {100.0 * $covariance / $variance}]]
  }
  foreach {label group} [list latest [lreverse $late] earliest $early] {
    puts "$clock $corner $label registers: arrival, trunk, delay chain, gate, stage buffer, buffers below, leaf wire,\
      clock slew, gate"
    foreach record $group {
      puts [format "  %-58s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f  %s" [dict get $record name] \
        [dict get $record time] {*}[lmap field $fields {dict get $record $field}] [dict get $record slew] \
        [expr {[dict get $record head] eq $clock ? "ungated" : [dict get $record head]}]]
    }
  }

  # single sink buffers and uneven leaves
  puts "$clock $corner tree cells with one sink or none:"
  dict for {name cell} $cells {
    if {[dict get $cell sinks] <= 1 && [dict get $cell kind] ne "gate"} {
      set net [[output_of [dict get $cell inst]] getNet]
      set load [lindex [sinks $net] 0]
      puts [format "  %-60s %-14s %5.1f um  %s" $name [regsub {_ASAP7_75t_} [[[dict get $cell inst] getMaster] getName] {_}] \
        [dict get $cell length] [expr {$load eq "" ? "no sink" : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]]
    }
  }
  set gate_delays {}
  dict for {name cell} $cells {
    if {[dict get $cell kind] eq "gate"} {
      lappend gate_delays [list [expr {[dict get $cell arrival] - [dict get $cell input]}] $name [dict get $cell sinks] [dict get $cell length]]
    }
  }
  puts "$clock $corner clock gates by own delay: delay ps, sinks, wire um (5 fastest, 5 slowest)"
  set gate_delays [lsort -real -index 0 $gate_delays]
  foreach entry [concat [lrange $gate_delays 0 4] [lrange $gate_delays end-4 end]] {
    lassign $entry delay name count length
    puts [format "  %-60s %6.1f %4d %6.1f" $name $delay $count $length]
  }
  set leaf_loads {}
  dict for {leaf group} $leaf_sinks {
    if {$leaf ne ""} {
      set worst [tcl::mathfunc::max {*}[lmap record $group {dict get $record slew}]]
      lappend leaf_loads [list [llength $group] $leaf [regsub {_ASAP7_75t_} [[[dict get $cells $leaf inst] getMaster] getName] {_}] \
        [dict get $cells $leaf length] $worst]
    }
  }
  puts "$clock $corner leaf nets by wire: registers, master, wire um, worst clock slew ps (5 shortest, 5 longest)"
  set leaf_loads [lsort -real -index 3 $leaf_loads]
  foreach entry [concat [lrange $leaf_loads 0 4] [lrange $leaf_loads end-4 end]] {
    lassign $entry count leaf master length worst
    puts [format "  %-60s %4d %-10s %6.1f %6.1f" $leaf $count $master $length $worst]
  }
  set masters {}
  foreach entry $leaf_loads {
    lassign $entry count leaf master length worst
    dict lappend masters $master $entry
  }
  dict for {master group} $masters {
    puts [format "  %s leaves: %d, registers %s, wire um %s, worst clock slew ps %s" $master [llength $group] \
      [spread [lmap entry $group {lindex $entry 0}]] [spread [lmap entry $group {lindex $entry 3}]] \
      [spread [lmap entry $group {lindex $entry 4}]]]
  }
}
