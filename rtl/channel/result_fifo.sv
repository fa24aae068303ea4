// Own result records: one held result, sent as a 4-word record
//
// Each result of the window pipeline is held as its fields, and the record
// words are formed from them as they are sent: the kind-1 header, then the
// frequency and period mantissas, t0 with exponents and flags, and S0. One
// entry is enough because results come at least 128 cycles apart, while a
// record leaves in four words behind at most one forwarded record and the
// hop's short reserve stalls. The entry is free again from the cycle its last
// word is taken, so a result may arrive in that cycle. Only the three defined
// flags are held, and the record sends the others as 0.
module result_fifo
  import mda_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         result_valid,
  input  logic [15:0]  result_index,
  input  logic [7:0]   result_bin,
  input  logic [31:0]  result_freq_mantissa,
  input  logic [7:0]   result_freq_exponent,
  input  logic [31:0]  result_period_mantissa,
  input  logic [7:0]   result_period_exponent,
  input  logic [39:0]  result_t0,
  input  logic [21:0]  result_s0,
  input  logic [7:0]   result_flags,

  output logic         word_valid,
  output logic         word_last,
  output logic [63:0]  word_data,
  input  logic         take,

  output logic         busy
);

  logic         write;
  logic         entry_clk;
  logic         full;
  logic [1:0]   word_select;
  logic         record_done;

  logic [15:0]  index;
  logic [7:0]   bin;
  logic [31:0]  freq_mantissa;
  logic [7:0]   freq_exponent;
  logic [31:0]  period_mantissa;
  logic [7:0]   period_exponent;
  logic [39:0]  t0;
  logic [21:0]  s0;
  logic [2:0]   flags;

  assign write = result_valid & ~reset;

  // Held result
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | write),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    index <= result_index;
    bin <= result_bin;
    freq_mantissa <= result_freq_mantissa;
    freq_exponent <= result_freq_exponent;
    period_mantissa <= result_period_mantissa;
    period_exponent <= result_period_exponent;
    t0 <= result_t0;
    s0 <= result_s0;
    flags <= result_flags[2:0];
  end

  // Record state
  assign record_done = take & (word_select == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      word_select <= '0;
    end else begin
      full <= write | (full & ~record_done);
      word_select <= word_select + {1'b0, take};
    end
  end

  // Record words
  assign word_valid = full;
  assign word_last = (word_select == 2'd3);
  assign busy = full;

  always_comb begin
    case (word_select)
      2'd0: word_data = {KIND_RESULT, 2'b00, 26'd0, index, bin, 8'd0};
      2'd1: word_data = {freq_mantissa, period_mantissa};
      2'd2: word_data = {t0, freq_exponent, period_exponent, 5'd0, flags};
      default: word_data = {42'd0, s0};
    endcase
  end

  `MDA_FIRST_RESET(clk, reset)

  no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(write && full && !record_done))
    else $error("result_fifo: result arrived before the previous record was sent");

  no_underflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(take && !full))
    else $error("result_fifo: word taken with no result held");

endmodule
