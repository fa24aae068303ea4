// Period and bin of one lane's events, in four stages ahead of its bank
//
// The 40-bit period and the offset subtraction are done in 20-bit halves with
// the borrow registered between them, so no stage has a carry chain longer
// than 20 bits. The high half of the offset comes one cycle late from the
// caller, so that both halves of one event see the same setting.
module histogram_binning
  import mda_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         hit,
  input  logic [TIME_BITS-1:0]         event_time,
  input  logic [TIME_BITS-1:0]         predecessor_time,
  input  logic [TIME_HALF_BITS-1:0]    offset_low,
  input  logic [OFFSET_HIGH_BITS-1:0]  offset_high,
  input  logic [4:0]                   shift,

  output logic                         bin_valid,
  output logic [HIST_BIN_BITS-1:0]     bin,
  output logic                         busy
);

  logic                       low_valid;
  logic [TIME_HALF_BITS-1:0]  period_low;
  logic                       period_borrow;
  logic [TIME_HALF_BITS-1:0]  period_high_early;

  logic                       high_valid;
  logic [TIME_HALF_BITS-1:0]  period_high;
  logic [TIME_HALF_BITS-1:0]  excess_low;
  logic                       excess_borrow;

  logic                       excess_valid;
  logic                       below;
  logic [TIME_BITS-1:0]       excess;

  logic [TIME_BITS-1:0]       scaled;
  logic                       over_range;

  assign busy = low_valid | high_valid | excess_valid | bin_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      excess_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      low_valid <= hit;
      high_valid <= low_valid;
      excess_valid <= high_valid;
      bin_valid <= excess_valid;
    end
  end

  // Period, both halves, the borrow between them held over
  always_ff @(posedge clk) begin
    {period_borrow, period_low} <= {1'b0, event_time[TIME_HALF_BITS-1:0]} - {1'b0, predecessor_time[TIME_HALF_BITS-1:0]};
    period_high_early <= event_time[TIME_BITS-1:TIME_HALF_BITS] - predecessor_time[TIME_BITS-1:TIME_HALF_BITS];
  end

  // Borrow into the period's high half, and offset, low half
  always_ff @(posedge clk) begin
    period_high <= period_high_early - TIME_HALF_BITS'(period_borrow);
    {excess_borrow, excess_low} <= {1'b0, period_low} - {1'b0, offset_low};
  end

  // Offset, high half
  always_ff @(posedge clk) begin
    {below, excess[TIME_BITS-1:TIME_HALF_BITS]} <= {1'b0, period_high} - (TIME_HALF_BITS+1)'(offset_high) - (TIME_HALF_BITS+1)'(excess_borrow);
    excess[TIME_HALF_BITS-1:0] <= excess_low;
  end

  // Shift and clamp
  assign scaled = excess >> shift;
  assign over_range = |scaled[TIME_BITS-1:HIST_BIN_BITS];

  always_ff @(posedge clk) begin
    if (below) begin
      bin <= '0;
    end else if (over_range) begin
      bin <= '1;
    end else begin
      bin <= scaled[HIST_BIN_BITS-1:0];
    end
  end

endmodule
