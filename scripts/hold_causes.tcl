set platform $::env(PLATFORM_DIR)
set macro_master fakeram_256x128
set hold_margin 15.0
set far_um 60.0

# The flow times hold with scan_en free, as the repair saw it.
set ::scan_enable_free 1
read_db $::env(HOLD_CAUSES_DATABASE)
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${name}_nldm_*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${name}_nldm_*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_*_RVT_${name}_nldm_2{11120,20122,20123}.lib*]
  if {[llength $libraries] < 15} {
    puts "hold_causes: the $name Liberty files are missing"
    exit 2
  }
  foreach lib [concat $libraries $platform/lib/NLDM/$macro_master.lib] {
    read_liberty -corner $corner $lib
  }
}

# Parasitics go in before the constraints, so that the port budgets count
# from the mean register arrival on the extracted layout, or on the placement
# estimate without a SPEF.
if {$::env(HOLD_CAUSES_SPEF) eq "-"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_CAUSES_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  puts [format "hold_causes: worst hold slack %s %.1f ps" $corner [sta::worst_slack -corner $corner -min]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc term_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the clock gate, or the clock port, at the head of a register's domain
proc clock_head {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver [$member getInst]
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains
# A chain starts on a net with a driver other than a hold buffer and takes
# every hold buffer below it. Its ends are the other pins on its nets.
set hold_count 0
set roots {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  set net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_hold $driver]} {
    dict set roots [$net getName] $net
  }
}
puts "hold_causes: $hold_count hold buffers in [dict size $roots] chains"

set chains {}
dict for {root_name root} $roots {
  set buffers {}
  set ends {}
  set front {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      lappend front [list [$iterm getInst] {}]
    }
  }
  while {[llength $front]} {
    lassign [lindex $front 0] inst above
    set front [lrange $front 1 end]
    set above [concat $above [list [$inst getName]]]
    lappend buffers [$inst getName]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend front [list [$iterm getInst] $above]
      } else {
        lappend ends [list iterm $iterm $above]
      }
    }
    foreach port [$net getBTerms] {
      lappend ends [list port $port $above]
    }
  }
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_full_name [get_pins [term_name $iterm]]]
    }
  }
  if {$driver eq ""} {
    set driver [get_full_name [get_ports [[lindex [$root getBTerms] 0] getName]]]
  }
  dict set chains $root_name [dict create driver $driver buffers $buffers ends $ends]
}

# Worst hold path through one end at one corner, and its slack with the
# chain's delay taken out. The chain's delay is read off the path as the
# arrival at the end less that at the chain's driver, so the wire that a
# direct connection would keep is counted as saved too.
proc path_through {kind object driver corner} {
  if {$kind eq "port"} {
    set port [get_ports [$object getName]]
    set ends [find_timing_paths -to $port -path_delay min -corner $corner]
    set end_name [get_full_name $port]
  } else {
    set pin [get_pins [term_name $object]]
    set end_name [get_full_name $pin]
    if {[$object isInputSignal] && [[$object getInst] findITerm CLK] ne "NULL" && [[$object getMTerm] getName] ne "CLK"} {
      set ends [find_timing_paths -to $pin -path_delay min -corner $corner]
    } else {
      set ends [find_timing_paths -through $pin -path_delay min -corner $corner]
    }
  }
  if {![llength $ends]} {
    return {}
  }
  set path_end [lindex $ends 0]
  set start_time ""
  set end_time ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $driver} {
      set start_time [get_property $point arrival]
    }
    if {$name eq $end_name} {
      set end_time [get_property $point arrival]
    }
  }
  if {$start_time eq "" || $end_time eq ""} {
    error "the worst path to $end_name at $corner does not pass $driver"
  }
  set slack [expr {1e12 * [$path_end slack]}]
  set delay [expr {$end_time - $start_time}]
  set capture [expr {1e12 * [$path_end target_clk_delay]}]
  set crpr [expr {$capture + 1e12 * ([$path_end margin] - [$path_end data_required_time]) + 8.0}]
  return [dict create corner $corner slack $slack delay $delay bare [expr {$slack - $delay}] \
    capture $capture crpr $crpr skew 0.0 start [get_property $path_end startpoint] \
    end [get_property $path_end endpoint]]
}

