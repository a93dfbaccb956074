read_db $::env(SOURCE)
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# a VSS strap along the first obstructed M7 track
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    break
  }
}
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE

write_db $::env(TARGET)
