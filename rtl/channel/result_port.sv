// Result port: own results, forwarded records and table dumps onto res_out
//
// Three sources share the hop towards the top: records forwarded from the
// outer neighbour, own result records and the table dump. The output is given
// to one source for a whole record, and the forwarded and local sources take
// turns when both wait. A word is sent only in a cycle where the registered
// copy of res_out_ready is high, and every word leaves from the output flops.
module result_port
  import mda_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // hop from the outer neighbour
  input  logic         res_in_valid,
  input  logic         res_in_last,
  input  logic [63:0]  res_in_data,
  output logic         res_in_ready,

  // hop towards the top
  output logic         res_out_valid,
  output logic         res_out_last,
  output logic [63:0]  res_out_data,
  input  logic         res_out_ready,

  // window pipeline results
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

  // table dump
  input  logic         dump_start,
  output logic         dump_active,
  output logic         hist_read_valid,
  output logic [7:0]   hist_read_bin,
  input  logic         hist_read_data_valid,
  input  logic [33:0]  hist_read_data,
  output logic         minmax_read_valid,
  output logic [7:0]   minmax_read_bin,
  input  logic         minmax_read_data_valid,
  input  logic [63:0]  minmax_read_data,

  output logic         busy
);

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_HOP,
    SOURCE_RESULT,
    SOURCE_DUMP
  } source_t;

  logic         ready;
  logic         locked;
  source_t      owner;
  logic         prefer_local;
  source_t      grant;
  source_t      local_source;
  logic         local_valid;
  logic         grant_valid;
  logic         send;
  logic         send_last;
  logic [63:0]  send_data;

  logic         hop_valid;
  logic         hop_last;
  logic [63:0]  hop_data;
  logic         result_word_valid;
  logic         result_word_last;
  logic [63:0]  result_word_data;
  logic         dump_word_valid;
  logic         dump_word_last;
  logic [63:0]  dump_word_data;

  // Port capture
  always_ff @(posedge clk) begin
    ready <= res_out_ready;
  end

  // Sources
  hop_receiver u_hop (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .res_in_valid(res_in_valid),
    .res_in_last(res_in_last),
    .res_in_data(res_in_data),
    .res_in_ready(res_in_ready),
    .head_valid(hop_valid),
    .head_last(hop_last),
    .head_data(hop_data),
    .pop(send && grant == SOURCE_HOP)
  );

  result_fifo u_results (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_bin(result_bin),
    .result_freq_mantissa(result_freq_mantissa),
    .result_freq_exponent(result_freq_exponent),
    .result_period_mantissa(result_period_mantissa),
    .result_period_exponent(result_period_exponent),
    .result_t0(result_t0),
    .result_s0(result_s0),
    .result_flags(result_flags),
    .word_valid(result_word_valid),
    .word_last(result_word_last),
    .word_data(result_word_data),
    .take(send && grant == SOURCE_RESULT),
    .busy(busy)
  );

  dump_sequencer u_dump (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .dump_start(dump_start),
    .active(dump_active),
    .ready(ready),
    .word_valid(dump_word_valid),
    .word_last(dump_word_last),
    .word_data(dump_word_data),
    .take(send && grant == SOURCE_DUMP),
    .hist_read_valid(hist_read_valid),
    .hist_read_bin(hist_read_bin),
    .hist_read_data_valid(hist_read_data_valid),
    .hist_read_data(hist_read_data),
    .minmax_read_valid(minmax_read_valid),
    .minmax_read_bin(minmax_read_bin),
    .minmax_read_data_valid(minmax_read_data_valid),
    .minmax_read_data(minmax_read_data)
  );

  // Record arbitration
  assign local_valid = result_word_valid | dump_word_valid;
  assign local_source = result_word_valid ? SOURCE_RESULT : SOURCE_DUMP;

  always_comb begin
    if (locked) begin
      grant = owner;
    end else if (hop_valid && local_valid) begin
      grant = prefer_local ? local_source : SOURCE_HOP;
    end else if (hop_valid) begin
      grant = SOURCE_HOP;
    end else if (local_valid) begin
      grant = local_source;
    end else begin
      grant = SOURCE_NONE;
    end
  end

  always_comb begin
    case (grant)
      SOURCE_HOP: begin
        grant_valid = hop_valid;
        send_last = hop_last;
        send_data = hop_data;
      end
      SOURCE_RESULT: begin
        grant_valid = result_word_valid;
        send_last = result_word_last;
        send_data = result_word_data;
      end
      SOURCE_DUMP: begin
        grant_valid = dump_word_valid;
        send_last = dump_word_last;
        send_data = dump_word_data;
      end
      default: begin
        grant_valid = 1'b0;
        send_last = 1'b0;
        send_data = hop_data;
      end
    endcase
  end

  assign send = grant_valid & ready & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      owner <= SOURCE_NONE;
      prefer_local <= 1'b0;
    end else if (send) begin
      locked <= ~send_last;
      owner <= grant;
      if (send_last) begin
        prefer_local <= (grant == SOURCE_HOP);
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_out_last <= send_last;
      res_out_data <= send_data;
    end
  end

endmodule
