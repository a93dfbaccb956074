source flow/load.tcl

read_db [file join $build final.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# reserved M7 tracks
# Every track that the floorplan reserved is found again from the track grid
# and must match the floorplan's obstructions, so that the abstract opens
# exactly the tracks that the router kept free.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [$m7 getPitchX]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set reserved {}
foreach x $m7_tracks {
  set track [expr {($x - [lindex $m7_tracks 0]) / $m7_pitch}]
  if {$track % $::env(M7_RESERVED_PERIOD) == 0
      && $x - $m7_half_width >= [$die xMin] && $x + $m7_half_width <= [$die xMax]} {
    lappend reserved $x
  }
}
set floorplan_reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend floorplan_reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $reserved] == 0 || $reserved ne [lsort -integer $floorplan_reserved]} {
  error "reserved M7 tracks of the grid ([llength $reserved]) differ from the floorplan's obstructions ([llength $floorplan_reserved])"
}

# open columns
# A wire on a reserved track needs its own width and the M7 spacing on both
# sides. On M9 the columns are the supply pins, widened by the M9 spacing,
# so that the top level's straps run over the pins into the block.
set m7_reach [expr {$m7_half_width + [$m7 getSpacing]}]
set open(M7) {}
foreach x $reserved {
  lappend open(M7) [list [expr {$x - $m7_reach}] [expr {$x + $m7_reach}] "track [um $x]"]
}
set m9 [$tech findLayer M9]
set open(M9) {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend open(M9) [list [expr {[$box xMin] - [$m9 getSpacing]}] [expr {[$box xMax] + [$m9 getSpacing]}] \
          "[$bterm getName] pin at [um [$box xMin]]"]
      }
    }
  }
}
set open(M9) [lsort -integer -index 0 $open(M9)]
if {[llength $open(M9)] == 0} {
  error "no supply pin on M9"
}

# abstract
# The stock abstract obstructs every used layer over the whole block. M7
# and M9 are obstructed between the open columns instead, over the full
# height, so that the block's later routes stay inside the same abstract.
proc between_columns {columns} {
  global die
  set rects {}
  set left [$die xMin]
  foreach column $columns {
    lassign $column x0 x1
    if {$x0 > $left} {
      lappend rects [list $left [$die yMin] $x0 [$die yMax]]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < [$die xMax]} {
    lappend rects [list $left [$die yMin] [$die xMax] [$die yMax]]
  }
  return $rects
}

if {![info exists ::env(CHECK_LEF)]} {
  set draft $::env(ABSTRACT_LEF).draft
  write_abstract_lef -bloat_occupied_layers $draft
  set input [open $draft]
  set lines [split [read $input] "\n"]
  close $input

  set output {}
  set section ""
  set layer ""
  set replaced {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in {M7 M9}} {
        lappend output $line
        foreach rect [between_columns $open($layer)] {
          lappend output [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {um $value}]]
        }
        lappend replaced $layer
        continue
      }
    }
    if {$section eq "OBS" && $layer in {M7 M9} && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend output $line
  }
  if {[lsort $replaced] ne {M7 M9}} {
    error "the written abstract has no whole M7 and M9 obstruction to replace (found: $replaced)"
  }
  set out [open $draft w]
  puts -nonewline $out [join $output "\n"]
  close $out
  set checked $draft
} else {
  set checked $::env(CHECK_LEF)
}

# read back
# Every line of a port or of the obstructions must parse, since a shape that
# is skipped here would pass unseen.
set input [open $checked]
set lef_lines [split [read $input] "\n"]
close $input
set section ""
set obstructions [dict create]
set pins [dict create]
set size {}
set number 0
foreach line $lef_lines {
  incr number
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "MACRO"} {
    set macro [lindex $words 1]
  } elseif {$keyword eq "SIZE" && $section eq ""} {
    set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
  } elseif {$keyword eq "PIN" && $section eq ""} {
    set section PIN
    set pin [lindex $words 1]
  } elseif {$keyword eq "PORT" && $section eq "PIN"} {
    set section PORT
  } elseif {$keyword eq "OBS"} {
    set section OBS
  } elseif {$keyword eq "END" && $section eq "PORT"} {
    set section PIN
  } elseif {$keyword eq "END" && $section eq "PIN" && [lindex $words 1] eq $pin} {
    set section ""
  } elseif {$keyword eq "END" && $section eq "OBS"} {
    set section ""
  } elseif {$section in {PORT OBS} && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$section in {PORT OBS} && $keyword eq "RECT" && [llength $words] == 6 && [lindex $words 5] eq ";"} {
    set rect [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
    if {$section eq "OBS"} {
      dict lappend obstructions $layer $rect
    } else {
      dict lappend pins $layer [list {*}$rect $pin]
    }
  } elseif {$section in {PORT OBS}} {
    error "$checked line $number is not understood: $line"
  }
}
if {![info exists macro] || $macro ne $design} {
  error "$checked holds no macro $design"
}
if {$size ne [list [$die dx] [$die dy]]} {
  error "$checked gives the size $size, the die is [$die dx] [$die dy]"
}

