set build $::env(BUILD)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_libraries
}

# A name in the SDC that matches nothing only warns in OpenSTA, so the log of
# read_sdc is searched for it and the stage stops.
proc read_constraints {sdc} {
  tee -variable log -quiet [list read_sdc $sdc]
  puts -nonewline $log
  foreach line [split $log "\n"] {
    if {[regexp {not found|No (port|pin|net|cell|clock)s? matched|Warning: .* was not found} $line]} {
      error "$sdc matches nothing: $line"
    }
  }
}

# The pins stay where release 1.7 placed them, because the chip has routed
# to that abstract. The plan gives each signal pin's edge, layer and shape.
# A pin already in place is left alone, so that the stage after the
# floorplan keeps the database as it was.
proc read_pin_plan {path} {
  set plan [dict create]
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(west|east|south|north)\s+(M\d)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$} $line -> name edge layer x0 y0 x1 y1]} {
      close $file
      error "$path line $number cannot be read: $line"
    }
    if {[dict exists $plan $name]} {
      close $file
      error "$path line $number names $name a second time"
    }
    dict set plan $name [list $edge $layer $x0 $y0 $x1 $y1]
  }
  close $file
  return $plan
}

proc place_pins_from_plan {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set plan [read_pin_plan $path]
  set problems {}
  set ports 0
  set moved 0

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    if {![dict exists $plan $name]} {
      lappend problems "port $name has no entry"
      continue
    }
    lassign [dict get $plan $name] edge layer_name x0 y0 x1 y1
    dict unset plan $name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      lappend problems "$name is on $layer_name, which the kit does not have"
      continue
    }
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {round($value * $dbu)}]
    }

    # place the pin unless it is in place
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [$bpin getPlacementStatus] [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$shapes ne [list [list PLACED $layer_name {*}$box]]} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$box
      $bpin setPlacementStatus PLACED
      incr moved
    }

    # read back
    set bpins [$bterm getBPins]
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[llength $bpins] != 1 || [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne [list $layer_name {*}$box]} {
      lappend problems "$name is not where its entry puts it"
    }
    set on_edge [dict get [dict create \
      west [expr {[lindex $box 0] == [$die xMin]}] east [expr {[lindex $box 2] == [$die xMax]}] \
      south [expr {[lindex $box 1] == [$die yMin]}] north [expr {[lindex $box 3] == [$die yMax]}]] $edge]
    if {!$on_edge} {
      lappend problems "$name is not on the $edge edge"
    }
  }
  foreach name [dict keys $plan] {
    lappend problems "entry $name names no port"
  }
  if {[llength $problems]} {
    error "pin plan $path: [join [lrange $problems 0 19] {; }]"
  }
  puts "pin plan $path: $ports signal ports, $moved placed"
}

# Clock tree and later stages time setup at the slow corner and hold at both.
proc read_corner_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIB)] {
    read_liberty -corner fast $lib
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read with the tree built. Read
# before the parasitics, the pick fell in run 10 on a register 18 ps earlier
# on the routed layout than the one that sign-off picks, so the input paths
# were repaired against budgets 18 ps looser in setup and tighter in hold. A
# stage that times the layout therefore loads with deferred budgets, which
# keep the clocks ideal and the ports at the clock edge, and reads the
# budgets once its parasitics are in.
proc load_corners {db {sdc constraints/func.sdc} {budgets now}} {
  set ::scan_enable_free 1
  set ::clock_tree_built [expr {$budgets ne "deferred"}]
  read_db [file join $::build $db]
  read_corner_libraries
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
  set_dont_use $::env(DONT_USE)
}

# The constraints again, with propagated clocks and the port budgets counted
# from the mean arrival on the parasitics now loaded.
proc read_port_budgets {{sdc constraints/func.sdc}} {
  set ::clock_tree_built 1
  read_constraints $sdc
}

# Extraction drops the router's patches, so the database is written first.
proc extract_layout {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $::build $spef]
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::build $spef]
  }
}

# One corner a session, as in sign-off: with both loaded, the fast corner
# takes the slow corner's clock-to-output, and the register that the port
# budgets count from is the one nearest the mean arrival at the corner loaded.
proc load_final_corner {corner} {
  set ::clock_tree_built 1
  read_db [file join $::build final.odb]
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
  }
  read_spef [file join $::build final.spef]
}

proc load_design {db {sdc constraints/func.sdc}} {
  set ::scan_enable_free 1
  read_db [file join $::build $db]
  read_libraries
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  # M8 and M9 carry only the grid
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# global_connect skips cells marked dont_touch, so the mark is lifted
# around it.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# Cells added by a stage join the supply nets by the grid's rules.
proc save_design {db} {
  connect_supplies
  write_db [file join $::build $db]
}

proc report_stage {name} {
  set file [file join $::build reports $name.rpt]
  file mkdir [file dirname $file]
  close [open $file w]
  foreach command {
    report_design_area
    {report_tns -digits 1}
    {report_wns -digits 1}
    {report_worst_slack -max -digits 1}
    {puts "slew violations: [sta::max_slew_violation_count]"}
    {puts "capacitance violations: [sta::max_capacitance_violation_count]"}
    {report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded -digits 1}
  } {
    tee -file $file -append -quiet [list uplevel #0 $command]
  }
}

# Hold buffers of the repair, by the kind of pin at the end of their chain.
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set kinds [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    incr total
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$load getMaster] getName] eq $::env(MACRO_MASTER)} {
        set kind "SRAM [regsub {\[.*} $pin {}]"
      } elseif {[[$load getMaster] isBlock] || [string match DFF* [[$load getMaster] getName]] || [string match SDF* [[$load getMaster] getName]]} {
        set kind "flop $pin"
      } else {
        set kind "logic"
      }
      dict incr kinds $kind
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$port getIoType] eq "OUTPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
          dict incr kinds "output port"
        }
      }
    }
  }
  puts "hold buffers: $total"
  dict for {kind count} $kinds {
    puts "  last in a chain to $kind: $count"
  }
}

# A net that shares its name with an instance is read by read_spef as a pin
# of that instance, and is illegal in a written netlist, so it takes a suffix.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      puts "net $name renamed ${name}_net"
    }
  }
}
