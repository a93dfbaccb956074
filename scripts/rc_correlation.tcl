set step $::env(RC_STEP)
set output $::env(RC_OUTPUT)
set platform $::env(PLATFORM_DIR)
set macro_master fakeram_256x128
set layers {M1 M2 M3 M4 M5 M6 M7}
set routing_layers [lrange $layers 1 end]
set corners {slow SS fast FF}

proc fail {message} {
  puts "rc_correlation: $message"
  exit 2
}

proc normal_name {name} {
  return [string map {\\ {}} $name]
}

# spef reading
# Every net gives its total wire capacitance (fF, ground and coupling), the
# sum of its resistors (ohm) and its Elmore delay (ps) from the driver to the
# slowest load, with the load pin capacitances added at their nodes.
proc read_spef_nets {file pin_caps} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set names {}
  set cap_scale 1.0
  set res_scale 1.0
  set nets {}
  set section ""
  foreach line $lines {
    set first [lindex $line 0]
    switch -- $first {
      *C_UNIT {
        set cap_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "PF" ? 1000.0 : 1.0)}]
      }
      *R_UNIT {
        set res_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      *NAME_MAP {
        set section map
      }
      *PORTS {
        set section ports
      }
      *D_NET {
        set net [lindex $line 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [normal_name $net]
        set total [expr {[lindex $line 2] * $cap_scale}]
        set resistance 0.0
        set driver ""
        set loads {}
        array unset node_cap
        array unset edges
        set section conn
      }
      *CONN {}
      *CAP {
        set section cap
      }
      *RES {
        set section res
      }
      *I -
      *P {
        if {$section eq "conn"} {
          set node [lindex $line 1]
          if {[lindex $line 2] eq "O" || ($first eq "*P" && [lindex $line 2] eq "I")} {
            set driver $node
          } else {
            lappend loads $node
          }
        }
      }
      *END {
        dict set nets $net [list $total $resistance [elmore $driver $loads node_cap edges $names $pin_caps]]
        set section ""
      }
      default {
        if {$section eq "map"} {
          if {[llength $line] == 2} {
            dict set names [lindex $line 0] [lindex $line 1]
          }
        } elseif {$section eq "cap"} {
          set node [lindex $line 1]
          set value [expr {[lindex $line end] * $cap_scale}]
          if {[info exists node_cap($node)]} {
            set node_cap($node) [expr {$node_cap($node) + $value}]
          } else {
            set node_cap($node) $value
          }
        } elseif {$section eq "res"} {
          lassign $line index from to value
          set value [expr {$value * $res_scale}]
          set resistance [expr {$resistance + $value}]
          lappend edges($from) $to $value
          lappend edges($to) $from $value
        }
      }
    }
  }
  return $nets
}

# The resistor graph is walked breadth first from the driver, so a loop in an
# extracted net is cut where the walk first closes it.
proc elmore {driver loads cap_name edge_name names pin_caps} {
  upvar $cap_name node_cap $edge_name edges
  if {$driver eq "" || ![info exists edges($driver)]} {
    return 0.0
  }
  foreach load $loads {
    set pin [normal_name [spef_pin $load $names]]
    if {[dict exists $pin_caps $pin]} {
      set cap [dict get $pin_caps $pin]
      if {[info exists node_cap($load)]} {
        set node_cap($load) [expr {$node_cap($load) + $cap}]
      } else {
        set node_cap($load) $cap
      }
    }
  }
  set order [list $driver]
  set parent($driver) ""
  set upstream($driver) 0.0
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    foreach {next value} $edges($node) {
      if {![info exists parent($next)]} {
        set parent($next) $node
        set upstream($next) $value
        lappend order $next
      }
    }
  }
  foreach node $order {
    set down($node) [expr {[info exists node_cap($node)] ? $node_cap($node) : 0.0}]
  }
  foreach node [lreverse $order] {
    if {$parent($node) ne ""} {
      set down($parent($node)) [expr {$down($parent($node)) + $down($node)}]
    }
  }
  set worst 0.0
  foreach node $order {
    if {$parent($node) eq ""} {
      set delay($node) 0.0
    } else {
      set delay($node) [expr {$delay($parent($node)) + $upstream($node) * $down($node)}]
    }
  }
  foreach load $loads {
    if {[info exists delay($load)]} {
      set worst [expr {max($worst, $delay($load))}]
    }
  }
  # ohm times fF is fs
  return [expr {$worst / 1000.0}]
}

