rtl/common/mda_pkg.sv
rtl/top/register_file.sv
rtl/top/command_crossing.sv
rtl/top/subgate_sequencer.sv
rtl/top/partition_stage.sv
tb/unit/register_file_tb.sv
