rtl/common/mda_pkg.sv
rtl/channel/window_pkg.sv
rtl/common/clock_gate.sv
tb/unit/models/sg13g2_slgcp_1.sv
rtl/channel/divider.sv
tb/unit/divider_tb.sv