proc spef_pin {node names} {
  set parts [split $node :]
  set instance [lindex $parts 0]
  if {[dict exists $names $instance]} {
    set instance [dict get $names $instance]
  }
  if {[llength $parts] == 1} {
    return $instance
  }
  return $instance:[lindex $parts 1]
}

# The global-route and filled layouts hold LVT cells only, since flavor
# swaps come later in the routed repair.
proc load_libraries {} {
  global platform macro_master corners
  source $platform/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    set libraries {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libraries [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_$date.lib*] 0]
    }
    lappend libraries $platform/lib/NLDM/$macro_master.lib
    foreach lib $libraries {
      if {$lib eq "" || ![file exists $lib]} {
        fail "a $tag Liberty file is missing"
      }
      read_liberty -corner $corner $lib
    }
  }
}

# load pin capacitance at the slow corner, by instance:pin as in the spef
proc pin_capacitances {} {
  set caps {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} {
      set cell [sta::find_liberty_cell $master]
      set ports {}
      if {$cell ne "NULL" && $cell ne ""} {
        foreach mterm [[$inst getMaster] getMTerms] {
          set port [$cell find_liberty_port [$mterm getName]]
          if {$port ne "NULL" && $port ne ""} {
            dict set ports [$mterm getName] [expr {[$port capacitance NULL max] * 1e15}]
          }
        }
      }
      dict set masters $master $ports
    }
    set ports [dict get $masters $master]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[dict exists $ports $name] && [$iterm isInputSignal]} {
        dict set caps [normal_name [$inst getName]]:$name [dict get $ports $name]
      }
    }
  }
  return $caps
}

# per-layer wire length of every signal net, from the router's own report
# Nets are handed over as database objects, since the report's name lookup
# misses escaped names such as the gated clock leaves.
proc write_lengths {file global_route} {
  grt::create_wl_report_file $file 1
  set report {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend report [list grt::report_net_wire_length $net $global_route [expr {!$global_route}] 1 $file]
    }
  }
  tee -quiet -file $file.log [list eval [join $report "\n"]]
}

proc write_nets {file spef lengths} {
  global layers
  set pin_caps [pin_capacitances]
  set nets [read_spef_nets $spef $pin_caps]
  set channel [open $lengths]
  gets $channel header
  set lengths {}
  while {[gets $channel line] >= 0} {
    set record {}
    foreach column $header value $line {
      dict set record $column $value
    }
    dict set lengths [normal_name [dict get $record net]] $record
  }
  close $channel
  set channel [open $file w]
  puts $channel "net kind pins vias [join $layers { }] capacitance resistance delay pin_capacitance"
  set written 0
  foreach net [[ord::get_db_block] getNets] {
    set name [normal_name [$net getName]]
    if {![dict exists $nets $name] || ![dict exists $lengths $name]} {
      continue
    }
    incr written
    set record [dict get $lengths $name]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set pin_capacitance 0.0
    foreach iterm [$net getITerms] {
      set key [normal_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
      if {[dict exists $pin_caps $key]} {
        set pin_capacitance [expr {$pin_capacitance + [dict get $pin_caps $key]}]
      }
    }
    set row [list [$net getName] $kind [dict get $record #pins] [dict get $record #vias]]
    foreach layer $layers {
      lappend row [dict get $record ${layer}_wl]
    }
    lassign [dict get $nets $name] capacitance resistance delay
    lappend row [format %.4f $capacitance] [format %.2f $resistance] [format %.4f $delay] [format %.4f $pin_capacitance]
    puts $channel [join $row " "]
  }
  close $channel
  # single-pin and unrouted nets have no wire in one of the two sources
  puts "rc_correlation: $written nets with a wire, [dict size $nets] in the parasitics, [dict size $lengths] with a length"
  if {$written < 0.9 * [dict size $nets]} {
    fail "fewer than 90% of the nets in $spef have a length"
  }
}

# endpoint slacks
# Each endpoint keeps its worst path, with the clock arrivals at the launch
# and capture registers and the check time. The launch arrival is the path's
# clock skew added to the capture arrival, so it carries the uncertainty and
# the reconvergence credit, which cancel in a difference of two runs.
proc write_endpoints {file corner side} {
  set channel [open $file w]
  puts $channel "endpoint startpoint slack launch capture arrival required check"
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set row [list [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
    set capture [$path_end target_clk_delay]
    foreach value [list [$path_end slack] [expr {[$path_end clk_skew] + $capture}] $capture \
      [$path_end data_arrival_time] [$path_end data_required_time] [$path_end margin]] {
      lappend row [format %.2f [expr {$value * 1e12}]]
    }
    puts $channel [join $row " "]
    incr count
  }
  close $channel
  if {![info exists count]} {
    fail "no $side path at the $corner corner"
  }
}

proc write_cells {file} {
  set channel [open $file w]
  puts $channel "instance master"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      puts $channel "[$inst getName] $master"
    }
  }
  close $channel
}

proc read_constraints {built} {
  set ::scan_enable_free 1
  set ::clock_tree_built $built
  read_sdc constraints/func.sdc
}

proc write_tables {name spef lengths} {
  global output corners
  write_cells [file join $output ${name}_cells.txt]
  write_nets [file join $output ${name}_nets.txt] $spef $lengths
  foreach corner [dict keys $corners] {
    foreach side {min max} {
      write_endpoints [file join $output ${name}_${corner}_$side.txt] $corner $side
    }
  }
}

# extracted layout
if {$step eq "extracted"} {
  read_db $::env(RC_ROUTED_DATABASE)
  load_libraries
  read_constraints 0
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(RC_SPEF)
  }
  # port budgets on the parasitics just read, as the flow's stages read them
  read_constraints 1
  set lengths [file join $output extracted_lengths.csv]
  write_lengths $lengths 0
  write_tables extracted $::env(RC_SPEF) $lengths
  exit 0
}

# global-route estimate
# The stage's own settings, then the wire values under test if any.
if {$step eq "estimate"} {
  set name $::env(RC_NAME)
  read_db $::env(RC_GLOBAL_ROUTE_DATABASE)
  load_libraries
  read_constraints 0
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$::env(RC_WIRE_RC) ne ""} {
    source $::env(RC_WIRE_RC)
  }
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
  global_route -congestion_iterations 100
  set spef [file join $output ${name}.spef]
  estimate_parasitics -global_routing -spef_file $spef
  read_constraints 1
  set lengths [file join $output ${name}_lengths.csv]
  write_lengths $lengths 1
  write_tables $name [file rootname $spef]_slow.spef $lengths
  exit 0
}

