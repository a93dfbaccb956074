read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUTPUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"

# one line an instance, grouped by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match *TAPCELL* [$master getName]]} {
    continue
  } elseif {[string match ICG* [$master getName]]} {
    set group clock_gate
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    set group register
  } else {
    set group logic
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}
close $out
