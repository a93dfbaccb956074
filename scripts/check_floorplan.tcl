set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc result {name passed text} {
  if {$passed} {
    puts "$name: $text"
  } else {
    puts "$name: FAIL, $text"
    lappend ::failures $name
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# inputs
if {![info exists ::env(DATABASE)]} {
  error "DATABASE is not set"
}
set stage stitched
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage ni {floorplan placed stitched}} {
  error "STAGE is $stage, not floorplan, placed or stitched"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "database $::env(DATABASE), stage $stage"

# flow settings
set settings {}
set file [open [file join $root flow settings.mk]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\w+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
if {![dict exists $settings MACRO_HALO_UM]} {
  error "flow/settings.mk does not set MACRO_HALO_UM"
}
set halo [expr {round([dict get $settings MACRO_HALO_UM] * $dbu)}]
if {$halo <= 0} {
  error "MACRO_HALO_UM is [dict get $settings MACRO_HALO_UM]"
}

# outline
set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box [$block getDieArea]]
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
if {$core_width <= 0 || $core_height <= 0} {
  error "the database has no core area"
}

# utilization
# The flow sizes the core for 52% with its taps, so the floorplan is held to
# one point either way. Buffers that the resizer adds later are left out, but
# cells that timing-driven placement resizes keep their new area, so a placed
# database is held to two points either way.
set area 0.0
set repair_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getSourceType] eq "TIMING"} {
    set repair_area [expr {$repair_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[$master getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
set with_repair [expr {100.0 * ($area + $repair_area) / ($core_width * $core_height)}]
set tolerance [expr {$stage eq "floorplan" ? 1.0 : 2.0}]
result utilization [expr {abs($utilization - 52.0) <= $tolerance}] \
  [format "%.2f%% of %.1f x %.1f um (%.0f to %.0f), %.2f%% with repair buffers" \
    $utilization $core_width $core_height [expr {52.0 - $tolerance}] [expr {52.0 + $tolerance}] $with_repair]

# aspect
# The core height is a whole number of 2.16 um steps, which moves the ratio
# by up to 1.6% at this size.
set aspect [expr {$core_width / $core_height}]
result aspect [expr {$aspect >= 1.47 && $aspect <= 1.53}] \
  [format "core %.3f:1, wide side east-west (1.47 to 1.53)" $aspect]

# macro row
set names {}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(direct|conjugate)} $name -> bank] || ![regexp {half([01])} $name -> half] ||
      ![regexp {(even|odd)} $name -> parity]} {
    lappend problems "$name names no bank, half and parity"
    continue
  }
  if {[dict exists $names $bank$parity$half]} {
    lappend problems "$name and [dict get $names $bank$parity$half] are one macro"
  }
  dict set names $bank$parity$half $name
  set macro($name) [list $bank $parity $half]
}
if {[llength $macros] != 8} {
  lappend problems "[llength $macros] fakeram_256x128 macros, not 8"
}
set row {}
foreach inst $macros {
  lappend row [list [[$inst getBBox] xMin] $inst]
}
set row [lsort -integer -index 0 $row]
set expected {{direct even} {direct odd} {conjugate even} {conjugate odd}}
set channels {}
for {set pair 0} {$pair < 4 && [llength $problems] == 0} {incr pair} {
  set west [lindex $row [expr {2 * $pair}] 1]
  set east [lindex $row [expr {2 * $pair + 1}] 1]
  foreach inst [list $west $east] {
    set name [$inst getName]
    lassign $macro($name) bank parity half
    if {"$bank $parity" ne [lindex $expected $pair]} {
      lappend problems "$name is in place [expr {$pair + 1}] from the west, which holds [lindex $expected $pair]"
    }
    if {[[$inst getBBox] yMax] != $core_y1} {
      lappend problems "$name is [format %.3f [um [expr {$core_y1 - [[$inst getBBox] yMax]}]]] um below the core's north edge"
    }
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
    }

    # pin edge from the signal pins as placed
    set pins_x0 {}
    set pins_x1 {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins_x0 [[$iterm getBBox] xMin]
      lappend pins_x1 [[$iterm getBBox] xMax]
    }
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    if {[tcl::mathfunc::min {*}$pins_x0] >= $middle} {
      set face($name) east
    } elseif {[tcl::mathfunc::max {*}$pins_x1] <= $middle} {
      set face($name) west
    } else {
      set face($name) both
    }
  }
  if {$face([$west getName]) ne "east" || $face([$east getName]) ne "west"} {
    lappend problems "[$west getName] ([$west getOrient]) faces $face([$west getName]) and [$east getName] ([$east getOrient]) faces $face([$east getName])"
  }
  if {[lindex $macro([$west getName]) 2] == [lindex $macro([$east getName]) 2]} {
    lappend problems "[$west getName] and [$east getName] are one half"
  }
  lappend channels [format %.2f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
}
if {[llength $problems] == 0 && [tcl::mathfunc::min {*}$channels] <= 0} {
  lappend problems "a pair has no pin channel"
}
result macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "8 in one row at the north edge, pairs face to face, channels $channels um"}]

