{
  "top": "mda_top",
  "files": [
    "rtl/common/mda_pkg.sv",
    "rtl/channel/window_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/channel/channel_config.sv",
    "rtl/channel/channel_control.sv",
    "rtl/channel/channel_input.sv",
    "rtl/channel/divider.sv",
    "rtl/channel/dump_sequencer.sv",
    "rtl/channel/event_lanes.sv",
    "rtl/channel/histogram_bank.sv",
    "rtl/channel/histogram_binning.sv",
    "rtl/channel/histogram_unit.sv",
    "rtl/channel/hop_receiver.sv",
    "rtl/channel/lane_accumulator.sv",
    "rtl/channel/lane_datapath.sv",
    "rtl/channel/lane_product.sv",
    "rtl/channel/lane_reference.sv",
    "rtl/channel/lane_square.sv",
    "rtl/channel/lane_sum.sv",
    "rtl/channel/mda_channel.sv",
    "rtl/channel/minmax_table.sv",
    "rtl/channel/multiplier.sv",
    "rtl/channel/result_fifo.sv",
    "rtl/channel/result_port.sv",
    "rtl/channel/solver.sv",
    "rtl/channel/solver_divider.sv",
    "rtl/channel/window_pipeline.sv",
    "rtl/channel/window_program.sv",
    "rtl/channel/window_update.sv",
    "rtl/top/command_crossing.sv",
    "rtl/top/mda_top.sv",
    "rtl/top/partition_stage.sv",
    "rtl/top/phase_multiplier.sv",
    "rtl/top/phase_pipeline.sv",
    "rtl/top/readout_buffer.sv",
    "build/mda_top_eco/src/rtl/top/register_file.sv",
    "rtl/top/result_merge.sv",
    "rtl/top/result_receiver.sv",
    "rtl/top/subgate_sequencer.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "bench": {
    "top": "mda_top_tb",
    "files": [
      "build/mda_top_eco/src/tb/axi_lite_master.sv",
      "tb/ts_driver.sv",
      "tb/result_monitor.sv",
      "build/mda_top_eco/src/tb/mda_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=bins",
      "+test=windows",
      "+test=long_subgate",
      "+test=resets",
      "+test=dump",
      "+test=collisions",
      "+test=drops",
      "+test=invalid",
      "+test=ranges",
      "+test=flat_counts"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mda_channel"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mda_top/func.sdc"
    ]
  },
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "spec": "doc/interface.rst",
  "model": "model/mda_model.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
