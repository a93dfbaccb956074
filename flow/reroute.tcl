# A router session over the whole routed block takes up nets far from a
# change and its first pass alone took 23 minutes on twelve threads (runs 11
# and 14). The changed nets are therefore routed in a scratch session that
# holds a window of the layout around them, in which every other net is a
# special net with its shapes as special wires, and their wiring is written
# back into the layout net by net.

set reroute_script [file normalize [info script]]

proc reroute_box_intersects {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach area $boxes {
    lassign $area a0 b0 a1 b1
    if {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1} {
      return 1
    }
  }
  return 0
}

proc reroute_box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

proc reroute_rect {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc reroute_bloat {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# pins of a net, as boxes
proc reroute_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [reroute_rect [[$iterm getInst] getBBox]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [reroute_rect $box]
      }
    }
  }
  return $boxes
}

proc reroute_net_window {net margin} {
  set boxes [reroute_pin_boxes $net]
  if {$boxes eq {}} {
    return {}
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [reroute_bloat [list $x0 $y0 $x1 $y1] $margin]
}

# Metal and vias of a routed net as text. Wire shapes are merged layer by
# layer, so that the same metal compares equal however the router or the
# splice has cut it into paths and segments.
proc reroute_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set vias {}
  set layers [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend vias [list [$via getName] {*}[reroute_rect [$shape getBox]]]
      } else {
        dict lappend layers [[$shape getTechLayer] getName] [odb::newSetFromRect {*}[reroute_rect [$shape getBox]]]
      }
    }
  }
  set shapes [lsort $vias]
  foreach layer [lsort [dict keys $layers]] {
    set outlines {}
    foreach polygon [odb::getPolygons [odb::orSets [dict get $layers $layer]]] {
      lappend outlines [lmap point [odb::getPoints $polygon] {list [$point getX] [$point getY]}]
    }
    lappend shapes [list $layer [lsort $outlines]]
  }
  return $shapes
}

# DEF wiring of the scratch session, encoded into the nets of this block
proc reroute_def_wiring {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set routes [dict create]
  set channel [open $file]
  set in_nets 0
  set current {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$in_nets} {
      set in_nets [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {[regexp {^- (\S+)} $line -> name]} {
      # DEF escapes brackets and slashes in names, which the database keeps
      # escaped only inside a flattened hierarchical name
      if {![dict exists $wanted $name]} {
        set name [string map {\\[ [ \\] ] \\/ /} $name]
      }
      set current [expr {[dict exists $wanted $name] ? $name : {}}]
      if {$current ne {}} {
        dict set routes $current {}
      }
      continue
    }
    if {$current ne {}} {
      dict append routes $current " $line"
    }
  }
  close $channel
  return $routes
}

proc reroute_encode {net text} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    error "reroute: no wiring for net [$net getName] in the scratch result"
  }
  set text [string range $text [expr {$start + 8}] end]
  set end [string first ";" $text]
  set text [string range $text 0 [expr {$end - 1}]]
  regsub -all {\+ (SHAPE|USE|SOURCE|WEIGHT)\s+\S+} $text {} text
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $text]
  set rule [$net getNonDefaultRule]

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  set new_path 1
  set taper 0
  set first {}
  set x 0
  set y 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set new_path 1
      set taper 0
      incr index
      continue
    }
    if {$new_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "reroute: unknown layer $token in the wiring of [$net getName]"
      }
      incr index
      if {[lindex $tokens $index] eq "TAPER"} {
        set taper 1
        incr index
      }
      set new_point 1
      set first {}
      if {$rule ne "NULL" && !$taper} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      set new_path 0
      continue
    }
    if {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      set index [expr {$close + 1}]
      lassign $values px py extension
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      # The encoder takes no extension from Tcl. A path end whose extension
      # differs from half the width is moved along the path by the
      # difference, which gives the same metal.
      set point [list $x $y $extension]
      if {$new_point} {
        set first $point
        set new_point 0
      } else {
        reroute_add_segment $encoder $first $point [expr {[$layer getWidth] / 2}]
        set first {}
      }
      continue
    }
    if {$first ne {}} {
      $encoder addPoint {*}[lrange $first 0 1]
      set first {}
    }
    if {$token eq "RECT"} {
      set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      $encoder addRect {*}$values
      set index [expr {$index + 7}]
      continue
    }
    if {$token eq "MASK" || $token eq "STYLE"} {
      incr index 2
      continue
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        error "reroute: via $token of net [$net getName] is not in the layout"
      }
      $encoder addVia $via
    }
    incr index
  }
  if {$first ne {}} {
    $encoder addPoint {*}[lrange $first 0 1]
  }
  $encoder end
}

