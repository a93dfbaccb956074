yosys -import

set top $::env(DESIGN)
set build $::env(BUILD)
set libs $::env(SYNTH_LIBS)

# cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
# The metal revision ties are instantiated cells here, and kept. The view
# lies in flow/ beside the rtl/ folder that the design's files come from, so
# that a patched copy brings its own revision.
set rtl_files [lmap file $::env(RTL_FILES) {
  regsub {(^|/)rtl/metal_revision\.sv$} $file {\1flow/metal_revision.sv}
}]
read_slang --top $top --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $top
setattr -set keep 1 t:TIELOx1_ASAP7_75t_* t:TIEHIx1_ASAP7_75t_*

# coarse, flat
synth -top $top -flatten -booth -run :fine

synth -top $top -noabc -extra-map $::env(ADDER_MAP) -run fine:check
opt -purge

# keep register names for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}

# flops
dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

# logic
# ABC's map reaches a shorter path here than the default &nf script, and
# sizing after it works toward the same target.
set constr [file join $build abc.constr]
set file [open $constr w]
puts $file "set_driving_cell $::env(DRIVER_CELL)"
puts $file "set_load $::env(PORT_LOAD_FF)"
close $file
set delay $::env(ABC_DELAY_PS)
set script "+strash;dch;map -B 0.9 -D $delay;topo;stime -c;buffer -c;upsize -c -D $delay;dnsize -c -D $delay;stime -p"
abc {*}$liberty {*}$dont_use -D $delay -constr $constr -script $script

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# reports
tee -o [file join $build synth_check.txt] check
tee -o [file join $build synth_stat.txt] stat {*}$liberty -liberty $::env(MACRO_LIB)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v]
