-DFUNCTIONAL
rtl/common/mda_pkg.sv
rtl/channel/window_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_1p_256x64.sv
rtl/common/sram_2p_256x32.sv
tb/unit/models/sg13g2_slgcp_1.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/channel/channel_config.sv
rtl/channel/channel_control.sv
rtl/channel/channel_input.sv
rtl/channel/divider.sv
rtl/channel/dump_sequencer.sv
rtl/channel/event_lanes.sv
rtl/channel/histogram_bank.sv
rtl/channel/histogram_binning.sv
rtl/channel/histogram_unit.sv
rtl/channel/hop_receiver.sv
rtl/channel/lane_accumulator.sv
rtl/channel/lane_datapath.sv
rtl/channel/lane_product.sv
rtl/channel/lane_reference.sv
rtl/channel/lane_square.sv
rtl/channel/lane_sum.sv
rtl/channel/mda_channel.sv
rtl/channel/minmax_table.sv
rtl/channel/multiplier.sv
rtl/channel/result_fifo.sv
rtl/channel/result_port.sv
rtl/channel/solver.sv
rtl/channel/solver_divider.sv
rtl/channel/window_pipeline.sv
rtl/channel/window_program.sv
rtl/channel/window_update.sv
tb/unit/mda_channel_tb.sv
