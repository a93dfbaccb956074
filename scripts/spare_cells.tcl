set input $::env(SPARE_INPUT)
set reach $::env(SPARE_REACH_UM)
set map $::env(SPARE_MAP)

read_db $input
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# groups by name, and the registers of the design
set groups [dict create]
set registers {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller] || $type eq "CORE_WELLTAP" || [$master isBlock]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    # A spare is in use when one of its pins is on a net other than its group's
    # tie net. The tie cell is counted apart.
    set state [expr {[string match *_tie [$inst getName]] ? "tie" : "left"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$state eq "left" && [$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [$net getName] ne "${group}_tie_lo"} {
        set state used
      }
    }
    dict lappend groups $group [list [$master getName] $x $y $state]
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    lappend registers [list [$inst getName] $x $y]
  }
}
if {[dict size $groups] == 0} {
  error "no spare cells in $input"
}

# centre, contents and use of each group
# A group serves while it has a cell left, so only those groups reach registers.
set centres {}
set lines {}
set totals [dict create used 0 left 0 tie 0]
set spent {}
dict for {group cells} $groups {
  set kinds [dict create]
  set states [dict create used 0 left 0 tie 0]
  set sum_x 0.0
  set sum_y 0.0
  set spread 0.0
  foreach cell $cells {
    lassign $cell master x y state
    dict incr kinds [regsub {_ASAP7_75t_.*$} $master {}]
    dict incr states $state
    dict incr totals $state
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  foreach cell $cells {
    set spread [expr {max($spread, hypot([lindex $cell 1] - $centre_x, [lindex $cell 2] - $centre_y))}]
  }
  if {[dict get $states left] > 0} {
    lappend centres [list $group $centre_x $centre_y]
  } else {
    lappend spent $group
  }
  set contents {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend contents "[dict get $kinds $kind] $kind"
  }
  lappend lines [list $group $centre_x $centre_y $spread [dict get $states used] [dict get $states left] [join $contents {, }]]
}
if {[llength $centres] == 0} {
  error "no spare group in $input has a cell left"
}

# reach of every register
set farthest 0.0
set beyond 0
set worst ""
foreach register $registers {
  lassign $register name x y
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set worst $name
  }
  if {$nearest > $reach} {
    incr beyond
  }
}

set spares 0
dict for {group cells} $groups {
  incr spares [llength $cells]
}

# map for the integration notes
set file [open $map w]
puts $file "Group   Centre x, y (um)   Spread (um)   Used   Left   Cells"
foreach line [lsort -index 0 $lines] {
  lassign $line group x y spread used left contents
  puts $file [format "%-7s %7.1f, %7.1f   %11.1f   %4d   %4d   %s" $group $x $y $spread $used $left $contents]
}
puts $file [format "%-7s %31s   %4d   %4d   %d tie cells" total "" [dict get $totals used] [dict get $totals left] [dict get $totals tie]]
close $file

puts [format "spare_cells: %s: %d groups, %d cells, %.2f%% of %d placed cells" \
  $input [dict size $groups] $spares [expr {100.0 * $spares / $placed}] $placed]
puts [format "spare_cells: %d in use, %d left and %d tie cells, groups with no cell left: %s" \
  [dict get $totals used] [dict get $totals left] [dict get $totals tie] \
  [expr {[llength $spent] > 0 ? [join [lsort $spent] {, }] : "none"}]]
foreach line [lsort -index 0 $lines] {
  lassign $line group x y spread used left
  puts [format "spare_cells:   %s %2d in use, %2d left" $group $used $left]
}
puts [format "spare_cells: %d registers, farthest %.1f um from a group centre with cells left (%s), reach %.1f um" \
  [llength $registers] $farthest $worst $reach]
puts "spare_cells: map in $map"
if {$beyond > 0} {
  puts "spare_cells: FAIL, $beyond registers lie beyond the reach"
  exit 1
}
puts "spare_cells: PASS"
