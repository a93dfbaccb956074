source flow/load.tcl

# The last hold misses are mended on the routed layout, timed with its own
# extracted parasitics, and only the nets that the repair touches are routed
# again.
load_corners 9_fill.odb
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build 9_fill.spef]
}
set block [ord::get_db_block]

report_worst_slack -min -digits 1
report_tns -min -digits 1

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# long clock leaves
# A leaf net whose registers lie far from its buffer gives them clock slews
# above the limit at the typical corner, so those registers get a buffer of
# their own beside them.
set buffer_master $::env(CTS_BUFFER)
set index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  lassign [$output getAvgXY] found driver_x driver_y
  set far {}
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {CLK clk} || [string match clkbuf_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(CLOCK_LEAF_REACH_UM) * 1000} {
      lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
  set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
  insert_buffer -buffer_cell $buffer_master -net [[$output getNet] getName] -load_pins $far \
    -location [list $x $y] -buffer_name clock_leaf_$index -net_name clock_leaf_$index
  puts "eco: clock_leaf_$index drives [llength $far] registers of [[$output getNet] getName]"
  incr index
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement

# wires of every net on a cell that is new, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# The router can stop on a pin of an untouched net that lost its access
# point beside a moved cell (DRT-1231). That net's wire is taken up too and
# the routing is started again.
for {set attempt 0} {$attempt < $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  set route_log [file join $build logs eco_route_$attempt.log]
  set route [list detailed_route -output_drc [file join $build reports 10_eco_drc.rpt] -verbose 1]
  if {![catch {tee -file $route_log $route} message]} {
    break
  }
  set file [open $route_log]
  set text [read $file]
  close $file
  if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  regsub -all {\\} $pin {} pin
  set slash [string last / $pin]
  set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  puts "eco: $pin has no access point, net [$net getName] is routed again"
  odb::dbWire_destroy [$net getWire]
}
if {![design_is_routed]} {
  error "nets are left unrouted after the repair"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

save_design 10_eco.odb
