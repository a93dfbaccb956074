set platform $::env(PLATFORM_DIR)
set load $::env(BREAKDOWN_LOAD)
set reference_mw $::env(BREAKDOWN_REFERENCE_MW)
set detail_path $::env(BREAKDOWN_DETAIL)

# role rules
set role_kinds {role cell gate register macro port logic clock}
foreach kind $role_kinds {
  set rules($kind) {}
}
set role_file [open $::env(BREAKDOWN_ROLES)]
set line_number 0
while {[gets $role_file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set kind [lindex $fields 0]
  set expected [expr {$kind eq "logic" ? {4 5} : {3}}]
  if {$kind ni $role_kinds || [llength $fields] ni $expected} {
    error "$::env(BREAKDOWN_ROLES):$line_number: unparsed rule '$line'"
  }
  if {$kind eq "logic" && [llength $fields] == 5 && [lindex $fields 4] ne "tap"} {
    error "$::env(BREAKDOWN_ROLES):$line_number: the fifth field of a logic rule can only be tap"
  }
  lappend rules($kind) [lrange $fields 1 end]
}
close $role_file
foreach rule $rules(role) {
  lassign $rule role group
  if {$group ni {position tap sample shared} || [info exists role_group($role)]} {
    error "$::env(BREAKDOWN_ROLES): role $role is given twice or has no group among position, tap, sample and shared"
  }
  set role_group($role) $group
}
foreach kind [lrange $role_kinds 1 end] {
  foreach rule $rules($kind) {
    set named [expr {$kind eq "logic" ? [concat [lindex $rule 0] [split [lindex $rule 1] ,] [lindex $rule 2]] : [lindex $rule 1]}]
    foreach role $named {
      if {$role ne "*" && ![info exists role_group($role)]} {
        error "$::env(BREAKDOWN_ROLES): $kind rule '$rule' names the undeclared role $role"
      }
    }
  }
}

# typical corner, as for the power ratios
suppress_msg 1212
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "cannot read the activity annotation report:\n$annotation"
}
if {$annotated < 0.95 * ($annotated + $unannotated)} {
  error "only $annotated of [expr {$annotated + $unannotated}] pins have activity from $::env(POWER_SAIF)"
}

