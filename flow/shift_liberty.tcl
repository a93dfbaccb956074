lassign $argv source target

# Each ICG cell passes CLK to GCLK on three arcs: a rise without a condition
# and two falls, one for the open gate (ENA or SE high) and one for the
# closed gate. With SE held at 1 the open condition is true, and OpenSTA
# then disables the unconditional rise arc, so no rising edge reaches the
# gated registers. The condition is taken off the open fall arc, which
# leaves the rise arc in force.
set open_when {when : "(ENA) + (!ENA * SE)";}

set stream [open $source]
set lines [split [read -nonewline $stream] "\n"]
close $stream

set cell ""
set pin ""
set depth 0
set timing_depth -1
set related ""
set gates 0
set edited 0
set kept {}
foreach line $lines {
  set text [string trim $line]
  if {[regexp {^cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell]} {
    set pin ""
    if {[string match ICG* $cell]} {
      incr gates
    }
  }
  regexp {^pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> pin
  if {[regexp {^timing\s*\(} $text]} {
    set timing_depth $depth
    set related ""
  }
  regexp {^related_pin\s*:\s*"?(\w+)"?} $text -> related
  if {$timing_depth >= 0 && [string match ICG* $cell] && $pin eq "GCLK" && $related eq "CLK" && $text eq $open_when} {
    incr edited
  } else {
    lappend kept $line
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
  }
}

if {$gates == 0 || $edited != $gates} {
  puts stderr "$source: $gates ICG cells, $edited open clock arcs found"
  exit 1
}
set stream [open $target.new w]
puts $stream [join $kept "\n"]
close $stream
file rename -force $target.new $target
puts "$target: condition taken off the open CLK to GCLK fall arc of $edited ICG cells"
