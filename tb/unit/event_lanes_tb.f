rtl/common/mda_pkg.sv
rtl/common/clock_gate.sv
tb/unit/models/sg13g2_slgcp_1.sv
rtl/channel/lane_reference.sv
rtl/channel/lane_square.sv
rtl/channel/lane_product.sv
rtl/channel/lane_accumulator.sv
rtl/channel/lane_datapath.sv
rtl/channel/lane_sum.sv
rtl/channel/event_lanes.sv
tb/unit/event_lanes_tb.sv
