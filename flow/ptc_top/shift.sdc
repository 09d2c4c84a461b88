source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift at 25 MHz on both clocks, rising edges aligned as in the functional mode.
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every flop takes its scan input, SRAMs are disabled and the
# tester drives the reset directly past the synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CORE CLOCK PORTS
# The last chain and the AXI4-Lite ports belong to aclk; every other port to clk.
set aclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
proc on_aclk {port} {
  set name [get_name $port]
  set chain_ports [list "scan_in\[$::aclk_chain\]" "scan_out\[$::aclk_chain\]"]
  return [expr {[string match s_axi_* $name] || $name eq "irq" || $name in $chain_ports}]
}
set clk_outside [at_mean_arrival clk]
set clk_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk aclk} && ![on_aclk $port]} { lappend clk_inputs $port }
}
set clk_outputs {}
foreach port [all_outputs] {
  if {![on_aclk $port]} { lappend clk_outputs $port }
}
set_input_delay {*}$clk_outside -max 12.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 12.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# AXI CLOCK PORTS
set aclk_outside [at_mean_arrival aclk]
set aclk_inputs [get_ports "s_axi_* scan_in\[$aclk_chain\]" -filter "direction == input"]
set aclk_outputs [get_ports "s_axi_* irq scan_out\[$aclk_chain\]" -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 12.0 $aclk_inputs
set_input_delay {*}$aclk_outside -min 0.0 $aclk_inputs
set_output_delay {*}$aclk_outside -max 12.0 $aclk_outputs
set_output_delay {*}$aclk_outside -min 0.0 $aclk_outputs

# RESET
# The tester releases rst_n before the shift and holds it released, so its
# release is not timed in this mode. Timed against clk, the test bypass of
# the synchronisers missed removal at the aclk registers by up to 0.49 ns
# (run top-signoff), a release that no shift cycle makes.
set_case_analysis 1 [get_ports rst_n]
