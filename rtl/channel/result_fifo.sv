// Own result records: a two-entry FIFO of result fields sent as 4-word records
//
// Each result of the window pipeline is written as it comes, and the record
// words are formed from the head entry as they are sent: the kind-1 header,
// then the frequency and period mantissas, t0 with exponents and flags, and S0.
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

  localparam int DEPTH = 2;

  typedef struct packed {
    logic [15:0] index;
    logic [7:0]  bin;
    logic [31:0] freq_mantissa;
    logic [7:0]  freq_exponent;
    logic [31:0] period_mantissa;
    logic [7:0]  period_exponent;
    logic [39:0] t0;
    logic [21:0] s0;
    logic [7:0]  flags;
  } result_t;

  result_t           entry [DEPTH];
  result_t           head;
  logic              write;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        word_select;
  logic              record_done;

  assign write = result_valid & ~reset;

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     entry_clk;
    result_t  fields;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset | (write & (write_pointer == 1'(i)))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields.index <= result_index;
      fields.bin <= result_bin;
      fields.freq_mantissa <= result_freq_mantissa;
      fields.freq_exponent <= result_freq_exponent;
      fields.period_mantissa <= result_period_mantissa;
      fields.period_exponent <= result_period_exponent;
      fields.t0 <= result_t0;
      fields.s0 <= result_s0;
      fields.flags <= result_flags;
    end

    assign entry[i] = fields;
  end

  // Pointers
  assign record_done = take & (word_select == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      word_select <= '0;
    end else begin
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ record_done;
      count <= count + {1'b0, write} - {1'b0, record_done};
      word_select <= word_select + {1'b0, take};
    end
  end

  // Record words
  assign head = entry[read_pointer];
  assign word_valid = (count != 2'd0);
  assign word_last = (word_select == 2'd3);
  assign busy = word_valid;

  always_comb begin
    case (word_select)
      2'd0: word_data = {KIND_RESULT, 2'b00, 26'd0, head.index, head.bin, 8'd0};
      2'd1: word_data = {head.freq_mantissa, head.period_mantissa};
      2'd2: word_data = {head.t0, head.freq_exponent, head.period_exponent, head.flags};
      default: word_data = {42'd0, head.s0};
    endcase
  end

  no_overflow : assert property (@(posedge clk) disable iff (reset) !(write && !record_done && count == 2'(DEPTH)))
    else $error("result_fifo: result written to a full FIFO");

  no_underflow : assert property (@(posedge clk) disable iff (reset) !(take && count == 2'd0))
    else $error("result_fifo: word taken from an empty FIFO");

endmodule
