# mda_top constraints, function mode

# clk
# 6.666 ns rather than 6.667, so that aclk at twice the period stays within
# the specification's 13.333 ns.
create_clock -name clk -period 6.666 [get_ports clk]

# aclk
# The chip's clock unit makes aclk from clk by two, with rising edges on clk
# rising edges, so every path between the two clocks is timed.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

# Margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off
# Scan shift is off, so the flops take their functional data and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The test mode is off. At the top it reaches only the partitions.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Readout SRAM data outputs
# The macro's Liberty gives these pins a capacitance limit of 6.4e-14 pF,
# which is 64 fF written in farads, so they are held to 64 fF here.
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set aclk_ports [at_mean_arrival aclk]

# clk reset
set_input_delay {*}$clk_ports -max 3.0 [get_ports rst_n]
set_input_delay {*}$clk_ports -min 0.0 [get_ports rst_n]

# Timestamps
set timestamps [get_ports {ts0_* ts1_* ts2_* ts3_*}]
set_input_delay {*}$clk_ports -max 3.0 $timestamps
set_input_delay {*}$clk_ports -min 0.0 $timestamps

# Result stream
set_input_delay {*}$clk_ports -max 3.3 [get_ports res_ready]
set_input_delay {*}$clk_ports -min 0.0 [get_ports res_ready]
set results [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$clk_ports -max 3.3 $results
set_output_delay {*}$clk_ports -min 0.0 $results

# AXI4-Lite and aclk reset
set axi_inputs [get_ports {aresetn s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$aclk_ports -max 5.3 $axi_inputs
set_input_delay {*}$aclk_ports -min 0.0 $axi_inputs
set_output_delay {*}$aclk_ports -max 5.3 $axi_outputs
set_output_delay {*}$aclk_ports -min 0.0 $axi_outputs

# Scan chains, at 20% of the period of the chain's clock
# Bits 0 to 18 shift on clk and bit 19 on aclk.
for {set bit 0} {$bit < 20} {incr bit} {
  set chain_clock [expr {$bit == 19 ? $aclk_ports : $clk_ports}]
  set scan_delay [expr {$bit == 19 ? 0.2 * 13.332 : 0.2 * 6.666}]
  set_input_delay {*}$chain_clock -max $scan_delay [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$chain_clock -max $scan_delay [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$bit\]"]
}
