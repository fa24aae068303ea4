{
  "top": "mda3_top",
  "files": [
    "build/mda3/src/rtl/common/mda_pkg.sv",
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
    "build/mda3/src/rtl/channel/histogram_bank.sv",
    "rtl/channel/histogram_binning.sv",
    "build/mda3/src/rtl/channel/histogram_unit.sv",
    "rtl/channel/hop_receiver.sv",
    "rtl/channel/lane_accumulator.sv",
    "rtl/channel/lane_datapath.sv",
    "rtl/channel/lane_product.sv",
    "rtl/channel/lane_reference.sv",
    "rtl/channel/lane_square.sv",
    "rtl/channel/lane_sum.sv",
    "build/mda3/src/rtl/channel/mda3_channel.sv",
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
    "build/mda3/src/rtl/top/mda3_top.sv",
    "rtl/top/partition_stage.sv",
    "rtl/top/phase_multiplier.sv",
    "rtl/top/phase_pipeline.sv",
    "build/mda3/src/rtl/top/readout_buffer.sv",
    "build/mda3/src/rtl/top/register_file.sv",
    "build/mda3/src/rtl/top/result_merge.sv",
    "build/mda3/src/rtl/top/result_receiver.sv",
    "build/mda3/src/rtl/top/subgate_sequencer.sv"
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
    "top": "mda3_top_tb",
    "files": [
      "build/mda3/src/tb/axi_lite_master.sv",
      "tb/ts_driver.sv",
      "tb/result_monitor.sv",
      "build/mda3/src/tb/mda3_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/mda3"
    ],
    "plusargs": [
      "+test=workload +cases=tests/cases/mda3",
      "+test=sparse +cases=tests/cases/mda3",
      "+test=bins +cases=tests/cases/mda3",
      "+test=windows +cases=tests/cases/mda3",
      "+test=long_subgate +cases=tests/cases/mda3",
      "+test=resets +cases=tests/cases/mda3",
      "+test=dump +cases=tests/cases/mda3",
      "+test=collisions +cases=tests/cases/mda3",
      "+test=drops +cases=tests/cases/mda3",
      "+test=invalid +cases=tests/cases/mda3",
      "+test=ranges +cases=tests/cases/mda3",
      "+test=flat_counts +cases=tests/cases/mda3"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "mda3_channel"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/mda3/src/constraints/mda3_top/func.sdc"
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
