// Sum of one record field over the lanes
//
// The sum is taken from the lane accumulators at the edge where they restart.
// A wide field is added in two halves: both are summed at the capture edge,
// and the carries of the low half go into the high half one cycle later, on
// finish. The registers load only at those edges and then hold the field until
// the next capture, so each group has a clock gate in place of a load enable.
module lane_sum
  import mda_pkg::*;
#(
  parameter int IN_BITS = 32,
  parameter int OUT_BITS = 34,
  parameter int LOW_BITS = 34
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,
  input  logic                      capture,
  input  logic                      finish,
  input  logic [LANES*IN_BITS-1:0]  lane_value,
  output logic [OUT_BITS-1:0]       total
);

  logic  capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(reset | capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  if (LOW_BITS >= OUT_BITS) begin : g_single

    logic [OUT_BITS-1:0]  sum;

    always_comb begin
      sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum = sum + OUT_BITS'(lane_value[lane*IN_BITS +: IN_BITS]);
      end
    end

    always_ff @(posedge capture_clk) begin
      total <= sum;
    end

  end else begin : g_split

    localparam int CARRY_BITS = (LANES > 1) ? $clog2(LANES) : 1;
    localparam int HIGH_BITS = OUT_BITS - LOW_BITS;
    localparam int HIGH_IN_BITS = IN_BITS - LOW_BITS;

    logic                            high_clk;
    logic [LOW_BITS+CARRY_BITS-1:0]  sum_low;
    logic [HIGH_BITS-1:0]            sum_high;
    logic [LOW_BITS+CARRY_BITS-1:0]  low;
    logic [HIGH_BITS-1:0]            high;

    clock_gate u_high_gate (
      .clk(clk),
      .enable(reset | capture | finish),
      .test_enable(test_enable),
      .gated_clk(high_clk)
    );

    always_comb begin
      sum_low = '0;
      sum_high = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum_low = sum_low + (LOW_BITS+CARRY_BITS)'(lane_value[lane*IN_BITS +: LOW_BITS]);
        sum_high = sum_high + HIGH_BITS'(lane_value[lane*IN_BITS+LOW_BITS +: HIGH_IN_BITS]);
      end
    end

    always_ff @(posedge capture_clk) begin
      low <= sum_low;
    end

    always_ff @(posedge high_clk) begin
      high <= capture ? sum_high : high + HIGH_BITS'(low[LOW_BITS +: CARRY_BITS]);
    end

    assign total = {high, low[LOW_BITS-1:0]};

  end

endmodule
