# mda_top constraints, shift mode

# clk
create_clock -name clk -period 40.0 [get_ports clk]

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

# Scan shift
# Scan shift is on, so the flops take their scan data and every clock gate
# is held open.
set_case_analysis 1 [get_ports scan_en]
# The test mode is on. At the top it reaches only the partitions.
set_case_analysis 1 [get_ports scan_mode]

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

# Tester timing
# At 25 MHz the tester drives every input 8 ns after the rising clk edge at
# the pin and strobes every output 8 ns before the next one, each within
# 2 ns. Counted from the registers' mean clock arrival, which lies up to
# 5.1 ns after the pin, an input changes 0.9 to 10 ns after the edge and an
# output must be valid 24.9 ns after it. The earliest change is taken as 0.
set input_max 10.0
set output_max 15.1

# clk ports
set clk_inputs [get_ports {rst_n ts0_* ts1_* ts2_* ts3_* res_ready}]
set clk_outputs [get_ports {res_valid res_last res_data*}]
set_input_delay {*}$clk_ports -max $input_max $clk_inputs
set_input_delay {*}$clk_ports -min 0.0 $clk_inputs
set_output_delay {*}$clk_ports -max $output_max $clk_outputs
set_output_delay {*}$clk_ports -min 0.0 $clk_outputs

# aclk ports
# aclk's rising edges fall on every other clk edge, so the tester's timing
# holds against them too.
set aclk_inputs [get_ports {aresetn s_axi_*} -filter "direction == input"]
set aclk_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$aclk_ports -max $input_max $aclk_inputs
set_input_delay {*}$aclk_ports -min 0.0 $aclk_inputs
set_output_delay {*}$aclk_ports -max $output_max $aclk_outputs
set_output_delay {*}$aclk_ports -min 0.0 $aclk_outputs

# Scan chains
# Bits 0 to 18 shift on clk and bit 19 on aclk.
for {set bit 0} {$bit < 20} {incr bit} {
  set chain_clock [expr {$bit == 19 ? $aclk_ports : $clk_ports}]
  set_input_delay {*}$chain_clock -max $input_max [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$chain_clock -max $output_max [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$bit\]"]
}
