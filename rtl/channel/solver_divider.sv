// Remainder of the rounded mean count, one dividend bit per cycle
//
// K = floor((2 Sn + S0) / (2 S0)) is never needed itself: with the remainder
// r of that division, K S0 - Sn = (S0 - r) / 2 exactly. A negative dividend
// is complemented first, and its remainder is folded back at the end, where
// c = S0 - r' of the complemented division gives K S0 - Sn = -(c >>> 1).
module solver_divider
  import mda_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         start,
  input  logic [WIN_S0_BITS-1:0]       s0,
  input  logic [WIN_SN_BITS-1:0]       sn,

  output logic                         done,
  output logic signed [WIN_S0_BITS-1:0] offset
);

  localparam int DIVIDEND_BITS = WIN_SN_BITS + 1;
  localparam int DIVISOR_BITS = WIN_S0_BITS + 1;
  localparam int COUNT_BITS_LOCAL = $clog2(DIVIDEND_BITS + 1);

  logic signed [DIVIDEND_BITS:0]   dividend;
  logic                            dividend_negative;
  logic [DIVIDEND_BITS-1:0]        bits;
  logic                            negative;
  logic [DIVISOR_BITS-1:0]         divisor;
  logic [DIVISOR_BITS-1:0]         remainder;
  logic [DIVISOR_BITS:0]           partial;
  logic [DIVISOR_BITS:0]           difference;
  logic [COUNT_BITS_LOCAL-1:0]     count;
  logic [1:0]                      finishing;
  logic                            busy;
  logic signed [DIVISOR_BITS:0]    centre;
  logic signed [WIN_S0_BITS-1:0]   half;

  assign dividend = (DIVIDEND_BITS + 1)'($signed({sn, 1'b0})) + (DIVIDEND_BITS + 1)'(s0);
  assign dividend_negative = dividend[DIVIDEND_BITS];
  assign divisor = {s0, 1'b0};

  // Restoring step
  assign partial = {remainder, bits[DIVIDEND_BITS-1]};
  assign difference = partial - (DIVISOR_BITS + 1)'(divisor);

  // K S0 - Sn from S0 - r, in two cycles
  assign half = centre[WIN_S0_BITS:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      finishing <= '0;
      done <= 1'b0;
    end else begin
      done <= finishing[1];
      finishing <= {finishing[0], busy & (count == COUNT_BITS_LOCAL'(DIVIDEND_BITS - 1))};
      if (start) begin
        busy <= 1'b1;
      end else if (count == COUNT_BITS_LOCAL'(DIVIDEND_BITS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bits <= dividend[DIVIDEND_BITS-1:0] ^ {DIVIDEND_BITS{dividend_negative}};
      negative <= dividend_negative;
      remainder <= '0;
      count <= '0;
    end else if (busy) begin
      bits <= bits << 1;
      remainder <= difference[DIVISOR_BITS] ? partial[DIVISOR_BITS-1:0] : difference[DIVISOR_BITS-1:0];
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing[0]) begin
      centre <= $signed((DIVISOR_BITS + 1)'(s0) - (DIVISOR_BITS + 1)'(remainder));
    end
    if (finishing[1]) begin
      offset <= negative ? -half : half;
    end
  end

endmodule
