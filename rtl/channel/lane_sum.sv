// Sum of one record field over the lanes
//
// The sum is taken from the lane accumulators at the edge where they restart.
// A wide field is added in two halves: both halves are summed at the capture
// edge, and the carries of the low half are added into the high half one cycle
// later, on finish. The result holds until the next capture.
module lane_sum
  import mda_pkg::*;
#(
  parameter int IN_BITS = 32,
  parameter int OUT_BITS = 34,
  parameter int LOW_BITS = 34
) (
  input  logic                        clk,
  input  logic                        capture,
  input  logic                        finish,
  input  logic [LANES*IN_BITS-1:0]    lane_value,
  output logic [OUT_BITS-1:0]         total
);

  if (LOW_BITS >= OUT_BITS) begin : g_single

    logic [OUT_BITS-1:0] sum;

    always_comb begin
      sum = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum = sum + OUT_BITS'(lane_value[lane*IN_BITS +: IN_BITS]);
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        total <= sum;
      end
    end

  end else begin : g_split

    localparam int CARRY_BITS = (LANES > 1) ? $clog2(LANES) : 1;
    localparam int HIGH_BITS = OUT_BITS - LOW_BITS;
    localparam int HIGH_IN_BITS = IN_BITS - LOW_BITS;

    logic [LOW_BITS+CARRY_BITS-1:0]  sum_low;
    logic [HIGH_BITS-1:0]            sum_high;
    logic [LOW_BITS+CARRY_BITS-1:0]  low;
    logic [HIGH_BITS-1:0]            high;

    always_comb begin
      sum_low = '0;
      sum_high = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum_low = sum_low + (LOW_BITS+CARRY_BITS)'(lane_value[lane*IN_BITS +: LOW_BITS]);
        sum_high = sum_high + HIGH_BITS'(lane_value[lane*IN_BITS+LOW_BITS +: HIGH_IN_BITS]);
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        low <= sum_low;
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        high <= sum_high;
      end else if (finish) begin
        high <= high + HIGH_BITS'(low[LOW_BITS +: CARRY_BITS]);
      end
    end

    assign total = {high, low[LOW_BITS-1:0]};

  end

endmodule
