source flow/handoff_ports.tcl

set folder [file normalize $::env(CHECK_DIR)]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set result $::env(CHECK_RESULT)
file delete $result

proc fail {message} {
  puts "hand-off SDC check: FAIL $::mode $::corner: $message"
  exit 1
}

# hand-off netlist and parasitics on the kit's Liberty, in shift on the
# copy without the clock gates' open-arc condition
suppress_msg 1212
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
  if {![file readable $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
read_verilog [file join $folder $::env(DESIGN).v]
link_design $::env(DESIGN)
read_spef [file join $folder $::env(DESIGN).spef]

# Every file that the SDC opens, sources or runs is noted, and one outside
# the folder fails the check. The sign-off installation is on this machine,
# so a read of it would otherwise go unseen.
set outside {}
proc note_read {command operation} {
  set name [lindex $command 0]
  if {$name eq "exec"} {
    lappend ::outside $command
    return
  }
  set file [lindex $command [expr {$name eq "source" ? "end" : 1}]]
  if {![string match $::folder/* [file normalize $file]]} {
    lappend ::outside $file
  }
}
set watched {source open sta::include_file exec load}
foreach command $watched {
  trace add execution $command enter note_read
}
set ::$::env(DESIGN)_corner $corner
if {[catch {read_sdc [file join $folder $mode.sdc]} message]} {
  fail "$mode.sdc does not read: $message"
}
foreach command $watched {
  trace remove execution $command enter note_read
}
if {[llength $outside]} {
  fail "$mode.sdc reads outside $folder: [join [lsort -unique $outside] {, }]"
}

set count [write_port_slacks $::env(HANDOFF_SLACKS)]

# comparison with the flow's constraints on the final layout
proc read_slacks {file} {
  if {![file readable $file]} {
    fail "no port slacks in $file"
  }
  set slacks {}
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 3} {
      fail "unparsed line in $file: $line"
    }
    lassign $line port setup hold
    dict set slacks "$port setup" $setup
    dict set slacks "$port hold" $hold
  }
  close $stream
  return $slacks
}
set flow [read_slacks $::env(FLOW_SLACKS)]
set handoff [read_slacks $::env(HANDOFF_SLACKS)]

# A scan port without a timed path in shift means that the clock gates passed
# no edge, which the comparison alone misses when both sides read the same
# Liberty.
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e30}
}
if {$mode eq "shift"} {
  set untimed {}
  dict for {key slack} $handoff {
    if {[string match scan_in* $key] || [string match scan_out* $key]} {
      if {![timed $slack]} {
        lappend untimed $key
      }
    }
  }
  if {[llength $untimed]} {
    fail "[llength $untimed] scan port checks have no timed path: [join [lrange [lsort -dictionary $untimed] 0 7] {, }]"
  }
}

set limit [sta::time_sta_ui 0.1e-12]
set faults {}
set largest 0.0
set largest_at none
foreach key [lsort -unique [concat [dict keys $flow] [dict keys $handoff]]] {
  if {![dict exists $flow $key] || ![dict exists $handoff $key]} {
    lappend faults "$key: missing in [expr {[dict exists $flow $key] ? "the hand-off" : "the flow's"}] report"
    continue
  }
  set expected [dict get $flow $key]
  set found [dict get $handoff $key]
  if {$found eq $expected} {
    continue
  }
  if {![string is double -strict $expected] || ![string is double -strict $found]} {
    lappend faults "$key: $found against $expected"
    continue
  }
  set difference [expr {abs($found - $expected)}]
  if {$difference > $largest} {
    set largest $difference
    set largest_at $key
  }
  if {$difference > $limit} {
    lappend faults "$key: $found against $expected"
  }
}
if {$count == 0 || [dict size $flow] == 0} {
  fail "no ports reported"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  fail "[llength $faults] of [dict size $flow] port slacks differ by more than 0.1 ps or are missing"
}
set summary "$mode $corner: $count ports, [dict size $flow] slacks, "
if {$largest_at eq "none"} {
  append summary "all equal"
} else {
  append summary "largest difference [format %.4f $largest] [sta::unit_scale_abbrev_suffix time] ($largest_at)"
}
if {$mode eq "shift"} {
  set timed_ports {setup 0 hold 0}
  dict for {key slack} $handoff {
    if {[timed $slack]} {
      dict incr timed_ports [lindex $key 1]
    }
  }
  append summary ", [dict get $timed_ports setup] ports timed in setup and [dict get $timed_ports hold] in hold"
}
set stream [open $result w]
puts $stream $summary
close $stream
puts "hand-off SDC check: PASS $summary"
