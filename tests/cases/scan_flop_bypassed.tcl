read_db $::env(SOURCE)
set block [ord::get_db_block]

# tenth flop of chain 11 taken off the chain, its successor fed from its own scan input
set net [[$block findBTerm {scan_in[11]}] getNet]
set chain {}
while {[llength $chain] < 11} {
  set next ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "chain 11 ends after [llength $chain] cells"
  }
  if {[string match SDF* [[$next getMaster] getName]]} {
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  } else {
    set net [[$next findITerm Q] getNet]
  }
}
set removed [lindex $chain 9]
set successor [lindex $chain 10]
set scan_input [$successor findITerm SI]
$scan_input disconnect
$scan_input connect [[$removed findITerm SI] getNet]
puts "[$removed getName] is off chain 11"

write_db $::env(TARGET)