# unit of a name in the flat netlist
# Flops take the name of the wire that they drive, so the window registers are named after the
# lane ports (sample_direct) and the capture registers after top-level wires. Gated flops are
# therefore placed by the name of their clock gate, and only ungated ones by their own name.
proc name_unit {name} {
  switch -regexp -matchvar match -- $name {
    {^(clkbuf|clkload|delaybuf|macro_clock)} { return "clock tree" }
    {^hold[0-9]+$} { return "hold buffers" }
    {^(place|load_slew|wire|rebuffer|split)[0-9]+$} { return "repair buffers" }
    {^(input|output)[0-9]+$} { return "port buffers" }
    {^scan_lockup} { return "scan lockups" }
    {^g_lane\[([0-9]+)\]} { return "lane [lindex $match 1]" }
    {^u_weight_unit\.} { return "weight unit" }
    {^u_direct_window\.} { return "direct window" }
    {^u_conjugate_window\.} { return "conjugate window" }
    {^(u_direct_bank\.|capture_(even|odd)_direct\[)} { return "direct bank" }
    {^(u_conjugate_bank\.|capture_(even|odd)_conjugate\[)} { return "conjugate bank" }
    {^(u_direct_fill\.|direct_write_|direct_half_full|dfill_)} { return "direct fill" }
    {^(u_conjugate_fill\.|conjugate_write_|conjugate_half_full|cfill_)} { return "conjugate fill" }
    {^(u_address\.|frac_|kscale\[|offset_)} { return "address" }
    {^(u_sequencer\.|release_half)} { return "sequencer" }
    {^(g_stage\[|channel\[|first_row\[|valid\[|g_row_used\[)} { return "stage tags" }
    {^(u_output\.|out_)} { return "output stage" }
    {^(u_config_regs\.|u_config_sync\.|u_core_reset\.|hold_|commit_|snapshot_|reg_)} { return "register side" }
  }
  return ""
}

set buffer_units {"hold buffers" "repair buffers" "port buffers"}

proc driver_instance {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set pins [$net pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && ![$other is_top_level_port]} {
      set driver [$other instance]
    }
  }
  $pins finish
  return $driver
}

proc load_pins {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load]} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

proc pins_of {instance direction} {
  set result {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} {
      continue
    }
    if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
      lappend result $pin
    }
  }
  $pins finish
  return $result
}

# instances, their names and classes
set scene [sta::cmd_scene]
set instances {}
set macros {}
foreach instance [get_cells *] {
  set name [get_name $instance]
  set master [get_property $instance ref_name]
  set by_name($instance) $name
  set master_of($instance) $master
  if {[string match fakeram* $master]} {
    lappend macros $instance
    continue
  }
  lappend instances $instance
  set outputs [pins_of $instance output]
  set clock_network [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock_network 0
    }
  }
  set class($instance) [expr {$clock_network ? "clock" : "logic"}]
}
foreach instance [all_registers -cells] {
  if {[info exists class($instance)] && $class($instance) eq "logic"} {
    set class($instance) sequential
  }
}

# the clock gate of each flop, through the buffers and inverters of the tree
proc clock_gate_of {pin} {
  set driver [driver_instance $pin]
  while {$driver ne ""} {
    set master [get_property $driver ref_name]
    if {[string match ICG* $master]} {
      return $driver
    }
    set cell [$driver liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return ""
    }
    set driver [driver_instance [lindex [pins_of $driver input] 0]]
  }
  return ""
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[info exists class($instance)] && $class($instance) eq "sequential"} {
    lappend clock_pins $pin
    set gate [clock_gate_of $pin]
    set gate_of($instance) [expr {$gate eq "" ? "ungated" : [regsub {\.u_icg$} $by_name($gate) {}]}]
    if {$gate ne ""} {
      set function($instance) [name_unit $by_name($gate)]
    }
  }
}

# Registers, clock gates and macros place the logic that feeds them: a cell goes to the unit
# of the nearest register, gate or macro input in its fanout. Buffers pass the unit through.
set queue {}
foreach instance [concat $macros $instances] {
  set unit [name_unit $by_name($instance)]
  set name_unit_of($instance) $unit
  if {![info exists function($instance)] && $unit ne "" && $unit ni $buffer_units && $unit ne "clock tree"} {
    set function($instance) $unit
  }
  if {[info exists function($instance)]} {
    lappend queue $instance
    set sink($instance) $instance
    if {![info exists gate_of($instance)]} {
      set gate_of($instance) [expr {[string match ICG* $master_of($instance)] ? [regsub {\.u_icg$} $by_name($instance) {}] : "-"}]
    }
  }
}
foreach port [get_ports -quiet * -filter "direction==output"] {
  set unit [name_unit [get_name $port]]
  set driver [driver_instance [sta::find_pin [get_name $port]]]
  if {$unit ne "" && $driver ne "" && ![info exists function($driver)]} {
    set function($driver) $unit
    set gate_of($driver) "-"
    set sink($driver) "port [get_name $port]"
    lappend queue $driver
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach instance $queue {
    foreach pin [pins_of $instance input] {
      if {[sta::is_clock $pin]} {
        continue
      }
      # A spare group's tie feeds the spares left as well, which stay unattributed.
      set driver [driver_instance $pin]
      if {$driver eq "" || [info exists function($driver)] || $class($driver) eq "clock" ||
          [regexp {^spare_[0-9]+_tie$} $by_name($driver)]} {
        continue
      }
      if {$name_unit_of($driver) ne "" && $name_unit_of($driver) ni $buffer_units} {
        continue
      }
      # a register keeps its own clock gate, as a spare flop in use without a unit does
      set function($driver) $function($instance)
      if {$class($driver) ne "sequential"} {
        set gate_of($driver) $gate_of($instance)
        set sink($driver) $sink($instance)
      } else {
        set sink($driver) $driver
      }
      lappend next $driver
    }
  }
  set queue $next
}

# logic that feeds no register takes the unit of its drivers
# The queue starts in netlist order, because the order of the array's names
# changes from run to run and a cell between two units would change with it.
set queue {}
foreach instance [concat $macros $instances] {
  if {[info exists function($instance)]} {
    lappend queue $instance
  }
}
if {[llength $queue] != [array size function]} {
  error "[array size function] cells have a unit, [llength $queue] of them in the netlist"
}
set fed_order {}
while {[llength $queue] > 0} {
  set next {}
  foreach instance $queue {
    foreach pin [pins_of $instance output] {
      foreach load_pin [load_pins $pin] {
        set receiver [$load_pin instance]
        if {![info exists class($receiver)] || [info exists function($receiver)] || $class($receiver) eq "clock"} {
          continue
        }
        set function($receiver) $function($instance)
        if {$class($receiver) ne "sequential"} {
          set gate_of($receiver) $gate_of($instance)
        }
        set fed_by($receiver) $instance
        lappend fed_order $receiver
        lappend next $receiver
      }
    }
  }
  set queue $next
}

# hold buffers on scan paths end at a scan input, through any further buffers
proc on_scan_path {instance} {
  set seen {}
  set queue [list $instance]
  while {[llength $queue] > 0} {
    set next {}
    foreach cell $queue {
      foreach pin [pins_of $cell output] {
        foreach load [load_pins $pin] {
          if {[$load port_name] eq "SI"} {
            return 1
          }
          set receiver [$load instance]
          if {[name_unit [get_name $receiver]] in $::buffer_units && $receiver ni $seen} {
            lappend seen $receiver
            lappend next $receiver
          }
        }
      }
    }
    set queue $next
  }
  return 0
}

foreach instance $instances {
  set unit $name_unit_of($instance)
  if {$class($instance) eq "clock" && ![string match ICG* $master_of($instance)]} {
    set unit "clock tree"
  } elseif {$unit eq "hold buffers"} {
    set unit [expr {[on_scan_path $instance] ? "hold buffers, scan paths" : "hold buffers, data paths"}]
  } elseif {$unit ni $buffer_units && $unit ne "clock tree" && $unit ne "scan lockups"} {
    set unit [expr {[info exists function($instance)] ? $function($instance) : "unattributed"}]
  }
  set unit_of($instance) $unit
  if {![info exists gate_of($instance)]} {
    set gate_of($instance) "-"
  }
}

# roles
# A rule matches a name with every index written as # and without a flop's suffix. Registers
# take the role of their own name or else that of their clock gate.
proc rule_name {name} {
  regsub -all {\[[0-9]+\]} [regsub {\$.*$} $name {}] {#}
}

proc rule_role {kind name} {
  foreach rule $::rules($kind) {
    if {[string match [lindex $rule 0] $name]} {
      return [lindex $rule 1]
    }
  }
  return ""
}

set unmatched {}
foreach instance $instances {
  set role [rule_role cell [rule_name $by_name($instance)]]
  if {$role ne ""} {
    set role_of($instance) $role
  }
}
foreach instance $instances {
  if {$class($instance) ne "sequential" || [info exists role_of($instance)]} {
    continue
  }
  set role [rule_role register [rule_name $by_name($instance)]]
  if {$role eq "" && $gate_of($instance) ni {ungated -}} {
    set role [rule_role gate [rule_name $gate_of($instance)]]
  }
  if {$role eq ""} {
    lappend unmatched $by_name($instance)
  } else {
    set role_of($instance) $role
  }
}
foreach instance $instances {
  if {[string match ICG* $master_of($instance)]} {
    set gate_role($instance) [rule_role gate [rule_name [regsub {\.u_icg$} $by_name($instance) {}]]]
    if {$gate_role($instance) eq ""} {
      lappend unmatched $by_name($instance)
    }
  }
}
foreach instance $macros {
  set role [rule_role macro [rule_name $by_name($instance)]]
  if {$role eq ""} {
    lappend unmatched $by_name($instance)
  } else {
    set role_of($instance) $role
    set macro_role($instance) $role
  }
}

# A clock buffer or gate goes with the registers that it clocks, through further buffers and
# gates, when they all have one role. The clock rule takes it when they have several or when
# it reaches a macro, whose clock serves the fill and the reads alike.
foreach pin [all_registers -clock_pins] {
  set register_clock($pin) 1
}

proc clock_roles {instance} {
  if {[info exists ::reached($instance)]} {
    return $::reached($instance)
  }
  set ::reached($instance) {}
  set roles {}
  foreach pin [pins_of $instance output] {
    foreach load [load_pins $pin] {
      set receiver [$load instance]
      if {[info exists ::class($receiver)] && $::class($receiver) eq "clock"} {
        lappend roles {*}[clock_roles $receiver]
      } elseif {[info exists ::register_clock($load)] && [info exists ::class($receiver)] &&
                $::class($receiver) eq "sequential" && [info exists ::role_of($receiver)]} {
        lappend roles $::role_of($receiver)
      } else {
        lappend roles -
      }
    }
  }
  set ::reached($instance) [lsort -unique $roles]
}

foreach instance $instances {
  if {$class($instance) ne "clock" || [info exists role_of($instance)]} {
    continue
  }
  set roles [clock_roles $instance]
  if {[llength $roles] == 1 && $roles ne "-"} {
    set role_of($instance) $roles
  } else {
    set role [rule_role clock [rule_name $by_name($instance)]]
    if {$role eq ""} {
      lappend unmatched $by_name($instance)
    } else {
      set role_of($instance) $role
    }
  }
}

# registers and macros that feed a cell through logic, as role, lane and tap
# A register of a tap role has the lane and the tap as the first two indices of its name.
proc source_keys {instance} {
  if {[info exists ::source_keys_of($instance)]} {
    return $::source_keys_of($instance)
  }
  set ::source_keys_of($instance) {}
  set keys {}
  foreach pin [pins_of $instance input] {
    set driver [driver_instance $pin]
    if {$driver ne "" && [info exists ::class($driver)] && $::class($driver) eq "logic"} {
      lappend keys {*}[source_keys $driver]
    } elseif {$driver ne "" && [info exists ::role_of($driver)] &&
              ([info exists ::macro_role($driver)] || $::class($driver) eq "sequential")} {
      set key [list $::role_of($driver)]
      if {$::role_group($::role_of($driver)) eq "tap"} {
        set indices [regexp -all -inline {\[[0-9]+\]} $::by_name($driver)]
        lappend key {*}[lrange $indices 0 1]
      }
      lappend keys $key
    } else {
      lappend keys -
    }
  }
  set ::source_keys_of($instance) [lsort -unique $keys]
}

proc logic_role {instance role} {
  foreach rule $::rules(logic) {
    lassign $rule sink_role sources logic_role per_tap
    if {$sink_role ne $role} {
      continue
    }
    if {$sources eq "*"} {
      return $logic_role
    }
    set keys [source_keys $instance]
    set taps {}
    set matched [expr {[llength $keys] > 0}]
    foreach key $keys {
      if {[lindex $key 0] ni [split $sources ,]} {
        set matched 0
      }
      lappend taps [lrange $key 1 end]
    }
    if {$matched && ($per_tap eq "" || [llength [lsort -unique $taps]] == 1)} {
      return $logic_role
    }
  }
  return $role
}

# Named logic, such as a tie cell that synthesis names after the flop that it feeds, is a
# unit of its own for the propagation, so it looks for the nearest register, gate or macro.
proc fanout_sink {instance} {
  set seen {}
  set queue [list $instance]
  while {[llength $queue] > 0} {
    set next {}
    foreach cell $queue {
      foreach pin [pins_of $cell output] {
        foreach load [load_pins $pin] {
          set receiver [$load instance]
          if {[info exists ::gate_role($receiver)] || [info exists ::macro_role($receiver)] ||
              ([info exists ::class($receiver)] && $::class($receiver) eq "sequential")} {
            return $receiver
          }
          if {[info exists ::class($receiver)] && $::class($receiver) eq "logic" && $receiver ni $seen} {
            lappend seen $receiver
            lappend next $receiver
          }
        }
      }
    }
    set queue $next
  }
  return ""
}

foreach instance $instances {
  if {![info exists role_of($instance)] && [info exists sink($instance)] && $sink($instance) eq $instance &&
      $class($instance) eq "logic"} {
    set sink($instance) [fanout_sink $instance]
  }
}

# A buffer of the flow keeps its own role and passes that of its sink on to the logic behind
# it. Logic behind named logic waits for a second pass.
foreach pass {1 2} {
  foreach instance $instances {
    if {$class($instance) ne "logic" || [info exists passed($instance)] || ![info exists sink($instance)]} {
      continue
    }
    set target $sink($instance)
    set role ""
    if {[string match "port *" $target]} {
      set role [rule_role port [rule_name [string range $target 5 end]]]
    } elseif {[info exists gate_role($target)]} {
      set role $gate_role($target)
    } elseif {[info exists macro_role($target)]} {
      set role $macro_role($target)
    } elseif {[info exists role_of($target)] && $class($target) eq "sequential"} {
      set role [logic_role $instance $role_of($target)]
    } elseif {$target eq $instance && [info exists role_of($instance)]} {
      set role $role_of($instance)
    } elseif {[info exists passed($target)]} {
      set role $passed($target)
    }
    if {$role ne ""} {
      set passed($instance) $role
      if {![info exists role_of($instance)]} {
        set role_of($instance) $role
      }
    }
  }
}
foreach instance $fed_order {
  set driver $fed_by($instance)
  if {[info exists passed($driver)]} {
    set passed($instance) $passed($driver)
  } elseif {[info exists role_of($driver)]} {
    set passed($instance) $role_of($driver)
  } else {
    continue
  }
  if {![info exists role_of($instance)]} {
    set role_of($instance) $passed($instance)
  }
}
foreach instance $instances {
  if {![info exists role_of($instance)] && $class($instance) eq "logic"} {
    lappend unmatched $by_name($instance)
  }
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] cells match no role rule of $::env(BREAKDOWN_ROLES), among them [lrange $unmatched 0 4]"
}

# power of every cell with the activity of the run
set design [sta::design_power $scene]
foreach instance [concat $instances $macros] {
  set power($instance) [sta::instance_power $instance $scene]
}

# The internal power of a flop's clock pin cannot be read apart from its other arcs, so it is
# taken as the drop in the flop's internal power when that pin alone is given no toggles.
set_power_activity -pins $clock_pins -activity 0 -duty 0.5
foreach pin $clock_pins {
  set instance [$pin instance]
  set clock_internal($instance) [expr {[lindex $power($instance) 0] - [lindex [sta::instance_power $instance $scene] 0]}]
}

# sums by class and by unit, in watts
foreach group {clock sequential combinational leakage} {
  set by_class($group) 0.0
}
set detail [open $detail_path w]
puts $detail "instance\tmaster\tclass\tunit\tfunction\trole\tclock_gate\tinternal_mw\tswitching_mw\tleakage_mw\tclock_pin_mw"
set total 0.0
foreach rule $rules(role) {
  set role [lindex $rule 0]
  set by_role($role) 0.0
  set role_cells($role) 0
  set role_registers($role) 0
}
foreach instance $instances {
  lassign $power($instance) internal switching leakage sum
  set clock_pin [expr {[info exists clock_internal($instance)] ? $clock_internal($instance) : 0.0}]
  set dynamic [expr {$internal + $switching}]
  switch $class($instance) {
    clock {
      set by_class(clock) [expr {$by_class(clock) + $dynamic}]
    }
    sequential {
      set by_class(clock) [expr {$by_class(clock) + $clock_pin}]
      set by_class(sequential) [expr {$by_class(sequential) + $dynamic - $clock_pin}]
    }
    default {
      set by_class(combinational) [expr {$by_class(combinational) + $dynamic}]
    }
  }
  set by_class(leakage) [expr {$by_class(leakage) + $leakage}]
  set unit $unit_of($instance)
  foreach {key value} [list total $sum clock [expr {$class($instance) eq "clock" ? $dynamic : $clock_pin}] leakage $leakage] {
    if {![info exists by_unit($unit,$key)]} {
      set by_unit($unit,$key) 0.0
    }
    set by_unit($unit,$key) [expr {$by_unit($unit,$key) + $value}]
  }
  incr cells($unit)
  set role $role_of($instance)
  set by_role($role) [expr {$by_role($role) + $sum}]
  incr role_cells($role)
  if {$class($instance) eq "sequential"} {
    incr role_registers($role)
    if {$role_group($role) eq "tap"} {
      set taps([lrange [regexp -all -inline {\[[0-9]+\]} $by_name($instance)] 0 1]) 1
    }
  }
  set total [expr {$total + $sum}]
  puts $detail [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $by_name($instance) $master_of($instance) \
    [expr {$class($instance) eq "logic" ? "combinational" : $class($instance)}] $unit \
    [expr {[info exists function($instance)] ? $function($instance) : "-"}] [string map {_ " "} $role] $gate_of($instance) \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $clock_pin}]]
}
close $detail

# spare cells in use and left
# A spare is in use when one of its pins is on a net other than its group's tie
# net. The others, tie cells included, have every pin on the tie net.
foreach state {used left} {
  set spare_cells($state) 0
  set spare_total($state) 0.0
  set spare_leakage($state) 0.0
}
foreach instance $instances {
  if {![regexp {^(spare_[0-9]+)_} $by_name($instance) -> group]} {
    continue
  }
  set state left
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set net [[$pins next] net]
    if {$net ne "NULL" && [get_full_name $net] ne "${group}_tie_lo"} {
      set state used
    }
  }
  $pins finish
  incr spare_cells($state)
  set spare_total($state) [expr {$spare_total($state) + [lindex $power($instance) 3]}]
  set spare_leakage($state) [expr {$spare_leakage($state) + [lindex $power($instance) 2]}]
}