proc read_table {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  gets $channel header
  set rows {}
  while {[gets $channel line] >= 0} {
    set row {}
    foreach column $header value $line {
      dict set row $column $value
    }
    lappend rows $row
  }
  close $channel
  if {![llength $rows]} {
    fail "$file has no rows"
  }
  return $rows
}

proc keyed {rows column} {
  set result {}
  foreach row $rows {
    dict set result [normal_name [dict get $row $column]] $row
  }
  return $result
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc distribution {values} {
  set sorted [lsort -real $values]
  set row [format "%6d  mean %8.3f" [llength $sorted] [mean $sorted]]
  foreach fraction {0.01 0.05 0.5 0.95 0.99} {
    append row [format "  p%-2d %8.3f" [expr {int($fraction * 100)}] [percentile $sorted $fraction]]
  }
  append row [format "  lowest %8.3f" [lindex $sorted 0]]
  return $row
}

# least squares by the normal equations, unknowns in the order of columns
proc fit {samples count} {
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j <= $count} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach sample $samples {
    lassign $sample inputs target
    for {set i 0} {$i < $count} {incr i} {
      set x [lindex $inputs $i]
      if {$x == 0} {
        continue
      }
      for {set j 0} {$j < $count} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $x * [lindex $inputs $j]}]
      }
      set matrix($i,$count) [expr {$matrix($i,$count) + $x * $target}]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set pivot $i
    for {set k $i} {$k < $count} {incr k} {
      if {abs($matrix($k,$i)) > abs($matrix($pivot,$i))} {
        set pivot $k
      }
    }
    for {set j 0} {$j <= $count} {incr j} {
      set swap $matrix($i,$j)
      set matrix($i,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    if {abs($matrix($i,$i)) < 1e-12} {
      return {}
    }
    for {set k 0} {$k < $count} {incr k} {
      if {$k != $i} {
        set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
        for {set j $i} {$j <= $count} {incr j} {
          set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
        }
      }
    }
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result [expr {$matrix($i,$count) / $matrix($i,$i)}]
  }
  return $result
}

proc net_length {row} {
  global layers
  set total 0.0
  foreach layer $layers {
    set total [expr {$total + [dict get $row $layer]}]
  }
  return $total
}

# unit values per layer, with a term for each via unless left out
proc layer_fit {rows column {with_vias 1}} {
  global routing_layers
  set samples {}
  foreach row $rows {
    if {[net_length $row] < 2.0} {
      continue
    }
    set inputs {}
    foreach layer $routing_layers {
      lappend inputs [dict get $row $layer]
    }
    if {$with_vias} {
      lappend inputs [dict get $row vias]
    }
    lappend samples [list $inputs [dict get $row $column]]
  }
  return [fit $samples [expr {[llength $routing_layers] + ($with_vias ? 1 : 0)}]]
}

