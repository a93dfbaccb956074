read_db $::env(SOURCE)
set block [ord::get_db_block]

# data input of lane 1's sticky flag tied low, its scan path left as it is
set flag ""
foreach inst [$block getInsts] {
  if {[string match {u_config_sync.saturation\[1\]$*} [string map {\\ ""} [$inst getName]]]} {
    set flag $inst
  }
}
if {$flag eq ""} {
  error "no flop u_config_sync.saturation\[1\]"
}

set master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $master saturation_flag_tie]
set net [odb::dbNet_create $block saturation_flag_tie_lo]
[$tie findITerm L] connect $net
set data [$flag findITerm D]
$data disconnect
$data connect $net
puts "[$flag getName] takes its data from a low tie"

write_db $::env(TARGET)
