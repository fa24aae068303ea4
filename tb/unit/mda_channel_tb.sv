// Channel partition smoke testbench
//
// After a reset and a clear, the partition is configured and runs a few
// sub-gates of timestamps on a random three quarters of the lanes and cycles,
// with every lane disabled for a while in mid-run, then dumps its tables. A
// model of the ports' view gives every result record's index, bin, window S0,
// flags and t0, and every histogram bin. The timestamps are evenly spaced, so
// frequency, period and the minimum/maximum forms are exact constants.
`timescale 1ns / 1ps

module mda_channel_tb;
  import mda_pkg::*;

  localparam int G = 128;
  localparam int SUBGATES = 6;
  localparam int STEP = 85;
  localparam int WINDOW = 2;
  localparam int OFFSET = 100;
  localparam int SHIFT = 1;
  localparam int PAUSE_SUBGATE = 3;
  localparam int PAUSE_START = 30;
  localparam int PAUSE_CYCLES = 40;
  localparam int RX_DEPTH = 8;
  localparam int RX_RESERVE = 5;

  // Every window sees count rise by one each STEP of time, so frequency and
  // period are exact: period STEP, frequency 1 / STEP.
  localparam int PERIOD_EXPONENT = $clog2(STEP + 1) - 1;
  localparam int FREQ_EXPONENT = ((1 << PERIOD_EXPONENT) == STEP) ? -PERIOD_EXPONENT : -PERIOD_EXPONENT - 1;
  localparam logic [63:0] FREQ_MANTISSA = (64'd1 << (31 - FREQ_EXPONENT)) / 64'(STEP);
  localparam logic [63:0] PERIOD_MANTISSA = 64'(STEP) << (31 - PERIOD_EXPONENT);
  localparam logic [31:0] FREQ_FORM = {6'(FREQ_EXPONENT + 40), FREQ_MANTISSA[31:6]};

  logic                         clk;
  logic                         rst_n;
  logic [LANES-1:0]             ts_valid;
  logic [TIME_BITS*LANES-1:0]   ts_time;
  logic [COUNT_BITS*LANES-1:0]  ts_count;
  logic                         ctl_strobe;
  logic [7:0]                   ctl_bin;
  logic                         ctl_run;
  logic                         ctl_clear;
  logic                         ctl_dump;
  logic                         cfg_wr;
  logic [3:0]                   cfg_addr;
  logic [31:0]                  cfg_data;
  logic                         res_in_ready;
  logic                         res_out_valid;
  logic                         res_out_ready;
  logic                         res_out_last;
  logic [63:0]                  res_out_data;
  logic [3:0]                   scan_out;

  mda_channel dut (
    .clk(clk),
    .rst_n(rst_n),
    .ts_valid(ts_valid),
    .ts_time(ts_time),
    .ts_count(ts_count),
    .ctl_strobe(ctl_strobe),
    .ctl_bin(ctl_bin),
    .ctl_run(ctl_run),
    .ctl_clear(ctl_clear),
    .ctl_dump(ctl_dump),
    .cfg_wr(cfg_wr),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .res_in_valid(1'b0),
    .res_in_ready(res_in_ready),
    .res_in_last(1'b0),
    .res_in_data(64'd0),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_last(res_out_last),
    .res_out_data(res_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #3.3335 clk = ~clk;
  end

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  // Timestamps STEP apart, each slot present with a chance of three in four
  longint cycle = 0;
  logic [31:0] valid_state = 32'h0BAD_5EED;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < LANES; k++) begin
      valid_state = valid_state ^ (valid_state << 13);
      valid_state = valid_state ^ (valid_state >> 17);
      valid_state = valid_state ^ (valid_state << 5);
      ts_valid[k] <= (valid_state[1:0] != 2'd0);
      ts_time[k*TIME_BITS +: TIME_BITS] <= TIME_BITS'(64'h12_3456_0000 + (cycle * LANES + k) * STEP);
      ts_count[k*COUNT_BITS +: COUNT_BITS] <= COUNT_BITS'(cycle * LANES + k + 1000);
    end
  end

  // Model of the ports' view. A timestamp belongs to the sub-gate of the last
  // strobe with run high, its own edge included, and counts when its lane was
  // enabled by a write sampled at an earlier edge. Its predecessor is the
  // previous counted timestamp of the run.
  int subgate = -1;
  int expect_s0 [SUBGATES];
  longint expect_sn [SUBGATES];
  logic [TIME_BITS-1:0] reference_time [SUBGATES];
  logic [COUNT_BITS-1:0] reference_count [SUBGATES];
  longint expect_events = 0;
  longint expect_hist [256];
  logic [LANES-1:0] model_enable = '1;
  logic [31:0] model_offset = '0;
  logic [4:0] model_shift = '0;
  logic have_last = 1'b0;
  logic [TIME_BITS-1:0] last_time;
  logic [TIME_BITS-1:0] period;
  int bin;

  always @(posedge clk) begin
    if (ctl_strobe) begin
      if (ctl_run && subgate < 0) begin
        have_last = 1'b0;
      end
      subgate = ctl_run ? subgate + 1 : -1;
    end
    if (subgate >= 0 && subgate < SUBGATES) begin
      for (int k = 0; k < LANES; k++) begin
        if (ts_valid[k] && model_enable[k]) begin
          if (expect_s0[subgate] == 0) begin
            reference_time[subgate] = ts_time[k*TIME_BITS +: TIME_BITS];
            reference_count[subgate] = ts_count[k*COUNT_BITS +: COUNT_BITS];
          end
          expect_s0[subgate]++;
          expect_sn[subgate] += longint'(COUNT_BITS'(ts_count[k*COUNT_BITS +: COUNT_BITS] - reference_count[subgate]));
          expect_events++;
          if (have_last) begin
            period = ts_time[k*TIME_BITS +: TIME_BITS] - last_time;
            if (period < TIME_BITS'(model_offset)) begin
              bin = 0;
            end else if (((period - TIME_BITS'(model_offset)) >> model_shift) > 255) begin
              bin = 255;
            end else begin
              bin = int'((period - TIME_BITS'(model_offset)) >> model_shift);
            end
            expect_hist[bin]++;
          end
          have_last = 1'b1;
          last_time = ts_time[k*TIME_BITS +: TIME_BITS];
        end
      end
    end
    if (cfg_wr && cfg_addr == CFG_OFFSET) begin
      model_offset = cfg_data;
    end
    if (cfg_wr && cfg_addr == CFG_SHIFT_LANES) begin
      model_shift = cfg_data[4:0];
      model_enable = cfg_data[8 +: LANES];
    end
  end

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0) begin
      quotient--;
    end
    return quotient;
  endfunction

  // Window sums of record k in the newest reference. The timestamps lie on
  // one line, so t0 is the newest reference time plus STEP times the rounded
  // mean of nu.
  function automatic int window_s0(int k);
    int sum;
    sum = 0;
    for (int j = (k >= WINDOW - 1) ? k - WINDOW + 1 : 0; j <= k; j++) begin
      sum += expect_s0[j];
    end
    return sum;
  endfunction

  function automatic logic [TIME_BITS-1:0] expect_t0(int k);
    longint sn;
    longint s0;
    longint mean;
    sn = 0;
    s0 = longint'(window_s0(k));
    for (int j = (k >= WINDOW - 1) ? k - WINDOW + 1 : 0; j <= k; j++) begin
      sn += expect_sn[j] + longint'(expect_s0[j]) * longint'(signed'(COUNT_BITS'(reference_count[j] - reference_count[k])));
    end
    mean = floor_divide(2 * sn + s0, 2 * s0);
    return reference_time[k] + TIME_BITS'(mean * STEP);
  endfunction

  function automatic logic [7:0] expect_flags(int k);
    return (k < WINDOW - 1) ? 8'h04 : 8'h00;
  endfunction

  // Receiver on res_out: input register, FIFO, ready with five free entries
  logic         rx_valid;
  logic         rx_last;
  logic [63:0]  rx_data;
  logic [64:0]  rx_fifo [$];
  logic [63:0]  rx_words [$];
  int           rx_lasts [$];
  logic [31:0]  drain_state = 32'h1234_5678;

  always @(posedge clk) begin
    rx_valid <= res_out_valid;
    rx_last <= res_out_last;
    rx_data <= res_out_data;
    if (rx_valid) begin
      if (rx_fifo.size() >= RX_DEPTH) begin
        fail("receiver FIFO overflow");
      end
      rx_fifo.push_back({rx_last, rx_data});
      rx_words.push_back(rx_data);
      if (rx_last) begin
        rx_lasts.push_back(rx_words.size());
      end
    end
    drain_state = drain_state ^ (drain_state << 13);
    drain_state = drain_state ^ (drain_state >> 17);
    drain_state = drain_state ^ (drain_state << 5);
    if (rx_fifo.size() != 0 && drain_state[2:0] != 3'd0) begin
      void'(rx_fifo.pop_front());
    end
    res_out_ready <= rst_n && (RX_DEPTH - rx_fifo.size() >= RX_RESERVE);
  end

  task automatic write_config(logic [3:0] address, logic [31:0] data);
    cfg_wr <= 1'b1;
    cfg_addr <= address;
    cfg_data <= data;
    @(posedge clk);
    cfg_wr <= 1'b0;
  endtask

  // Stimulus
  int record_words;
  int result_records;
  int dump_start;
  longint hits;
  int bins_used;
  logic [63:0] word;

  initial begin
    rst_n = 1'b0;
    ctl_strobe = 1'b0;
    ctl_bin = 8'd0;
    ctl_run = 1'b0;
    ctl_clear = 1'b0;
    ctl_dump = 1'b0;
    cfg_wr = 1'b0;
    cfg_addr = 4'd0;
    cfg_data = 32'd0;
    for (int k = 0; k < SUBGATES; k++) begin
      expect_s0[k] = 0;
      expect_sn[k] = 0;
    end
    for (int b = 0; b < 256; b++) begin
      expect_hist[b] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Clear
    ctl_clear <= 1'b1;
    @(posedge clk);
    ctl_clear <= 1'b0;
    repeat (300) @(posedge clk);

    // Configuration, then words of ones at every unused address
    write_config(CFG_OFFSET, 32'(OFFSET));
    write_config(CFG_SHIFT_LANES, 32'(SHIFT) | ({32{1'b1}} << 8));
    write_config(CFG_WINDOW, 32'(WINDOW));
    for (int address = 3; address < 16; address++) begin
      write_config(4'(address), 32'hFFFF_FFFF);
    end
    repeat (4) @(posedge clk);

    // Run of SUBGATES sub-gates, then the final strobe
    for (int k = 0; k <= SUBGATES; k++) begin
      ctl_strobe <= 1'b1;
      ctl_run <= (k < SUBGATES);
      ctl_bin <= 8'(k);
      @(posedge clk);
      ctl_strobe <= 1'b0;
      if (k == PAUSE_SUBGATE) begin
        repeat (PAUSE_START - 1) @(posedge clk);
        write_config(CFG_SHIFT_LANES, 32'(SHIFT));
        repeat (PAUSE_CYCLES - 1) @(posedge clk);
        write_config(CFG_SHIFT_LANES, 32'(SHIFT) | ({32{1'b1}} << 8));
        repeat (G - PAUSE_START - PAUSE_CYCLES - 1) @(posedge clk);
      end else begin
        repeat (G - 1) @(posedge clk);
      end
      if (k == SUBGATES) begin
        break;
      end
    end
    ctl_run <= 1'b0;

    // Drain, then dump
    repeat (1500) @(posedge clk);
    dump_start = rx_words.size();
    ctl_dump <= 1'b1;
    @(posedge clk);
    ctl_dump <= 1'b0;
    repeat (3000) @(posedge clk);

    // Result records
    result_records = 0;
    for (int i = 0; i < dump_start; i += 4) begin
      if (result_records == SUBGATES) begin
        result_records = dump_start / 4;
        break;
      end
      word = rx_words[i];
      if (word[63:60] != KIND_RESULT || word[59:58] != 2'd0) begin
        fail($sformatf("word %0d: %h is not a result header of hop 0", i, word));
        break;
      end
      if (word[31:16] != 16'(result_records) || word[15:8] != 8'(result_records)) begin
        fail($sformatf("record %0d: index %0d, bin %0d", result_records, word[31:16], word[15:8]));
      end
      if (rx_words[i + 3][21:0] != 22'(window_s0(result_records))) begin
        fail($sformatf("record %0d: S0 %0d, want %0d", result_records, rx_words[i + 3][21:0], window_s0(result_records)));
      end
      if (rx_words[i + 1] != {FREQ_MANTISSA[31:0], PERIOD_MANTISSA[31:0]}) begin
        fail($sformatf("record %0d: mantissas %h, want %h", result_records, rx_words[i + 1],
                       {FREQ_MANTISSA[31:0], PERIOD_MANTISSA[31:0]}));
      end
      if (rx_words[i + 2] != {expect_t0(result_records), 8'(FREQ_EXPONENT), 8'(PERIOD_EXPONENT), expect_flags(result_records)}) begin
        fail($sformatf("record %0d: t0, exponents and flags %h, want %h", result_records, rx_words[i + 2],
                       {expect_t0(result_records), 8'(FREQ_EXPONENT), 8'(PERIOD_EXPONENT), expect_flags(result_records)}));
      end
      result_records++;
    end
    if (result_records != SUBGATES) begin
      fail($sformatf("%0d result records, want %0d", result_records, SUBGATES));
    end

    // Dump records
    record_words = rx_words.size() - dump_start;
    if (record_words != 514) begin
      fail($sformatf("dump gave %0d words, want 514", record_words));
    end else begin
      if (rx_words[dump_start][63:60] != KIND_HISTOGRAM || rx_words[dump_start + 257][63:60] != KIND_MINMAX) begin
        fail("dump headers are not histogram then minimum/maximum");
      end
      hits = 0;
      for (int b = 0; b < 256; b++) begin
        hits += longint'(rx_words[dump_start + 1 + b][33:0]);
        if (longint'(rx_words[dump_start + 1 + b][33:0]) != expect_hist[b]) begin
          fail($sformatf("histogram bin %0d: %0d, want %0d", b, rx_words[dump_start + 1 + b][33:0], expect_hist[b]));
        end
      end
      if (hits != expect_events - 1) begin
        fail($sformatf("histogram holds %0d hits, want %0d", hits, expect_events - 1));
      end
      for (int b = 0; b < 256; b++) begin
        word = rx_words[dump_start + 258 + b];
        if (b < SUBGATES && word != {FREQ_FORM, FREQ_FORM}) begin
          fail($sformatf("min/max bin %0d: %h", b, word));
        end
        if (b >= SUBGATES && word != 64'h0000_0000_FFFF_FFFF) begin
          fail($sformatf("min/max bin %0d not empty: %h", b, word));
        end
      end
    end

    bins_used = 0;
    for (int b = 0; b < 256; b++) begin
      bins_used += int'(expect_hist[b] != 0);
    end
    $display("result records %0d, dump words %0d, histogram hits %0d in %0d bins", result_records, record_words, hits, bins_used);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(6.667 * 20000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
