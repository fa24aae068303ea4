// One event lane: differences to the reference, products and accumulators
//
// The lane takes timestamp k of each cycle and forms tau and nu against the
// reference that lane_reference selects for the same cycle. The first-order
// sums are accumulated right after the difference stage, the second-order sums
// after the three product stages. The boundary tag reaches each accumulator
// together with the first data of the new sub-gate, so every timestamp lands
// in its own sub-gate. An empty slot carries tau and nu of zero, which adds
// nothing, so the accumulators need no enable. The lane clock runs only while
// the lane has data or a tag is on its way.
module lane_datapath
  import mda_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  input  logic                      ts_valid,
  input  logic [TAU_BITS-1:0]       ts_time_low,
  input  logic [COUNT_BITS-1:0]     ts_count,
  input  logic [TAU_BITS-1:0]       reference_time_low,
  input  logic [COUNT_BITS-1:0]     reference_count,

  input  logic                      tag_active,
  input  logic                      sums_restart,
  input  logic                      products_restart,

  output logic [LANE_S0_BITS-1:0]   sum_s0,
  output logic [LANE_ST_BITS-1:0]   sum_st,
  output logic [LANE_SN_BITS-1:0]   sum_sn,
  output logic [LANE_STT_BITS-1:0]  sum_stt,
  output logic [LANE_STN_BITS-1:0]  sum_stn,
  output logic                      busy
);

  logic                            lane_clk;
  logic                            difference_valid;
  logic [TAU_BITS-1:0]             tau;
  logic [COUNT_BITS-1:0]           nu;
  logic [2:0]                      product_valid;
  logic [2*TAU_BITS-1:0]           tau_square;
  logic [TAU_BITS+COUNT_BITS-1:0]  tau_nu;

  // Lane clock
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | ts_valid | busy | tag_active),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  assign busy = difference_valid | (|product_valid);

  // Differences
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= ts_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    tau <= ts_valid ? ts_time_low - reference_time_low : '0;
    nu <= ts_valid ? ts_count - reference_count : '0;
  end

  // Products
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[1:0], difference_valid};
    end
  end

  lane_square #(
    .BITS(TAU_BITS)
  ) u_square (
    .clk(lane_clk),
    .value(tau),
    .square(tau_square)
  );

  lane_product #(
    .A_BITS(TAU_BITS),
    .B_BITS(COUNT_BITS)
  ) u_product (
    .clk(lane_clk),
    .a(tau),
    .b(nu),
    .product(tau_nu)
  );

  // First-order sums
  lane_accumulator #(
    .VALUE_BITS(1),
    .SUM_BITS(LANE_S0_BITS)
  ) u_s0 (
    .clk(lane_clk),
    .restart(sums_restart),
    .value(difference_valid),
    .sum(sum_s0)
  );

  lane_accumulator #(
    .VALUE_BITS(TAU_BITS),
    .SUM_BITS(LANE_ST_BITS)
  ) u_st (
    .clk(lane_clk),
    .restart(sums_restart),
    .value(tau),
    .sum(sum_st)
  );

  lane_accumulator #(
    .VALUE_BITS(COUNT_BITS),
    .SUM_BITS(LANE_SN_BITS)
  ) u_sn (
    .clk(lane_clk),
    .restart(sums_restart),
    .value(nu),
    .sum(sum_sn)
  );

  // Second-order sums
  lane_accumulator #(
    .VALUE_BITS(2*TAU_BITS),
    .SUM_BITS(LANE_STT_BITS)
  ) u_stt (
    .clk(lane_clk),
    .restart(products_restart),
    .value(tau_square),
    .sum(sum_stt)
  );

  lane_accumulator #(
    .VALUE_BITS(TAU_BITS+COUNT_BITS),
    .SUM_BITS(LANE_STN_BITS)
  ) u_stn (
    .clk(lane_clk),
    .restart(products_restart),
    .value(tau_nu),
    .sum(sum_stn)
  );

endmodule
