read_db $::env(SOURCE)
set block [ord::get_db_block]

# The register side's flop of lane 0's saturation flag takes its data from a
# spare flop that is never clocked, so it holds no known value after reset.
set flag [$block findNet u_config_regs.saturation_n_0]
if {$flag eq "NULL"} {
  error "no net u_config_regs.saturation_n_0, so the layout is not of metal revision 1"
}
set flop ""
foreach iterm [$flag getITerms] {
  if {[$iterm isOutputSignal]} {
    set flop [$iterm getInst]
  }
}
if {$flop eq ""} {
  error "nothing drives u_config_regs.saturation_n_0"
}
set unclocked ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_dffhqn_[0-9]+$} [$inst getName] -> group] &&
      [[[$inst findITerm CLK] getNet] getName] eq "${group}_tie_lo" && [[$inst findITerm QN] getNet] eq "NULL"} {
    set unclocked $inst
    break
  }
}
if {$unclocked eq ""} {
  error "no spare flop is left"
}
set unknown [odb::dbNet_create $block saturation_unreset]
[$unclocked findITerm QN] connect $unknown
$flop setDoNotTouch 0
set data [$flop findITerm D]
$data disconnect
$data connect $unknown
puts "[$flop getName]/D now from [$unclocked getName]/QN"

write_db $::env(TARGET)
