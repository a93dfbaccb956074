if {![info exists ::env(DATABASE)]} {
  error "DATABASE is not set"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$m7 eq "NULL" || $grid eq "NULL" || [$m7 getDirection] ne "VERTICAL"} {
  error "M7 has no vertical track grid"
}
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set tracks {}
foreach x [lsort -integer -unique [$grid getGridX]] {
  if {$x - $half_width >= [$die xMin] && $x + $half_width <= [$die xMax]} {
    lappend tracks $x
  }
}
if {[llength $tracks] == 0} {
  error "no M7 track lies inside the die"
}

# A track carries a shape that overlaps its wire, and is blocked by one that
# comes closer to its wire than the M7 spacing.
proc mark {x0 x1 owner} {
  global tracks half_width spacing used blocked
  set reach [expr {$half_width + $spacing}]
  set i [expr {[lsearch -integer -sorted -bisect $tracks [expr {$x0 - $reach}]] + 1}]
  for {} {$i < [llength $tracks]} {incr i} {
    set x [lindex $tracks $i]
    if {$x - $reach >= $x1} {
      break
    }
    if {$x - $half_width < $x1 && $x0 < $x + $half_width} {
      set used($i) $owner
    }
    if {![info exists blocked($i)]} {
      set blocked($i) $owner
    }
  }
}

proc mark_via {via x y owner} {
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] eq $::m7} {
      mark [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}] $owner
    }
  }
}

# reserved tracks
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  set first [lsearch -integer -sorted -bisect $tracks [expr {[$box xMin] - 1}]]
  for {set i [expr {$first + 1}]} {$i < [llength $tracks]} {incr i} {
    if {[lindex $tracks $i] > [$box xMax]} {
      break
    }
    lappend reserved $i
  }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] == 0} {
  error "no M7 track is reserved by an obstruction"
}

# supply and other special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        mark_via $via {*}[$shape getViaXY] "[$net getName] special via"
      } elseif {[$shape getTechLayer] eq $m7} {
        mark [$shape xMin] [$shape xMax] "[$net getName] special wire"
      }
    }
  }
}

# signal wires
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWirePathItr_begin $path_iterator $wire
  while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        mark_via $via {*}[$shape getViaXY] "[$net getName] via"
      } elseif {[$shape getTechLayer] eq $m7} {
        mark [$shape xMin] [$shape xMax] "[$net getName] wire"
      }
    }
  }
}

# block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        mark [$box xMin] [$box xMax] "pin [$bterm getName]"
      }
    }
  }
}

# cell and macro geometry
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $masters [$master getName]]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m7} {
        lappend boxes $box
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} {
            lappend boxes $box
          }
        }
      }
    }
    dict set masters [$master getName] $boxes
  }
  set boxes [dict get $masters [$master getName]]
  if {[llength $boxes] == 0} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  foreach box $boxes {
    set xs {}
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        switch $orient {
          R0 - MX { lappend xs [expr {$origin_x + $x}] }
          R180 - MY { lappend xs [expr {$origin_x - $x}] }
          R90 - MYR90 { lappend xs [expr {$origin_x - $y}] }
          R270 - MXR90 { lappend xs [expr {$origin_x + $y}] }
        }
      }
    }
    mark [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] "[$inst getName] ([$master getName])"
  }
}

# metal fill
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set rect [$fill getRect]
    mark [$rect xMin] [$rect xMax] "fill"
  }
}

set total [llength $tracks]
set carried [array size used]
set share [expr {100.0 * $carried / $total}]
set intruded {}
foreach i $reserved {
  if {[info exists blocked($i)]} {
    lappend intruded [format "%.3f um (%s)" [expr {[lindex $tracks $i] / double($dbu)}] $blocked($i)]
  }
}
puts [format "M7 tracks: %d, with shapes %d (%.1f%%, at most 66.7%%), reserved %d (%.1f%%)" \
  $total $carried $share [llength $reserved] [expr {100.0 * [llength $reserved] / $total}]]
puts "reserved tracks blocked: [llength $intruded]"
foreach line [lrange $intruded 0 9] {
  puts "  $line"
}

set failed 0
if {3 * $carried > 2 * $total} {
  puts "M7 track check: FAIL, more than two-thirds of the tracks carry shapes"
  set failed 1
}
if {[llength $intruded] > 0} {
  puts "M7 track check: FAIL, [llength $intruded] reserved tracks are not free"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "M7 track check passed"