# nets with most of their wire on one layer
proc single_layer {rows layer column} {
  set values {}
  foreach row $rows {
    set length [net_length $row]
    if {$length >= 10.0 && [dict get $row $layer] >= 0.9 * $length} {
      lappend values [expr {[dict get $row $column] / $length}]
    }
  }
  if {![llength $values]} {
    return [list 0 0.0]
  }
  return [list [llength $values] [percentile [lsort -real $values] 0.5]]
}

proc compare_layers {extracted estimate} {
  global routing_layers
  set extracted_c [layer_fit $extracted capacitance]
  set extracted_r [layer_fit $extracted resistance]
  set estimate_c [layer_fit $estimate capacitance]
  set estimate_r [layer_fit $estimate resistance]
  puts "unit values by layer, least squares over nets of 2 um and more (estimate on its global routes, extraction on its routed wires)"
  puts [format "%-6s %10s %10s %7s %10s %10s %7s  %s" layer "est R" "ext R" ratio "est C" "ext C" ratio "nets 90% on the layer: count, ext R, ext C"]
  foreach layer $routing_layers er $estimate_r xr $extracted_r ec $estimate_c xc $extracted_c {
    if {$layer eq ""} {
      break
    }
    lassign [single_layer $extracted $layer resistance] count single_r
    lassign [single_layer $extracted $layer capacitance] count single_c
    puts [format "%-6s %10.2f %10.2f %7.2f %10.4f %10.4f %7.2f  %6d %8.2f %8.4f" $layer $er $xr [expr {$er ? $xr / $er : 0}] \
      $ec $xc [expr {$ec ? $xc / $ec : 0}] $count $single_r $single_c]
  }
  puts [format "%-6s %10.2f %10.2f %7s %10.4f %10.4f" via [lindex $estimate_r end] [lindex $extracted_r end] "" \
    [lindex $estimate_c end] [lindex $extracted_c end]]
  puts "(R in ohm/um and ohm a via, C in fF/um and fF a via)"
}

# Values for the estimate itself: extracted net totals against the layer
# lengths of the global routes. The estimate has no via capacitance, so the
# capacitance fit leaves the via term out.
proc effective_fit {extracted estimate} {
  global routing_layers
  set estimated [keyed $estimate net]
  set rows {}
  foreach row $extracted {
    set name [normal_name [dict get $row net]]
    regsub {_net$} $name {} short_name
    foreach key [list $name $short_name] {
      if {[dict exists $estimated $key]} {
        set merged [dict get $estimated $key]
        dict set merged capacitance [dict get $row capacitance]
        dict set merged resistance [dict get $row resistance]
        lappend rows $merged
        break
      }
    }
  }
  set resistances [layer_fit $rows resistance]
  set capacitances [layer_fit $rows capacitance 0]
  puts "extracted totals against the global-route lengths"
  foreach layer $routing_layers resistance $resistances capacitance $capacitances {
    if {$layer eq ""} {
      break
    }
    puts [format "%-6s %10.2f ohm/um %10.4f fF/um" $layer $resistance $capacitance]
  }
  puts [format "%-6s %10.2f ohm" via [lindex $resistances end]]
}

proc layer_shares {rows label} {
  global layers
  foreach kind {clock signal} {
    set total 0.0
    foreach layer $layers {
      set sum($layer) 0.0
    }
    foreach row $rows {
      if {[dict get $row kind] ne $kind} {
        continue
      }
      foreach layer $layers {
        set sum($layer) [expr {$sum($layer) + [dict get $row $layer]}]
      }
      set total [expr {$total + [net_length $row]}]
    }
    set line [format "%-10s %-6s %9.0f um" $label $kind $total]
    foreach layer $layers {
      append line [format "  %s %5.1f%%" $layer [expr {$total ? 100.0 * $sum($layer) / $total : 0}]]
    }
    puts $line
  }
}

