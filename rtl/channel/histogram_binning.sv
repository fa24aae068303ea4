// Period and bin of one lane's events, in three stages ahead of its bank
module histogram_binning
  import mda_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        hit,
  input  logic [TIME_BITS-1:0]        event_time,
  input  logic [TIME_BITS-1:0]        predecessor_time,
  input  logic [31:0]                 offset,
  input  logic [4:0]                  shift,

  output logic                        bin_valid,
  output logic [HIST_BIN_BITS-1:0]    bin,
  output logic                        busy
);

  logic                    period_valid;
  logic [TIME_BITS-1:0]    period;
  logic                    excess_valid;
  logic                    below;
  logic [TIME_BITS-1:0]    excess;
  logic [TIME_BITS:0]      difference;
  logic [TIME_BITS-1:0]    scaled;
  logic                    over_range;

  assign busy = period_valid | excess_valid | bin_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      period_valid <= 1'b0;
      excess_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      period_valid <= hit;
      excess_valid <= period_valid;
      bin_valid <= excess_valid;
    end
  end

  // Period
  always_ff @(posedge clk) begin
    period <= event_time - predecessor_time;
  end

  // Offset
  assign difference = {1'b0, period} - (TIME_BITS+1)'(offset);

  always_ff @(posedge clk) begin
    below <= difference[TIME_BITS];
    excess <= difference[TIME_BITS-1:0];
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
