set input $::env(VT_MIX_INPUT)
set platform $::env(PLATFORM_DIR)
set target 0.25

# design, by LEF alone since only master names are needed
suppress_message ORD 2011
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $input
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]

# count by threshold flavor, the suffix of the master name
# Spare cells count as standard cells of their flavor, in use or not. A spare
# is in use when one of its pins is on a net other than its group's tie net,
# and the tie cell of each group is counted apart.
set counts [dict create L 0 SL 0 R 0]
set excluded [dict create fill 0 decap 0 tap 0 macro 0]
set spares [dict create used 0 left 0 tie 0]
set spare_flavors [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> group kind]} {
    set state [expr {$kind eq "tie" ? "tie" : "left"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$state eq "left" && [$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [$net getName] ne "${group}_tie_lo"} {
        set state used
      }
    }
    dict incr spares $state
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
      set flavor other
    }
    dict incr spare_flavors $flavor
  }
  if {$type eq "CORE_WELLTAP"} {
    dict incr excluded tap
  } elseif {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {$type eq "CORE_SPACER"} {
    dict incr excluded fill
  } elseif {[$master isBlock]} {
    dict incr excluded macro
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    error "instance [$inst getName] has master $name, which is neither an ASAP7 standard cell nor a macro"
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$cells == 0} {
  error "no standard cells found in $input"
}

# result
set share [expr {double([dict get $counts SL]) / $cells}]
puts [format "vt_mix: %s: %d of %d standard cells are SLVT (%.1f%%), target at most %.0f%%" \
  $input [dict get $counts SL] $cells [expr {100.0 * $share}] [expr {100.0 * $target}]]
puts [format "vt_mix:   LVT %d, SLVT %d, RVT %d" [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
set flavors {}
foreach flavor [lsort [dict keys $spare_flavors]] {
  lappend flavors "[dict get {L LVT SL SLVT R RVT other other} $flavor] [dict get $spare_flavors $flavor]"
}
puts [format "vt_mix:   of them %d spare cells (%s), %d in use, %d left and %d tie cells" \
  [tcl::mathop::+ {*}[dict values $spares]] [join $flavors {, }] \
  [dict get $spares used] [dict get $spares left] [dict get $spares tie]]
puts [format "vt_mix:   not counted: %d fill, %d decap, %d tap, %d macro" \
  [dict get $excluded fill] [dict get $excluded decap] [dict get $excluded tap] [dict get $excluded macro]]
if {$share > $target} {
  puts "vt_mix: FAIL, above the target"
  exit 1
}
puts "vt_mix: PASS"