# early arrival of the rising clock at a register at one corner
proc launch_arrival {inst corner} {
  set vertex [lindex [[get_pins [term_name [$inst findITerm CLK]]] vertices] 0]
  set paths [$vertex path_iterator rise min]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]] && [string match "*(clock prop*" [$path tag]]} {
      set time [expr {1e12 * [$path arrival]}]
      if {$found eq "" || $time < $found} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "[get_full_name [get_pins [term_name [$inst findITerm CLK]]]] has no clock arrival at $corner"
  }
  return $found
}

proc end_kind {kind object} {
  if {$kind eq "port"} {
    return "output port"
  }
  set master [[$object getInst] getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master getName] eq $::macro_master} {
    return "sram [regsub {\[.*} $pin {}]"
  }
  if {[[$object getInst] findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    return "flop $pin"
  }
  return logic
}

proc register_of {pin} {
  if {[$pin is_top_level_port]} {
    return [list port ""]
  }
  return [list register [sta::sta_to_db_inst [$pin instance]]]
}

# ends
set start [clock seconds]
set records {}
dict for {root_name chain} $chains {
  foreach entry [dict get $chain ends] {
    lassign $entry kind object above
    set worst {}
    foreach corner {slow fast} {
      set found [path_through $kind $object [dict get $chain driver] $corner]
      if {$found ne "" && ($worst eq "" || [dict get $found bare] < [dict get $worst bare])} {
        set worst $found
      }
    }
    if {$worst eq ""} {
      error "no hold path through [expr {$kind eq "port" ? [$object getName] : [term_name $object]}]"
    }
    dict set worst root $root_name
    dict set worst buffers $above
    dict set worst kind [end_kind $kind $object]
    dict set worst name [expr {$kind eq "port" ? [$object getName] : [term_name $object]}]
    lappend records $worst
  }
}
puts "hold_causes: [llength $records] chain ends timed in [expr {[clock seconds] - $start}] s"

# causes
foreach index [lsearch -all $records *] {
  set record [lindex $records $index]
  lassign [register_of [dict get $record start]] start_type launch
  lassign [register_of [dict get $record end]] end_type capture
  set endpoint_pin [get_property [dict get $record end] lib_pin_name]
  set distance ""
  set same ""
  if {$start_type eq "port" || $end_type eq "port"} {
    set link [expr {$start_type eq "port" ? "input port" : "output port"}]
  } else {
    lassign [place_of $launch] launch_x launch_y
    lassign [place_of $capture] capture_x capture_y
    set distance [expr {(abs($launch_x - $capture_x) + abs($launch_y - $capture_y)) / double($dbu)}]
    set same [expr {[clock_head $launch] eq [clock_head $capture]}]
    set link [expr {$endpoint_pin eq "SI" ? "scan" : ($endpoint_pin eq "SE" ? "scan enable" : "functional")}]
    dict set record skew [expr {[dict get $record capture] - [launch_arrival $launch [dict get $record corner]] - [dict get $record crpr]}]
  }
  set bare [dict get $record bare]
  set level [expr {$bare + [dict get $record skew]}]
  if {$link in {"input port" "output port"}} {
    set cause "port budget, $link"
  } elseif {$bare >= $hold_margin} {
    set cause "not needed on this layout"
  } elseif {$bare >= 0} {
    set cause "margin only"
  } elseif {$link eq "scan"} {
    if {$same} {
      set cause "scan, same gate domain"
    } elseif {$distance <= $::far_um} {
      set cause "scan, across gate domains"
    } else {
      set cause "scan, across the die"
    }
  } elseif {$level >= 0} {
    set cause "clock skew, $link"
  } else {
    set cause "short path, $link"
  }
  dict set record link $link
  dict set record cause $cause
  dict set record distance $distance
  dict set record same $same
  dict set record level $level
  lset records $index $record
}