proc compare_nets {extracted estimate} {
  set estimated [keyed $estimate net]
  foreach row $extracted {
    set name [normal_name [dict get $row net]]
    if {![dict exists $estimated $name]} {
      regsub {_net$} $name {} name
    }
    if {![dict exists $estimated $name]} {
      continue
    }
    set guess [dict get $estimated $name]
    set length [net_length $guess]
    set kind [dict get $row kind]
    set bin [expr {$length < 5.0 ? "short" : ($length < 50.0 ? "medium" : "long")}]
    set pin [dict get $row pin_capacitance]
    if {[dict get $guess capacitance] > 0} {
      lappend wire($kind,$bin) [expr {[dict get $row capacitance] / [dict get $guess capacitance]}]
      lappend total($kind,$bin) [expr {([dict get $row capacitance] + $pin) / ([dict get $guess capacitance] + $pin)}]
    }
    if {[dict get $guess delay] > 0} {
      lappend delay($kind,$bin) [expr {[dict get $row delay] / [dict get $guess delay]}]
    }
    lappend detour($kind,$bin) [expr {$length > 0 ? [net_length $row] / $length : 1.0}]
  }
  puts "extracted over estimate, net by net (short below 5 um of global route, long from 50 um)"
  foreach kind {clock signal} {
    foreach bin {short medium long} {
      if {![info exists total($kind,$bin)]} {
        continue
      }
      puts "$kind $bin total C  [distribution $total($kind,$bin)]"
      puts "$kind $bin wire C   [distribution $wire($kind,$bin)]"
      if {[info exists delay($kind,$bin)]} {
        puts "$kind $bin delay    [distribution $delay($kind,$bin)]"
      }
      puts "$kind $bin length   [distribution $detour($kind,$bin)]"
    }
  }
}

# extracted minus estimated slack, split into the clock side (launch and
# capture clock arrivals) and the rest, which is the data path and the check
# time of the capturing cell
proc compare_endpoints {extracted estimate side} {
  set sign [expr {$side eq "min" ? 1.0 : -1.0}]
  set estimated [keyed $estimate endpoint]
  foreach group {all near} {
    set gaps($group) {}
    set clocks($group) {}
    set launches($group) {}
    set captures($group) {}
    set data($group) {}
  }
  set same 0
  foreach row $extracted {
    set name [normal_name [dict get $row endpoint]]
    if {![dict exists $estimated $name]} {
      continue
    }
    set guess [dict get $estimated $name]
    set gap [expr {[dict get $row slack] - [dict get $guess slack]}]
    set launch [expr {[dict get $row launch] - [dict get $guess launch]}]
    set capture [expr {[dict get $row capture] - [dict get $guess capture]}]
    set clock [expr {$sign * ($launch - $capture)}]
    set groups [list all]
    if {[dict get $guess slack] < 20.0} {
      lappend groups near
    }
    foreach group $groups {
      lappend gaps($group) $gap
      lappend clocks($group) $clock
      lappend launches($group) $launch
      lappend captures($group) $capture
      lappend data($group) [expr {$gap - $clock}]
    }
    if {[dict get $row startpoint] eq [dict get $guess startpoint]} {
      incr same
    }
  }
  foreach group {all near} {
    if {![llength $gaps($group)]} {
      continue
    }
    if {$group eq "near"} {
      puts "  endpoints below 20 ps at the estimate:"
    }
    puts "  slack    [distribution $gaps($group)]"
    puts "  clock    [distribution $clocks($group)]"
    puts "  launch   [distribution $launches($group)]"
    puts "  capture  [distribution $captures($group)]"
    puts "  data     [distribution $data($group)]"
  }
  puts "  $same of [llength $gaps(all)] endpoints keep their startpoint"
}

if {$step eq "compare"} {
  set extracted [read_table [file join $output extracted_nets.txt]]
  set cells [read_table [file join $output extracted_cells.txt]]
  foreach name $::env(RC_ESTIMATES) {
    set estimate [read_table [file join $output ${name}_nets.txt]]
    puts "== $name"
    set reference [keyed [read_table [file join $output ${name}_cells.txt]] instance]
    set changed 0
    foreach row $cells {
      set instance [normal_name [dict get $row instance]]
      if {![dict exists $reference $instance] || [dict get $reference $instance master] ne [dict get $row master]} {
        incr changed
      }
    }
    puts "cells: [dict size $reference] in the global-route database, [llength $cells] in the routed one, $changed differ (fill and taps left out)"
    compare_layers $extracted $estimate
    effective_fit $extracted $estimate
    layer_shares $estimate "$name"
    layer_shares $extracted extracted
    compare_nets $extracted $estimate
    dict for {corner tag} $corners {
      foreach side {min max} {
        puts "$tag [expr {$side eq "min" ? "hold" : "setup"}] slack, extracted minus $name (ps)"
        compare_endpoints [read_table [file join $output extracted_${corner}_$side.txt]] \
          [read_table [file join $output ${name}_${corner}_$side.txt]] $side
      }
    }
  }
  exit 0
}

fail "unknown step $step"