# keep-outs
# A macro side that faces placeable core needs a band of the flow's halo width
# with no row in it, or with its rows under a placement blockage or the
# macro's own halo.
set rows {}
foreach row_object [$block getRows] {
  lappend rows [box [$row_object getBBox]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box [$blockage getBBox]]
}
set problems {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set own [$inst getHalo]
  set covered {0 0 0 0}
  if {$own ne "NULL"} {
    set covered [list [expr {[$own xMin] >= $halo}] [expr {[$own yMin] >= $halo}] \
      [expr {[$own xMax] >= $halo}] [expr {[$own yMax] >= $halo}]]
  }
  set bands [dict create \
    west  [list [expr {$x0 - $halo}] $y0 $x0 $y1] \
    south [list $x0 [expr {$y0 - $halo}] $x1 $y0] \
    east  [list $x1 $y0 [expr {$x1 + $halo}] $y1] \
    north [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
  foreach side {west south east north} halo_covers $covered {
    if {$halo_covers} {
      continue
    }
    set band [dict get $bands $side]
    foreach row_box $rows {
      if {![overlap $row_box $band]} {
        continue
      }
      lassign $row_box rx0 ry0 rx1 ry1
      lassign $band bx0 by0 bx1 by1
      set piece [list [expr {max($rx0, $bx0)}] [expr {max($ry0, $by0)}] [expr {min($rx1, $bx1)}] [expr {min($ry1, $by1)}]]
      set blocked 0
      foreach blockage $blockages {
        if {[contains $blockage $piece]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend problems "[$inst getName] has a row in its $side keep-out"
        break
      }
    }
  }
}
result keep-outs [expr {[llength $problems] == 0 && [llength $macros] > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[format %.2f [um $halo]] um around every macro side that faces the core"}]

# pin sides
set sides {west 0 east 0 south 0}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^(dfill|cfill)_} { set want west }
    {^out_} { set want east }
    {^(reg_|scan_)} -
    {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n)$} { set want south }
    default {
      lappend problems "$name has no side rule"
      continue
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      lassign [box $pin_box] px0 py0 px1 py1
      lassign $die dx0 dy0 dx1 dy1
      set side {}
      if {$px0 == $dx0} { lappend side west }
      if {$px1 == $dx1} { lappend side east }
      if {$py0 == $dy0} { lappend side south }
      if {$py1 == $dy1} { lappend side north }
      if {$side ne $want} {
        lappend problems "$name is on [expr {$side eq {} ? {no edge} : $side}], not $want"
      }
      if {[[$pin_box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        lappend problems "$name is on [[$pin_box getTechLayer] getName]"
      }
    }
  }
  dict incr sides $want
}
result pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "west [dict get $sides west], east [dict get $sides east], south [dict get $sides south]"}]

# pin plan
# Every signal pin has exactly the edge, layer and shape of its plan entry,
# and every entry names a port.
if {[info exists ::env(PIN_PLAN)]} {
  set plan_path $::env(PIN_PLAN)
} elseif {[dict exists $settings PIN_PLAN]} {
  set plan_path [file join $root [dict get $settings PIN_PLAN]]
} else {
  error "flow/settings.mk does not set PIN_PLAN"
}
set plan [dict create]
set file [open $plan_path]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(west|east|south|north)\s+(M\d)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$} $line -> name edge layer x0 y0 x1 y1]} {
    error "$plan_path line $number cannot be read: $line"
  }
  set corners {}
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend corners [expr {round($value * $dbu)}]
  }
  dict set plan $name [list $edge $layer {*}$corners]
}
close $file
set problems {}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $plan $name]} {
    lappend problems "$name has no entry"
    continue
  }
  lassign [dict get $plan $name] edge layer x0 y0 x1 y1
  dict unset plan $name
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend shapes [list [[$pin_box getTechLayer] getName] {*}[box $pin_box]]
    }
  }
  lassign $die dx0 dy0 dx1 dy1
  set on_edge [dict get [dict create west [expr {$x0 == $dx0}] east [expr {$x1 == $dx1}] \
    south [expr {$y0 == $dy0}] north [expr {$y1 == $dy1}]] $edge]
  if {$shapes ne [list [list $layer $x0 $y0 $x1 $y1]]} {
    set found [lindex $shapes 0]
    lappend problems [format "%s is %s at %.3f %.3f %.3f %.3f, its entry %s at %.3f %.3f %.3f %.3f" $name \
      [lindex $found 0] {*}[lmap value [lrange $found 1 4] {um $value}] $layer \
      [um $x0] [um $y0] [um $x1] [um $y1]]
  } elseif {!$on_edge} {
    lappend problems "$name is not on the $edge edge of its entry"
  } else {
    incr matched
  }
}
foreach name [dict keys $plan] {
  lappend problems "entry $name names no port"
}
result plan [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$matched signal pins at their entries in [file tail $plan_path]"}]

# routing layers
# The flow's layer commands are read from its scripts, with settings.mk for
# any variable that they name.
set top_level [[$tech findLayer M7] getRoutingLevel]
set problems {}
set commands 0
foreach script [lsort [glob -nocomplain [file join $root flow *.tcl]]] {
  set file [open $script]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_routing_layers|detailed_route|global_route)\s} $line -> command]} {
      continue
    }
    while {[regexp {\$::env\((\w+)\)} $line -> name]} {
      if {![dict exists $settings $name]} {
        lappend problems "[file tail $script]: $command names $name, which flow/settings.mk does not set"
        break
      }
      set line [string map [list "\$::env($name)" [dict get $settings $name]] $line]
    }
    set pattern {-(signal|clock)\s+\{?\s*(\w+)\s*-\s*(\w+)|-(top_routing_layer|max_routing_layer)\s+(\w+)}
    foreach {match kind bottom top option layer} [regexp -all -inline -- $pattern $line] {
      if {$option ne ""} {
        set top $layer
        set kind $option
      }
      set layer_object [$tech findLayer $top]
      if {$layer_object eq "NULL"} {
        lappend problems "[file tail $script]: $command -$kind names no layer $top"
      } elseif {[$layer_object getRoutingLevel] > $top_level} {
        lappend problems "[file tail $script]: $command -$kind reaches $top"
      }
      if {$command eq "set_routing_layers"} {
        incr commands
      }
    }
    if {$command eq "set_routing_layers" && ![regexp -- $pattern $line]} {
      lappend problems "[file tail $script]: cannot read '[string trim $line]'"
    }
  }
}
if {$commands == 0} {
  lappend problems "no set_routing_layers with -signal or -clock in flow/*.tcl"
}

