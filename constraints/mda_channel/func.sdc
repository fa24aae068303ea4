# mda_channel, function mode

# clk
# 6.666 ns as at the top, where aclk at twice the period must stay within
# its 13.333 ns.
set period 6.666
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_en and scan_mode are 0 in this mode: the flops take their functional
# data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Single-port SRAM data outputs
# The macro's Liberty gives these pins a capacitance limit of 6.4e-14 pF,
# which is 64 fF written in farads, so they are held to 64 fF here.
set single_port [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $single_port -filter "direction == output"]

# Port budgets
# Delays count from the mean clock arrival at the partition's registers. The
# numbers are the budget sheet's, by path group.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Timestamps
# The top's ports give them 3.0 ns after its own registers' clock and route
# them straight to these pins. Skew between the two trees adds 0.4 ns. On
# the hold side the front end gives no margin and the partition's clock can
# be late by up to 0.3 ns, so the path inside must cover that itself.
set timestamps [get_ports {ts_valid* ts_time* ts_count*}]
set_input_delay {*}$outside -max 3.4 $timestamps
set_input_delay {*}$outside -min -0.3 $timestamps

# Reset, controls and configuration from the top
# The top launches them at least 0.4 ns after its clock at the fast corner,
# which leaves 0.15 ns after clock skew between the levels. Inside 1.6 ns.
set top_inputs [get_ports {rst_n ctl_* cfg_*}]
set_input_delay {*}$outside -max 5.066 $top_inputs
set_input_delay {*}$outside -min 0.15 $top_inputs

# Hop inputs
# The receiver keeps 1.6 ns inside for every hop input.
set hop_inputs [get_ports {res_in_valid res_in_last res_in_data* res_out_ready}]
set_input_delay {*}$outside -max 5.066 $hop_inputs
set_input_delay {*}$outside -min 0.15 $hop_inputs

# Hop outputs
# Outside a hop output there is only the 40 um wire, the receiver's 1.6 ns
# and 0.25 ns of skew between partitions at the slow corner, so the sender
# keeps the rest of the period. It launches at least 0.4 ns after its clock
# at the fast corner, which covers the receiver's minimum.
set hop_outputs [get_ports {res_out_valid res_out_last res_out_data* res_in_ready}]
set_output_delay {*}$outside -max 1.9 $hop_outputs
set_output_delay {*}$outside -min -0.4 $hop_outputs

# Scan
# Unused in this mode, and timed like the hops.
set_input_delay {*}$outside -max 5.066 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.15 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.9 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.4 [get_ports scan_out*]
