# mda_channel, scan shift mode

# clk
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_en and scan_mode are 1 in this mode: the flops take their scan data
# and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# At 25 MHz the tester drives its inputs 8 ns after the clock edge at the
# chip's pin and strobes 8 ns before the next one, each within 2 ns. Through
# the top that leaves 15 ns outside every input and 20 ns outside every
# output. The minimum delays are those of the function mode, because hold
# does not depend on the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Timestamps
set timestamps [get_ports {ts_valid* ts_time* ts_count*}]
set_input_delay {*}$outside -max 15.0 $timestamps
set_input_delay {*}$outside -min -0.3 $timestamps

# Every other input
set inputs [get_ports {rst_n ctl_* cfg_* res_in_valid res_in_last res_in_data* res_out_ready scan_in*}]
set_input_delay {*}$outside -max 15.0 $inputs
set_input_delay {*}$outside -min 0.15 $inputs

# Outputs
set outputs [get_ports {res_out_valid res_out_last res_out_data* res_in_ready scan_out*}]
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min -0.4 $outputs
