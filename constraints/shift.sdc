set shift_period 10000

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds through shift, so the resets come straight from the ports.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# Both clocks come from the tester in phase.
set core [at_mean_arrival core_clk]
set core_ports {dfill_* cfill_* out_* scan_*}
set core_inputs [get_ports -filter "direction == input" $core_ports]
set core_outputs [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set cfg [at_mean_arrival cfg_clk]
set cfg_ports {reg_*}
set cfg_inputs [get_ports -filter "direction == input" $cfg_ports]
set cfg_outputs [get_ports -filter "direction == output" $cfg_ports]
set_input_delay {*}$cfg -max 3000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 3000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# The tester holds the resets still through shift and they are asynchronous, so they are bounded to one shift period and not checked for hold.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] $shift_period
# asynchronous reset inputs
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# clock crossings
# The clocks run in phase from the tester. The chains carry data between the
# domains through a lockup latch, and those paths keep both checks. The
# functional crossings end on data pins that shift never samples: a chain
# flop takes its scan input, and a synchronizer first stage is read only by
# its second stage, which is a chain flop. Hold is therefore cut on the data
# pins of one clock's flops from the other clock, and kept on scan inputs and
# the lockup latch.
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set data_pins {}
  foreach pin [all_registers -edge_triggered -clock $capture -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins $pin
    }
  }
  set_false_path -hold -from [get_clocks $launch] -to $data_pins
}
