read_db $::env(SOURCE)
set block [ord::get_db_block]

# the group nearest the most registers has every cell taken into use
set centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    dict lappend centres $group [$inst getLocation]
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  dict for {group locations} $centres {
    lassign [lindex $locations 0] gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  dict incr counts $best
}
set busiest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

# An output on a net of its own is enough to put a cell in use.
set spent 0
foreach inst [$block getInsts] {
  if {![string match ${busiest}_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block [$inst getName]_spent]
    }
  }
  incr spent
}
puts "spent $busiest, $spent cells, nearest group of [dict get $counts $busiest] registers"

write_db $::env(TARGET)
