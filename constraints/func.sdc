set core_period 868
set cfg_period 5000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# The flow leaves scan_en free, so that its tree is buffered and the shift
# paths get hold repair.
if {[info exists ::scan_enable_free]} {
  # scan_en switches only in shift, which gives it eleven core periods.
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  # hold stays at the launch edge
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  # The same eleven periods hold where scan_en reaches cfg_clk flops, which
  # the crossing bound below would otherwise hold to one core period.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk] [expr {11 * $core_period}]
} else {
  # Scan shift is off in functional use.
  set_case_analysis 0 [get_ports scan_en]
}
# Test mode is off in functional use, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# fill streams
set core [at_mean_arrival core_clk]
set fill_inputs [get_ports -filter "direction == input" {dfill_* cfill_*}]
set fill_outputs [get_ports -filter "direction == output" {dfill_* cfill_*}]
set_input_delay {*}$core -max 390 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 390 $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# output stream
set stream_inputs [get_ports -filter "direction == input" out_*]
set stream_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core -max 350 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 350 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# scan ports
set scan_budget [expr {0.3 * $core_period}]
set scan_inputs [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# register port
set cfg [at_mean_arrival cfg_clk]
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg -max 2500 $register_inputs
set_input_delay {*}$cfg -min 0 $register_inputs
set_output_delay {*}$cfg -max 2500 $register_outputs
set_output_delay {*}$cfg -min 0 $register_outputs

# resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# Reset assertion is asynchronous and release goes through a reset synchronizer, so the reset inputs are bounded and not checked for hold.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] $core_period
# asynchronous reset inputs
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# clock crossings
# The clocks are asynchronous. Every crossing goes through a synchronizer or is held stable behind one, so its path is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] $core_period
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# asynchronous clocks, bounded to one core period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] $core_period
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
