-DFUNCTIONAL
rtl/common/mda_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_1p_256x64.sv
tb/unit/models/sg13g2_slgcp_1.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/channel/minmax_table.sv
tb/unit/minmax_table_tb.sv
