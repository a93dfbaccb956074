read_db $::env(SOURCE)
set block [ord::get_db_block]

# westmost macro turned to R0, so its pins face away from its pair
set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($west eq {} || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
set location [$west getLocation]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation {*}$location
$west setPlacementStatus FIRM

write_db $::env(TARGET)
