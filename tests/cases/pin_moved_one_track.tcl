# first output pin of the plan moved north by one track of its layer
read_db $::env(SOURCE)
set tech [[ord::get_db] getTech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set input [open $::env(PLAN)]
set output [open $::env(TARGET) w]
set moved {}
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {$moved eq {} && [regexp {^(out_\S+)\s+(\S+)\s+(M\d)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name edge layer x0 y0 x1 y1]} {
    set step [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
    set line [format "%-20s %-5s %-3s %9.3f %9.3f %9.3f %9.3f" $name $edge $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]]
    set moved "$name by $step um"
  }
  puts $output $line
}
close $input
close $output
if {$moved eq {}} {
  error "no output pin in $::env(PLAN)"
}
puts "moved $moved"