proc reroute_add_segment {encoder begin end half} {
  lassign $begin x0 y0 e0
  lassign $end x1 y1 e1
  set dx [expr {$x1 > $x0 ? 1 : ($x1 < $x0 ? -1 : 0)}]
  set dy [expr {$y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0)}]
  if {$e0 ne ""} {
    set x0 [expr {$x0 + $dx * ($half - $e0)}]
    set y0 [expr {$y0 + $dy * ($half - $e0)}]
  }
  if {$e1 ne ""} {
    set x1 [expr {$x1 - $dx * ($half - $e1)}]
    set y1 [expr {$y1 - $dy * ($half - $e1)}]
  }
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
}

proc reroute_peak_memory {} {
  set channel [open /proc/self/status]
  set text [read $channel]
  close $channel
  regexp {VmHWM:\s+([0-9]+)} $text -> kilobytes
  return [expr {$kilobytes / 1024}]
}

# Markers of the router's rule check over a set of boxes. The check works in
# tiles of seven global-route cells and also reports markers from the far
# edge of each tile's shape window, where a net is only partly loaded, so a
# marker that stands before a change and after it is not counted (run 20).
proc reroute_markers {boxes file} {
  # Two windows are checked as one box around them where that box is no
  # larger than the two apart. One box around every window of a change with
  # long nets took half the block and over 25 GB (run 29).
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      set index 0
      foreach kept $result {
        set union [list [expr {min([lindex $box 0], [lindex $kept 0])}] [expr {min([lindex $box 1], [lindex $kept 1])}] \
          [expr {max([lindex $box 2], [lindex $kept 2])}] [expr {max([lindex $box 3], [lindex $kept 3])}]]
        if {[reroute_box_area $union] <= [reroute_box_area $box] + [reroute_box_area $kept]} {
          lset result $index $union
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $result]} {
        lappend result $box
      }
    }
    set boxes $result
  }
  set markers {}
  set index 0
  foreach box $boxes {
    set report $file.$index.rpt
    file delete $report
    tee -quiet -variable log [list drt::check_drc -box $box -output_file $report]
    if {[file exists $report]} {
      set channel [open $report]
      set type {}
      set sources {}
      while {[gets $channel line] >= 0} {
        if {[regexp {violation type: (.*)$} $line -> type]} {
          continue
        }
        if {[regexp {srcs: (.*)$} $line -> sources]} {
          continue
        }
        if {[regexp {bbox = (.*)$} $line -> area]} {
          lappend markers [list $type [string trim $sources] $area]
        }
      }
      close $channel
    }
    incr index
  }
  return [lsort -unique $markers]
}