# only supply shapes above M7
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "signal net [$net getName] has a special wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
result layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$commands layer settings in the flow stop at M7, only supply shapes above M7"}]

# M7 reservation
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set problems {}
if {$grid eq "NULL" || [$m7 getDirection] ne "VERTICAL"} {
  lappend problems "M7 has no vertical track grid"
  set tracks {}
} else {
  set tracks [lsort -integer [$grid getGridX]]
}
set half_width [expr {[$m7 getWidth] / 2}]
lassign $die die_x0 die_y0 die_x1 die_y1
set spans [dict create]
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[$obstruction_box getTechLayer] ne $m7} {
    continue
  }
  lassign [box $obstruction_box] ox0 oy0 ox1 oy1
  set first [lsearch -integer -sorted -bisect $tracks [expr {$ox0 - 1}]]
  for {set i [expr {$first + 1}]} {$i < [llength $tracks]} {incr i} {
    set x [lindex $tracks $i]
    if {$x > $ox1} {
      break
    }
    dict lappend spans $i [list $oy0 $oy1]
  }
}
set reserved {}
dict for {i intervals} $spans {
  set reach $die_y0
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$low > $reach} {
      break
    }
    set reach [expr {max($reach, $high)}]
  }
  if {$reach >= $die_y1} {
    lappend reserved $i
  }
}
set reserved [lsort -integer $reserved]
set inside {}
foreach x $tracks {
  lappend inside [expr {$x - $half_width >= $die_x0 && $x + $half_width <= $die_x1}]
}
if {[llength $reserved] == 0} {
  lappend problems "no M7 track is obstructed over the die height"
} else {
  set phase [expr {[lindex $reserved 0] % 3}]
  set missing 0
  set extra 0
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    set is_reserved [expr {[lsearch -integer -sorted $reserved $i] >= 0}]
    if {$i % 3 == $phase && [lindex $inside $i] && !$is_reserved} {
      incr missing
    }
    if {$i % 3 != $phase && $is_reserved} {
      incr extra
    }
  }
  if {$missing} {
    lappend problems "$missing tracks of the reserved phase are not obstructed over the die height"
  }
  if {$extra} {
    lappend problems "$extra obstructed tracks lie between reserved ones"
  }
}
result reservation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $reserved] of [llength $tracks] M7 tracks, one in three"}]

