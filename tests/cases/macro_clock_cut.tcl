read_db $::env(SOURCE)
set block [ord::get_db_block]

# macro clock root taken off the register tree, so the SRAMs get no clock
[[$block findInst macro_clock_root] findITerm A] disconnect

write_db $::env(TARGET)
