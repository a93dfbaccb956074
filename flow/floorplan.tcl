source flow/load.tcl

read_db [file join $build 2_scan.odb]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set macro_master $::env(MACRO_MASTER)
set halo $::env(MACRO_HALO_UM)
set margin $::env(CORE_MARGIN_UM)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# synthesized area with scan
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
puts [format "cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# The core keeps the outline that the chip has placed, 234.576 x 157.68 um,
# which is 73 steps of 2.16 um (eight rows and 45 M4 tracks, so the macros
# flush with its top edge keep their pins on track) by 4,344 sites.
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
foreach {name value step} [list height $core_height 2.16 width $core_width 0.054] {
  if {abs($value - [snap $value $step]) > 1e-6} {
    error "core $name $value um is not a whole number of $step um steps"
  }
}

initialize_floorplan -site $::env(SITE) -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro row
# Pairs from west to east are direct even, direct odd, conjugate even and
# conjugate odd. Half 0 is mirrored so that both macros of a pair face
# their pins into the shared channel, and neighbouring pairs abut back to
# back, so the whole width left over goes to the four channels.
set macro_dx [[[lindex $macros 0] getMaster] getWidth]
set core_box [$block getCoreArea]
set channel [expr {([$core_box dx] - 8 * $macro_dx) / 4}]
set macro_y [expr {[$core_box yMax] - [[[lindex $macros 0] getMaster] getHeight]}]
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(direct|conj)} $name -> bank] || ![regexp {(even|odd)} $name -> parity] || ![regexp {half([01])} $name -> half]} {
    error "macro $name names no bank, parity and half"
  }
  set pair [expr {($bank eq "direct" ? 0 : 2) + ($parity eq "even" ? 0 : 1)}]
  if {[dict exists $placed $pair$half]} {
    error "macros [dict get $placed $pair$half] and $name share one place"
  }
  dict set placed $pair$half $name
  set x [expr {[$core_box xMin] + $pair * (2 * $macro_dx + $channel)}]
  if {$half == 0} {
    $inst setOrient MY
  } else {
    set x [expr {$x + $macro_dx + $channel}]
    $inst setOrient R0
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $macro_y
  $inst setPlacementStatus FIRM
}

# rows cut around the macros, then taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + [master_area $inst]}]
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, taps %.1f um2, utilization %.1f%%, channels %.2f um" \
  $core_width $core_height $tap_area [expr {100 * $utilization}] [um $channel]]
if {$utilization > $::env(FLOORPLAN_UTILIZATION_LIMIT)} {
  error [format "utilization %.2f%% exceeds %.0f%% on the fixed outline" [expr {100 * $utilization}] [expr {100 * $::env(FLOORPLAN_UTILIZATION_LIMIT)}]]
}

# M7 reservation
# Every third M7 track stays free for the top level's feeds across the
# block. The obstructions go in before the grid and the router. Each is half
# a wire wide on the track centre, which keeps every wire off the track and
# leaves the supply pairs beside it the clearance that pdngen asks for.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [$m7 getPitchX]
set half_width [expr {[$m7 getWidth] / 4}]
set die_height [[$block getDieArea] dy]
set reserved 0
foreach x $m7_tracks {
  set track [expr {($x - [lindex $m7_tracks 0]) / $m7_pitch}]
  if {$track % $::env(M7_RESERVED_PERIOD) == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_height
    incr reserved
  }
}
puts "M7 tracks reserved: $reserved of [llength $m7_tracks]"

place_pins_from_plan $::env(PIN_PLAN)

save_design 3_floorplan.odb