# scan chains
# The successor of a chain net is the scan input, lockup latch or scan output
# that it reaches, through buffers and inverters only.
proc successors {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list end $index]
    }
  }
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(DLL|DHL|BUF|INV|HB)} $master] && $pin in {A D}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[successors [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

if {$stage ne "stitched"} {
  puts "chains: not judged at stage $stage, before stitching"
} else {
  set problems {}
  set lengths {}
  set on_chain [dict create]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      lappend inputs [$bterm getName]
    }
  }
  set inputs [lsort -dictionary $inputs]
  if {[llength $inputs] != 16} {
    lappend problems "[llength $inputs] scan inputs, not 16"
  }
  foreach input $inputs {
    regexp {\[(\d+)\]} $input -> index
    set net [[$block findBTerm $input] getNet]
    set chain {}
    while 1 {
      set next [successors $net 0]
      if {[llength $next] != 1} {
        set where [expr {[llength $chain] ? "after [[lindex $chain end] getName]" : "from $input"}]
        lappend problems "chain $index reaches [llength $next] scan inputs or outputs $where"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "end"} {
        if {$item != $index} {
          lappend problems "chain $index ends at scan_out\[$item\]"
        }
        break
      }
      if {[dict exists $on_chain [$item getName]]} {
        lappend problems "[$item getName] is reached twice"
        break
      }
      dict set on_chain [$item getName] $index
      lappend chain $item
      set net NULL
      foreach output [$item getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
      if {$net eq "NULL"} {
        lappend problems "[$item getName] drives no net"
        break
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    lappend lengths [llength $chain]
    foreach end [list [lindex $chain 0] [lindex $chain end]] {
      if {[string match *first_stage* [$end getName]]} {
        lappend problems "chain $index starts or ends on synchronizer stage [$end getName]"
      }
    }
  }
  if {[dict size $on_chain] == 0} {
    set problems [list "no scan input reaches a scan flop, so the chains are not stitched (STAGE floorplan or placed is for a database from before stitching)"]
  } elseif {[dict size $on_chain] != $scan_flops} {
    lappend problems "[dict size $on_chain] of $scan_flops scan flops are on chains"
  }
  if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }
  result chains [expr {[llength $problems] == 0 && [llength $lengths] == 16}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "16 chains of [lsort -unique -integer $lengths] flops, $scan_flops scan flops"}]
}

if {[llength $failures]} {
  puts "floorplan check failed: [join $failures {, }]"
  exit 1
}
puts "floorplan check passed"