# Routes the nets named in changed again and returns the nets whose wires
# differ from before. Neighbours that the router or the check names in a
# marker are taken up and routed again with them.
proc reroute_nets {changed args} {
  set options [dict merge [dict create -margin 6.0 -dir [file join $::build reroute] -attempts 3] $args]
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round([dict get $options -margin] * $dbu)}]
  set folder [dict get $options -dir]
  file mkdir $folder

  set nets {}
  set boxes {}
  set original [dict create]
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      dict set original $name [reroute_wire_shapes $net]
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $name
    set box [reroute_net_window $net $margin]
    if {$box ne {}} {
      lappend boxes $box
    }
  }
  if {$nets eq {}} {
    puts "reroute: no nets to route"
    return {}
  }

  set released {}
  for {set attempt 1} {$attempt <= [dict get $options -attempts]} {incr attempt} {
    set routed [concat $nets $released]
    foreach name $routed {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }

    # wires of every net in the window, before
    set before [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {[reroute_box_intersects [reroute_bloat [reroute_rect [$net getTermBBox]] $margin] $boxes]} {
        dict set before [$net getName] [reroute_wire_shapes $net]
      }
    }
    set markers_before [reroute_markers $boxes [file join $folder check_before]]

    set odb [file join $folder window.odb]
    write_db $odb
    set channel [open [file join $folder window.txt] w]
    puts $channel [list $routed $boxes]
    close $channel
    set scratch_start [clock milliseconds]
    set scratch_peak 0
    set text {}
    file delete [file join $folder window.def] [file join $folder window_routed.def]
    foreach {step command} [list window [list reroute_scratch $odb [file join $folder window.txt] $folder] route [list reroute_route_window $folder]] {
      set script [file join $folder $step.tcl]
      set channel [open $script w]
      puts $channel "set ::build [list $::build]"
      puts $channel "source [list $::reroute_script]"
      puts $channel "set_thread_count $::env(THREADS)"
      puts $channel $command
      close $channel
      set log [file join $folder ${step}_$attempt.log]
      if {[catch {exec timeout 1200 /usr/bin/time -f "peak %M kB" openroad -no_init -no_splash -exit $script >& $log} message]} {
        error "reroute: the scratch session failed, see $log: $message"
      }
      set channel [open $log]
      set step_text [read $channel]
      close $channel
      append text $step_text
      regexp {peak ([0-9]+) kB} $step_text -> peak
      set scratch_peak [expr {max($scratch_peak, $peak)}]
    }
    if {![regexp {reroute: scratch violations ([0-9]+)} $text -> violations]} {
      error "reroute: the scratch session gave no violation count, see $log"
    }
    puts "reroute: attempt $attempt, [llength $routed] nets in a scratch session of [expr {([clock milliseconds] - $scratch_start) / 1000.0}] s and [expr {$scratch_peak / 1024}] MB, $violations violations"

    set names {}
    set new_markers {}
    set markers_after {}
    if {$violations > 0} {
      set channel [open [file join $folder scratch_drc.rpt]]
      set names [regexp -all -inline {net:\S+} [read $channel]]
      close $channel
    } else {
      set routes [reroute_def_wiring [file join $folder window_routed.def] $routed]
      foreach name $routed {
        if {![dict exists $routes $name]} {
          error "reroute: the scratch session returned no wiring for $name"
        }
        reroute_encode [$block findNet $name] [dict get $routes $name]
      }
      # The router does not hold a route to every rule against special
      # wiring (a corner spacing on M4 in run 20), so the layout is checked
      # again around the window once the wires are in.
      set markers_after [reroute_markers $boxes [file join $folder check_after]]
      set new_markers [lmap marker $markers_after {expr {$marker in $markers_before ? [continue] : $marker}}]
      foreach marker $new_markers {
        puts "reroute: new marker $marker"
        lappend names {*}[regexp -all -inline {net:\S+} [lindex $marker 1]]
      }
    }

    # neighbours named by the markers are taken up and routed again with the
    # changed nets
    set more {}
    foreach name $names {
      set name [string map {\\[ [ \\] ] \\/ /} [string range $name 4 end]]
      if {$name ni $routed && $name ni $more} {
        lappend more $name
      }
    }
    if {$violations > 0 || $new_markers ne {}} {
      # A marker that names only the routed nets is routed again in a window
      # wider by the margin, which gives the router other room (a wire by a
      # port pin at the die edge in run 29).
      if {$more eq {} && $new_markers ne {} && $violations == 0} {
        set margin [expr {$margin + round([dict get $options -margin] * $dbu)}]
        set boxes [lmap name $routed {reroute_net_window [$block findNet $name] $margin}]
        set boxes [lsearch -all -inline -not -exact $boxes {}]
        puts "reroute: markers on the routed nets alone, window margin widened to [expr {$margin / double($dbu)}] um"
        continue
      }
      if {$more eq {}} {
        error "reroute: faults that no neighbour causes, see [file join $folder scratch_drc.rpt]"
      }
      foreach name $more {
        set net [$block findNet $name]
        if {[$net isSpecial]} {
          error "reroute: the supply net $name is in the way"
        }
        lappend released $name
        dict set original $name [reroute_wire_shapes $net]
        lappend boxes [reroute_net_window $net $margin]
      }
      puts "reroute: neighbours taken up: $more"
      continue
    }

    # wires of every net in the window, after
    set rerouted {}
    dict for {name shapes} [dict merge $before $original] {
      if {[reroute_wire_shapes [$block findNet $name]] ne $shapes} {
        lappend rerouted $name
      }
    }
    foreach name $routed {
      if {![dict exists $before $name] && ![dict exists $original $name] && $name ni $rerouted} {
        lappend rerouted $name
      }
    }
    set unexpected [lmap name $rerouted {expr {$name in $routed ? [continue] : $name}}]
    if {$unexpected ne {}} {
      error "reroute: wires changed outside the routed nets: $unexpected"
    }

    puts [format "reroute: %d nets routed, %d rerouted (%s), %d scratch violations, %d check markers before and %d after, %d new, %.1f s, peak %d MB here" \
      [llength $routed] [llength $rerouted] [join [lsort $rerouted] " "] $violations \
      [llength $markers_before] [llength $markers_after] [llength $new_markers] \
      [expr {([clock milliseconds] - $start) / 1000.0}] [reroute_peak_memory]]
    return [lsort $rerouted]
  }
  error "reroute: faults left after [dict get $options -attempts] attempts"
}

