source flow/load.tcl

read_db [file join $build 8_route.odb]

# Fill and decap have no pins above M1, so they go in after routing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# A net that shares its name with an instance is read by read_spef as a
# pin of that instance and loses its parasitics, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}

save_design 9_fill.odb

# Parasitics of the routed layout for the repair that follows. Extraction
# drops the router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $build 9_fill.spef]
