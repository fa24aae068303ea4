-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/common/mda_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_1p_256x64.sv
tb/unit/models/sg13g2_slgcp_1.sv
rtl/top/result_receiver.sv
rtl/top/phase_multiplier.sv
rtl/top/phase_pipeline.sv
rtl/top/result_merge.sv
rtl/top/readout_buffer.sv
tb/unit/result_merge_tb.sv
