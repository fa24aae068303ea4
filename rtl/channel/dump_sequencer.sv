// Table dump: the histogram record, then the minimum/maximum record
//
// Each record is a header and 256 bin words read from the unit's read port,
// one read a cycle while the registered hop ready is high. A word that comes
// back in a cycle where it can't be sent is dropped with every read still in
// flight, and reading starts again at that bin. The tables hold still while
// stopped, so a repeated read gives the same word and no data buffer is needed.
// The next bin to read is the next bin to send plus the reads that will be
// sent, so only those two are counted.
module dump_sequencer
  import mda_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         dump_start,
  output logic         active,

  input  logic         ready,
  output logic         word_valid,
  output logic         word_last,
  output logic [63:0]  word_data,
  input  logic         take,

  output logic         hist_read_valid,
  output logic [7:0]   hist_read_bin,
  input  logic         hist_read_data_valid,
  input  logic [33:0]  hist_read_data,

  output logic         minmax_read_valid,
  output logic [7:0]   minmax_read_bin,
  input  logic         minmax_read_data_valid,
  input  logic [63:0]  minmax_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    HIST_HEADER,
    HIST_BINS,
    MINMAX_HEADER,
    MINMAX_BINS
  } phase_t;

  phase_t       phase;
  logic         dump_clk;
  logic [7:0]   send_bin;
  logic [3:0]   pending;
  logic [3:0]   discard;
  logic [8:0]   issue_bin;

  logic         header;
  logic         reading;
  logic         histogram;
  logic         table_valid;
  logic         arrival;
  logic         miss;
  logic         issue;

  // Dump clock
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | dump_start | active),
    .test_enable(test_enable),
    .gated_clk(dump_clk)
  );

  assign active = (phase != IDLE);
  assign header = (phase == HIST_HEADER) | (phase == MINMAX_HEADER);
  assign reading = (phase == HIST_BINS) | (phase == MINMAX_BINS);
  assign histogram = (phase == HIST_HEADER) | (phase == HIST_BINS);

  // Read data and words
  assign table_valid = reading & (histogram ? hist_read_data_valid : minmax_read_data_valid);
  assign arrival = table_valid & (discard == 4'd0);
  assign miss = arrival & ~ready;

  assign word_valid = header | arrival;
  assign word_last = reading & (send_bin == 8'd255);

  always_comb begin
    if (header) begin
      word_data = {(histogram ? KIND_HISTOGRAM : KIND_MINMAX), 60'd0};
    end else if (histogram) begin
      word_data = {30'd0, hist_read_data};
    end else begin
      word_data = minmax_read_data;
    end
  end

  // Reads
  // The result port holds the output for the whole record, so a bin word is
  // taken exactly when ready is high. Issue and miss use ready alone to keep
  // the arbitration out of the read request path.
  assign issue_bin = {1'b0, send_bin} + {5'd0, pending};
  assign issue = reading & ready & ~issue_bin[8];
  assign hist_read_valid = issue & histogram;
  assign minmax_read_valid = issue & ~histogram;
  assign hist_read_bin = issue_bin[7:0];
  assign minmax_read_bin = issue_bin[7:0];

  // Phase
  always_ff @(posedge dump_clk) begin
    if (reset) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (dump_start) begin
            phase <= HIST_HEADER;
          end
        end
        HIST_HEADER: begin
          if (take) begin
            phase <= HIST_BINS;
          end
        end
        HIST_BINS: begin
          if (take && word_last) begin
            phase <= MINMAX_HEADER;
          end
        end
        MINMAX_HEADER: begin
          if (take) begin
            phase <= MINMAX_BINS;
          end
        end
        MINMAX_BINS: begin
          if (take && word_last) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Bin counters
  always_ff @(posedge dump_clk) begin
    if (reset || !reading) begin
      send_bin <= '0;
      pending <= '0;
      discard <= '0;
    end else begin
      if (take) begin
        send_bin <= send_bin + 8'd1;
      end

      if (miss) begin
        pending <= '0;
        discard <= pending - 4'd1;
      end else begin
        pending <= pending + {3'd0, issue} - {3'd0, arrival};
        if (table_valid && discard != 4'd0) begin
          discard <= discard - 4'd1;
        end
      end
    end
  end

  `MDA_FIRST_RESET(clk, reset)

  word_taken : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(arrival && ready && !take))
    else $error("dump_sequencer: bin word not taken while ready");

  reads_bounded : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(issue && pending + discard == 4'd15))
    else $error("dump_sequencer: too many reads in flight");

  no_stray_data : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(table_valid && pending == 4'd0 && discard == 4'd0))
    else $error("dump_sequencer: read data with no read in flight");

endmodule
