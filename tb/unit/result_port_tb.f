rtl/common/mda_pkg.sv
rtl/common/clock_gate.sv
tb/unit/models/sg13g2_slgcp_1.sv
rtl/channel/hop_receiver.sv
rtl/channel/result_fifo.sv
rtl/channel/dump_sequencer.sv
rtl/channel/result_port.sv
tb/unit/result_port_tb.sv