# Every buffer is counted once, for the end below it with the least slack
# left without its chain.
set owner {}
foreach record $records {
  foreach buffer [dict get $record buffers] {
    if {![dict exists $owner $buffer] || [dict get $record bare] < [dict get $owner $buffer bare]} {
      dict set owner $buffer $record
    }
  }
}
set buffers_by_cause {}
dict for {buffer record} $owner {
  dict incr buffers_by_cause [dict get $record cause]
}
set chains_by_cause {}
set worst_by_chain {}
foreach record $records {
  set root [dict get $record root]
  if {![dict exists $worst_by_chain $root] || [dict get $record bare] < [dict get $worst_by_chain $root bare]} {
    dict set worst_by_chain $root $record
  }
}
dict for {root record} $worst_by_chain {
  dict incr chains_by_cause [dict get $record cause]
}
set ends_by_cause {}
foreach record $records {
  dict lappend ends_by_cause [dict get $record cause] $record
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts "hold_causes: cause, chains, buffers, ends, slack without chain ps, skew ps, chain delay ps, distance um (min/mean/max)"
foreach cause [lsort [dict keys $ends_by_cause]] {
  set group [dict get $ends_by_cause $cause]
  set distances [lsearch -all -inline -not [lmap record $group {dict get $record distance}] {}]
  puts [format "  %-36s %5d %5d %5d  %-20s %-20s %-18s %s" $cause \
    [expr {[dict exists $chains_by_cause $cause] ? [dict get $chains_by_cause $cause] : 0}] \
    [expr {[dict exists $buffers_by_cause $cause] ? [dict get $buffers_by_cause $cause] : 0}] [llength $group] \
    [spread [lmap record $group {dict get $record bare}]] [spread [lmap record $group {dict get $record skew}]] \
    [spread [lmap record $group {dict get $record delay}]] [spread $distances]]
}

# connectivity against the slack without the chain
set bands {}
foreach record $records {
  set bare [dict get $record bare]
  if {$bare >= $hold_margin} {
    set band "above margin"
  } elseif {$bare >= 0} {
    set band "within margin"
  } elseif {[dict get $record level] >= 0} {
    set band "met at zero skew"
  } else {
    set band "missed at zero skew"
  }
  set link [dict get $record link]
  if {$link eq "scan" || $link eq "functional"} {
    set distance [dict get $record distance]
    set place [expr {[dict get $record same] ? "same domain" : ($distance <= $far_um ? "other domain" : "other domain, far")}]
    set link "$link, $place"
  }
  dict incr bands [list $link $band]
}
puts "hold_causes: path kind, slack without chain: ends"
foreach key [lsort [dict keys $bands]] {
  puts [format "  %-36s %-20s %5d" {*}$key [dict get $bands $key]]
}
puts "hold_causes: chain ends by pin kind"
set kinds {}
foreach record $records {
  dict incr kinds [dict get $record kind]
}
dict for {kind count} $kinds {
  puts [format "  %-20s %5d" $kind $count]
}
set lengths {}
dict for {root chain} $chains {
  dict incr lengths [llength [dict get $chain buffers]]
}
puts "hold_causes: chains by buffer count"
foreach length [lsort -integer [dict keys $lengths]] {
  puts [format "  %3d buffers: %5d chains" $length [dict get $lengths $length]]
}

# per chain list
if {[info exists ::env(HOLD_CAUSES_LIST)]} {
  set out [open $::env(HOLD_CAUSES_LIST) w]
  puts $out [join {chain driver end corner slack bare skew delay distance buffers cause launch capture} \t]
  foreach record $records {
    puts $out [join [list [dict get $record root] [dict get $chains [dict get $record root] driver] [dict get $record name] \
      [dict get $record corner] [format %.1f [dict get $record slack]] [format %.1f [dict get $record bare]] \
      [format %.1f [dict get $record skew]] [format %.1f [dict get $record delay]] \
      [expr {[dict get $record distance] eq "" ? "-" : [format %.1f [dict get $record distance]]}] \
      [llength [dict get $record buffers]] [dict get $record cause] [get_full_name [dict get $record start]] \
      [get_full_name [dict get $record end]]] \t]
  }
  close $out
}
