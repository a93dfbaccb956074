set input $::env(GATED_SHARE_INPUT)
set platform $::env(PLATFORM_DIR)
set target 0.90

# design and cell views
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {[file extension $input] ne ".odb"} {
  read_verilog $input
  link_design $::env(DESIGN)
}

# clock source of a net, through buffers and inverters
proc clock_source {net} {
  global source_of
  set name [get_full_name $net]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 0} {
    set source_of($name) [list ungated $name]
    return $source_of($name)
  }
  if {[llength $driver] > 1} {
    error "clock net $name has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $library_cell] == 0} {
    error "cell [get_full_name $cell] ($master) on clock net $name has no Liberty view"
  }
  if {[string match ICG* $master]} {
    set source_of($name) [list gated [get_full_name $cell]]
  } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    set input_pin [get_pins -of_objects $cell -filter "direction==input"]
    set source_of($name) [clock_source [get_nets -of_objects $input_pin]]
  } else {
    set source_of($name) [list ungated $name]
  }
  return $source_of($name)
}

# A spare is in use when one of its pins is on a net other than its group's tie
# net. Spare flops in use count as registers, the others are left out, since
# their clock is tied low.
proc spare_used {cell} {
  regexp {^(spare_[0-9]+)_} [get_full_name $cell] -> group
  foreach pin [get_pins -of_objects $cell] {
    # an open pin gives the string NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [get_full_name $net] ne "${group}_tie_lo"} {
      return 1
    }
  }
  return 0
}

# flops of the standard-cell library, macros left out
set flops 0
set gated 0
set spares_used 0
set spares_gated 0
set spares_left 0
set ungated_by_net [dict create]
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  set spare [string match spare_* [get_full_name $cell]]
  if {$spare && ![spare_used $cell]} {
    incr spares_left
    continue
  }
  incr flops
  incr spares_used $spare
  set net [get_nets -quiet -of_objects $clock_pin]
  if {[llength $net] == 0} {
    error "clock pin [get_full_name $clock_pin] is unconnected"
  }
  lassign [clock_source $net] kind source
  if {$kind eq "gated"} {
    incr gated
    incr spares_gated $spare
  } else {
    dict incr ungated_by_net $source
  }
}
if {$flops == 0} {
  error "no flip-flops found in $input"
}

# result
set share [expr {double($gated) / $flops}]
puts [format "gated_share: %s: %d of %d flip-flops are clocked through an ICG (%.1f%%), target at least %.0f%%" \
  $input $gated $flops [expr {100.0 * $share}] [expr {100.0 * $target}]]
puts "gated_share:   $spares_used spare flip-flops in use are counted ($spares_gated of them gated), $spares_left unused ones left out"
foreach source [lsort [dict keys $ungated_by_net]] {
  puts [format "gated_share:   %6d ungated on %s" [dict get $ungated_by_net $source] $source]
}
if {$share < $target} {
  puts "gated_share: FAIL, below the target"
  exit 1
}
puts "gated_share: PASS"