# totals against the design figure and the power ratio run
set design_mw [expr {1e3 * ([lindex $design 3] - [lindex $design 19] - [lindex $design 23])}]
set total_mw [expr {1e3 * $total}]
set class_mw 0.0
foreach group {clock sequential combinational leakage} {
  set class_mw [expr {$class_mw + 1e3 * $by_class($group)}]
}
set role_mw 0.0
foreach role [array names by_role] {
  set role_mw [expr {$role_mw + 1e3 * $by_role($role)}]
}
set clock_group_mw [expr {1e3 * [lindex $design 15]}]
set clock_cells_mw 0.0
foreach instance $instances {
  if {$class($instance) eq "clock"} {
    set clock_cells_mw [expr {$clock_cells_mw + 1e3 * [lindex $power($instance) 3]}]
  }
}
foreach {label value against_label against} [list \
    "the sum over cells" $total_mw "the design total" $design_mw \
    "the sum over classes" $class_mw "the design total" $design_mw \
    "the sum over roles" $role_mw "the design total" $design_mw \
    "the clock-network cells" $clock_cells_mw "the clock group" $clock_group_mw \
    "the design total" $design_mw "the power ratio figure" $reference_mw] {
  if {abs($value - $against) > 0.005 * abs($against)} {
    error [format "%s (%.4f mW) and %s (%.4f mW) differ by more than 0.5%%" $label $value $against_label $against]
  }
}

