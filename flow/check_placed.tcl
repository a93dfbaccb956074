source flow/load.tcl

set stage [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "5_2_scan_stitch.odb"}]
load_design $stage

set block [ord::get_db_block]
set failures {}

# endpoints without a constraint
tee -variable log -quiet {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoints?} $log -> verb count]} {
  lappend failures "$count unconstrained endpoints"
  puts $log
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend failures "macro $name is not flush with the core's top edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros, not 8"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne ($type eq "POWER" ? "VDD" : "VSS")} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins not on VDD or VSS"
}
# Cells from global placement are off the rows, so only the grid itself is
# checked before detailed placement.
set grid_only [expr {[string match {5_[12]_*} $stage] ? "-floorplanning" : ""}]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_only} message]} {
    lappend failures "$net_name: $message"
  }
}

if {[llength $failures]} {
  error "$stage fails: [join $failures {; }]"
}
puts "$stage: constraints, macros and supplies pass"
