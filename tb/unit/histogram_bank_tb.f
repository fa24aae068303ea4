-DFUNCTIONAL
rtl/common/mda_pkg.sv
rtl/common/sram_2p_256x32.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/channel/histogram_bank.sv
tb/unit/histogram_bank_tb.sv
