source flow/load.tcl

# One corner a session, because with both loaded the fast view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set ::abstract_view 1
set ::clock_tree_built 1
read_db [file join $build final.odb]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_spef [file join $build final.spef]
# after the parasitics, so that the port budgets count from sign-off's register
read_constraints constraints/func.sdc

write_timing_model -library_name $::env(DESIGN)_$corner [file join $build $::env(DESIGN)_$corner.lib]
