// Event lanes of one channel and the sub-gate record
//
// Each lane forms tau and nu of its timestamps against the sub-gate reference
// and accumulates S0, St, Sn, Stt and Stn. A boundary (a strobe, or the final
// strobe of a run) enters a tag pipeline beside the lanes. When the tag meets
// an accumulator, the accumulator restarts with the data of the new sub-gate,
// and if the boundary closes a sub-gate its sum is taken into the record. The
// record is complete and record_valid pulses six cycles after the boundary
// cycle, so boundaries that close sub-gates must be at least seven cycles
// apart. A run start may follow the final strobe at once.
module event_lanes
  import mda_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic [LANES-1:0]             ts_valid_q,
  input  logic [TIME_BITS*LANES-1:0]   ts_time_q,
  input  logic [COUNT_BITS*LANES-1:0]  ts_count_q,
  input  logic                         subgate_start,
  input  logic                         run_first,
  input  logic                         run_end,
  input  logic [7:0]                   subgate_bin,

  output logic                         record_valid,
  output logic [15:0]                  record_index,
  output logic [7:0]                   record_bin,
  output logic                         record_first,
  output logic                         record_restart,
  output logic [REC_S0_BITS-1:0]       record_s0,
  output logic [REC_ST_BITS-1:0]       record_st,
  output logic [REC_STT_BITS-1:0]      record_stt,
  output logic [REC_SN_BITS-1:0]       record_sn,
  output logic [REC_STN_BITS-1:0]      record_stn,
  output logic [REC_DN_BITS-1:0]       record_dn,
  output logic [REC_DT_BITS-1:0]       record_dt,
  output logic [TIME_BITS-1:0]         record_time,
  output logic                         busy
);

  // Tag stages: 0 meets the first-order accumulators, 3 the second-order ones.
  // The closing tag has a stage more, which finishes the split record sums.
  localparam int TAG_STAGES = 4;
  localparam int CLOSING_STAGES = TAG_STAGES + 1;

  logic                            common_clk;
  logic                            boundary;
  logic                            closing;
  logic [TAG_STAGES-1:0]           tag;
  logic [CLOSING_STAGES-1:0]       closing_tag;
  logic                            tag_active;

  logic [TAU_BITS-1:0]             reference_time_low;
  logic [COUNT_BITS-1:0]           reference_count;

  logic [LANES*LANE_S0_BITS-1:0]   lane_s0;
  logic [LANES*LANE_ST_BITS-1:0]   lane_st;
  logic [LANES*LANE_SN_BITS-1:0]   lane_sn;
  logic [LANES*LANE_STT_BITS-1:0]  lane_stt;
  logic [LANES*LANE_STN_BITS-1:0]  lane_stn;
  logic [LANES-1:0]                lane_busy;

  assign boundary = subgate_start | run_end;
  assign closing = boundary & ~(subgate_start & run_first);
  assign tag_active = boundary | (|tag);

  assign busy = (|ts_valid_q) | tag_active | (|closing_tag) | record_valid | (|lane_busy);

  // Clock of the tags
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | tag_active | (|closing_tag) | record_valid),
    .test_enable(test_enable),
    .gated_clk(common_clk)
  );

  // Boundary tags
  always_ff @(posedge common_clk) begin
    if (reset) begin
      tag <= '0;
      closing_tag <= '0;
      record_valid <= 1'b0;
    end else begin
      tag <= {tag[TAG_STAGES-2:0], boundary};
      closing_tag <= {closing_tag[CLOSING_STAGES-2:0], closing};
      record_valid <= closing_tag[CLOSING_STAGES-1];
    end
  end

  // Reference and record bookkeeping
  lane_reference u_reference (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .ts_valid_q(ts_valid_q),
    .ts_time_q(ts_time_q),
    .ts_count_q(ts_count_q),
    .subgate_start(subgate_start),
    .run_first(run_first),
    .run_end(run_end),
    .subgate_bin(subgate_bin),
    .reference_time_low(reference_time_low),
    .reference_count(reference_count),
    .record_index(record_index),
    .record_bin(record_bin),
    .record_first(record_first),
    .record_restart(record_restart),
    .record_dn(record_dn),
    .record_dt(record_dt),
    .record_time(record_time)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_datapath u_lane (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .ts_valid(ts_valid_q[lane]),
      .ts_time_low(ts_time_q[lane*TIME_BITS +: TAU_BITS]),
      .ts_count(ts_count_q[lane*COUNT_BITS +: COUNT_BITS]),
      .reference_time_low(reference_time_low),
      .reference_count(reference_count),
      .tag_active(tag_active),
      .sums_restart(tag[0]),
      .products_restart(tag[3]),
      .sum_s0(lane_s0[lane*LANE_S0_BITS +: LANE_S0_BITS]),
      .sum_st(lane_st[lane*LANE_ST_BITS +: LANE_ST_BITS]),
      .sum_sn(lane_sn[lane*LANE_SN_BITS +: LANE_SN_BITS]),
      .sum_stt(lane_stt[lane*LANE_STT_BITS +: LANE_STT_BITS]),
      .sum_stn(lane_stn[lane*LANE_STN_BITS +: LANE_STN_BITS]),
      .busy(lane_busy[lane])
    );
  end

  // Record sums over the lanes
  lane_sum #(
    .IN_BITS(LANE_S0_BITS),
    .OUT_BITS(REC_S0_BITS),
    .LOW_BITS(REC_S0_BITS)
  ) u_sum_s0 (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .capture(closing_tag[0]),
    .finish(1'b0),
    .lane_value(lane_s0),
    .total(record_s0)
  );

  lane_sum #(
    .IN_BITS(LANE_ST_BITS),
    .OUT_BITS(REC_ST_BITS),
    .LOW_BITS(REC_ST_BITS)
  ) u_sum_st (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .capture(closing_tag[0]),
    .finish(1'b0),
    .lane_value(lane_st),
    .total(record_st)
  );

  lane_sum #(
    .IN_BITS(LANE_SN_BITS),
    .OUT_BITS(REC_SN_BITS),
    .LOW_BITS(REC_SN_BITS)
  ) u_sum_sn (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .capture(closing_tag[0]),
    .finish(1'b0),
    .lane_value(lane_sn),
    .total(record_sn)
  );

  lane_sum #(
    .IN_BITS(LANE_STT_BITS),
    .OUT_BITS(REC_STT_BITS),
    .LOW_BITS(REC_STT_BITS / 2)
  ) u_sum_stt (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .capture(closing_tag[3]),
    .finish(closing_tag[4]),
    .lane_value(lane_stt),
    .total(record_stt)
  );

  lane_sum #(
    .IN_BITS(LANE_STN_BITS),
    .OUT_BITS(REC_STN_BITS),
    .LOW_BITS(REC_STN_BITS / 2)
  ) u_sum_stn (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .capture(closing_tag[3]),
    .finish(closing_tag[4]),
    .lane_value(lane_stn),
    .total(record_stn)
  );

  `MDA_FIRST_RESET(clk, reset)

  // The record registers hold one sub-gate at a time.
  closing_spacing : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(closing && (|closing_tag)))
    else $error("event_lanes: sub-gates closed less than %0d cycles apart", CLOSING_STAGES + 2);

endmodule