foreach group {clock sequential combinational leakage} {
  puts [format "CLASS %s %-16s %9.4f" $load $group [expr {1e3 * $by_class($group)}]]
}
foreach unit [lsort [array names cells]] {
  puts [format "UNIT %s %-28s %6d %9.4f %9.4f %9.4f" $load [string map {" " _} $unit] $cells($unit) \
    [expr {1e3 * $by_unit($unit,total)}] [expr {1e3 * $by_unit($unit,clock)}] [expr {1e3 * $by_unit($unit,leakage)}]]
}
foreach rule $rules(role) {
  lassign $rule role group
  puts [format "ROLE %s %-8s %-28s %6d %6d %9.4f" $load $group $role $role_cells($role) $role_registers($role) \
    [expr {1e3 * $by_role($role)}]]
}
puts "TAPS $load [array size taps]"
foreach state {used left} {
  puts [format "SPARE %s %-4s %6d %9.4f %9.4f" $load $state $spare_cells($state) \
    [expr {1e3 * $spare_total($state)}] [expr {1e3 * $spare_leakage($state)}]]
}
foreach instance $macros {
  lassign $power($instance) internal switching leakage sum
  puts [format "MACRO %s %-36s %9.4f %9.4f %9.4f" $load $by_name($instance) \
    [expr {1e3 * ($internal + $switching)}] [expr {1e3 * $leakage}] [expr {1e3 * $sum}]]
}
puts [format "TOTAL %s std_cell_mw %.4f design_mw %.4f reference_mw %.4f macro_mw %.4f cells %d" \
  $load $total_mw $design_mw $reference_mw [expr {1e3 * [lindex $design 19]}] [llength $instances]]