proc layer_rects {table layer} {
  if {[dict exists $table $layer]} {
    return [dict get $table $layer]
  }
  return {}
}

# block shapes
# Wires, supply shapes, the metal of their vias and the block pins on a
# layer, each with its net.
proc add_via {via x y layer net kind} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend ::shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net $kind]
    }
  }
}

proc block_shapes {layer} {
  global block
  set ::shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          add_via $via {*}[$shape getViaXY] $layer [$net getName] "supply via"
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend ::shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName] supply]
        }
      }
    }
  }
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
          add_via $via {*}[$shape getViaXY] $layer [$net getName] "wire via"
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend ::shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName] wire]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} {
      set rect [$fill getRect]
      lappend ::shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill fill]
    }
  }
  return $::shapes
}

proc inside {shape rects} {
  lassign $shape x0 y0 x1 y1
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

# check
# An open column must be clear of obstructions and of other nets' pins over
# the whole block height, and every shape of the block must lie under an
# obstruction or inside a pin of its own net.
set failed 0
foreach layer_name {M7 M9} {
  set layer [$tech findLayer $layer_name]
  set layer_obstructions [layer_rects $obstructions $layer_name]
  set layer_pins [layer_rects $pins $layer_name]

  set blocked {}
  foreach column $open($layer_name) {
    lassign $column x0 x1 label
    foreach rect [concat $layer_obstructions $layer_pins] {
      lassign $rect left bottom right top owner
      if {$left < $x1 && $x0 < $right && $bottom < [$die yMax] && [$die yMin] < $top
          && !($layer_name eq "M9" && [string match "$owner pin*" $label])} {
        lappend blocked "$label by [join [lmap value [lrange $rect 0 3] {um $value}]] [expr {$owner eq "" ? "obstruction" : "pin $owner"}]"
        break
      }
    }
  }

  set shapes [block_shapes $layer]
  set uncovered {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1 net kind
    set own_pins {}
    foreach rect $layer_pins {
      if {[lindex $rect 4] eq $net} {
        lappend own_pins $rect
      }
    }
    if {![inside $shape $layer_obstructions] && ![inside $shape $own_pins]} {
      lappend uncovered "$net $kind [join [lmap value [lrange $shape 0 3] {um $value}]]"
    }
  }

  puts [format "%s: %d open columns, %d obstructed; %d shapes of the block, %d outside every obstruction and pin" \
    $layer_name [llength $open($layer_name)] [llength $blocked] [llength $shapes] [llength $uncovered]]
  foreach line [concat [lrange $blocked 0 9] [lrange $uncovered 0 9]] {
    puts "  $line"
  }
  if {[llength $shapes] == 0} {
    puts "abstract check: FAIL, no $layer_name shape found in the block"
    set failed 1
  }
  if {[llength $blocked] > 0} {
    puts "abstract check: FAIL, [llength $blocked] open $layer_name columns are obstructed"
    set failed 1
  }
  if {[llength $uncovered] > 0} {
    puts "abstract check: FAIL, [llength $uncovered] $layer_name shapes lie outside every obstruction"
    set failed 1
  }
}
puts [format "reserved M7 tracks: %d, pitch %s um, first at x = %s um from the block origin, width %s um, clear %s um either side" \
  [llength $reserved] [um [expr {$::env(M7_RESERVED_PERIOD) * $m7_pitch}]] [um [expr {[lindex $reserved 0] - [$die xMin]}]] \
  [um [$m7 getWidth]] [um [$m7 getSpacing]]]
if {$failed} {
  exit 1
}
if {![info exists ::env(CHECK_LEF)]} {
  file rename -force $draft $::env(ABSTRACT_LEF)
}
puts "abstract check passed: $checked"