# The scratch session. Cells outside the window are removed, every net but
# the routed ones is made special with its shapes in the window as special
# wires, and the routed nets get global and detailed routing.
proc reroute_scratch {odb window folder} {
  set start [clock milliseconds]
  read_db $odb
  set block [ord::get_db_block]
  set channel [open $window]
  lassign [read $channel] routed boxes
  close $channel
  set dbu [$block getDbUnitsPerMicron]

  set keep [dict create]
  foreach name $routed {
    dict set keep $name 1
  }

  # Spare cells, their tie nets and the metal revision ties are marked
  # dont_touch, which odb also holds against removing a cell or its pins, so
  # the marks are lifted in this copy.
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  # nets held as special wiring, chosen while every pin is still in place
  set held 0
  set reach [expr {5 * $dbu}]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    $net clearGuides
    if {[dict exists $keep [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {[reroute_box_intersects [reroute_bloat [reroute_rect [$net getTermBBox]] $reach] $boxes]} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![reroute_box_intersects [reroute_rect [$shape getBox]] $boxes]} {
              continue
            }
            if {[$shape isVia]} {
              set point [odb::dbWirePathShape_point_get $path_shape]
              set via [$shape getTechVia]
              if {$via eq "NULL"} {
                set via [$shape getVia]
              }
              odb::dbSBox_create $swire $via [$point x] [$point y] NONE
            } else {
              # The router extends a special wire of no shape by half its
              # width at both ends, which hid a corner spacing fault in the
              # first trial, so the exact box is kept by a shape type.
              odb::dbSBox_create $swire [$shape getTechLayer] {*}[reroute_rect [$shape getBox]] COREWIRE
            }
          }
        }
        incr held
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
  }

  set removed 0
  foreach inst [$block getInsts] {
    if {![reroute_box_intersects [reroute_rect [$inst getBBox]] $boxes]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "reroute: scratch window $removed cells removed, [llength [$block getInsts]] kept, $held nets held, [llength $routed] to route ([expr {([clock milliseconds] - $start) / 1000.0}] s)"

  write_def [file join $folder window.def]
}

# The router crashed at its end on the pruned database, but not on the same
# window read back from DEF, so the routing runs in a session of its own.
proc reroute_route_window {folder} {
  set start [clock milliseconds]
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  if {[info exists ::env(SWAP_LEFS)]} {
    foreach lef $::env(SWAP_LEFS) {
      read_lef $lef
    }
  }
  read_def [file join $folder window.def]

  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
  global_route -allow_congestion
  set report [file join $folder scratch_drc.rpt]
  file delete $report
  # A fault against held wiring does not go away with more passes, and the
  # driver then takes up the neighbour, so the router stops early.
  detailed_route -output_drc $report -droute_end_iter 12 -verbose 1
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  write_def [file join $folder window_routed.def]
  puts "reroute: scratch violations $violations"
  puts "reroute: scratch done ([expr {([clock milliseconds] - $start) / 1000.0}] s)"
}
