`timescale 1ns / 1ps

// Olivenite-MDA channel partition testbench
//
// Each run is selected by +test=NAME and plays the channels of cases from
// tests/cases one at a time at the partition's ports, comparing its own
// records with the reference model's words and the forwarded ones with what
// the outer neighbour sent.
module mda_channel_tb;
  import mda_pkg::*;

  localparam int TABLE_WORDS = 257;
  localparam int MAX_EXPECT = 4096;
  localparam int MAX_OWN = 4096;
  localparam int WATCHDOG_EDGES = 400000;

  // Clock
  real         period_ns;
  logic        clk = 1'b0;
  int unsigned edge_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.667;
    end
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Design
  logic                        rst_n = 1'b0;
  logic [LANES-1:0]            ts_valid;
  logic [TIME_BITS*LANES-1:0]  ts_time;
  logic [COUNT_BITS*LANES-1:0] ts_count;
  logic                        ctl_strobe = 1'b0;
  logic [7:0]                  ctl_bin = '0;
  logic                        ctl_run = 1'b0;
  logic                        ctl_clear = 1'b0;
  logic                        ctl_dump = 1'b0;
  logic                        cfg_wr = 1'b0;
  logic [3:0]                  cfg_addr = '0;
  logic [31:0]                 cfg_data = '0;
  logic                        res_in_valid;
  logic                        res_in_ready;
  logic                        res_in_last;
  logic [63:0]                 res_in_data;
  logic                        res_out_valid;
  logic                        res_out_ready;
  logic                        res_out_last;
  logic [63:0]                 res_out_data;
  logic [3:0]                  scan_out;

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
    .res_in_valid(res_in_valid),
    .res_in_ready(res_in_ready),
    .res_in_last(res_in_last),
    .res_in_data(res_in_data),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_last(res_out_last),
    .res_out_data(res_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // Bench parts
  ts_driver u_ts (.clk(clk), .edge_count(edge_count), .ts_valid(ts_valid), .ts_time(ts_time), .ts_count(ts_count));

  hop_source u_source (
    .clk(clk),
    .edge_count(edge_count),
    .rst_n(rst_n),
    .ready(res_in_ready),
    .valid(res_in_valid),
    .last(res_in_last),
    .data(res_in_data)
  );

  hop_sink u_sink (
    .clk(clk),
    .edge_count(edge_count),
    .rst_n(rst_n),
    .valid(res_out_valid),
    .last(res_out_last),
    .data(res_out_data),
    .ready(res_out_ready)
  );

  // Reporting
  string test_name;
  string case_root;
  string run_name;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR %0.1f ns %s: %s", $realtime, run_name, message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE %0.1f ns %s: %s", $realtime, run_name, message);
  endtask

  task automatic finish_bench();
    int total;
    total = errors + u_sink.errors;
    $display("FIGURE cycles %0d", edge_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, res_out %0d)", total, errors, u_sink.errors);
    end
    $finish;
  endtask

  initial begin
    wait (edge_count >= WATCHDOG_EDGES);
    fail($sformatf("watchdog: run still going after %0d clk cycles", WATCHDOG_EDGES));
    finish_bench();
  end

  // Edges
  task automatic wait_edge(input int unsigned target);
    while (edge_count < target) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // The bench changes the ports in the low phase of the clock, so a value
  // set after low_phase() is sampled at edge edge_count + 1.
  task automatic low_phase();
    if (clk) @(negedge clk);
  endtask

  task automatic before_edge(input int unsigned target, input string what);
    if (edge_count >= target) fail($sformatf("%s for edge %0d driven at edge %0d", what, target, edge_count));
    wait_edge(target - 1);
    low_phase();
  endtask

  // Case data
  int unsigned s0;
  int          case_G;
  int          case_W;
  int          case_L;
  int          case_N;
  int          case_C;
  logic [31:0] case_offset [4];
  logic [31:0] case_config [4];
  logic [67:0] expect_mem [MAX_EXPECT];
  int          expect_count;
  logic [63:0] hist_mem [4 * TABLE_WORDS];
  logic [63:0] minmax_mem [4 * TABLE_WORDS];
  logic [31:0] command_mem [12];
  bit          has_tables;
  string       case_name;
  string       case_dir;

  task automatic load_case(input string name);
    logic [31:0] params [16];
    case_dir = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < 16; i++) params[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/params.hex"}, params);
    if (params[14] > 1) begin
      fail($sformatf("case %s has no complete params.hex under %s", name, case_root));
      finish_bench();
    end
    case_G = int'(params[0]);
    case_W = int'(params[1]);
    case_L = int'(params[2]);
    case_N = int'(params[3]);
    case_C = int'(params[4]);
    for (int c = 0; c < 4; c++) begin
      case_offset[c] = params[6 + 2 * c];
      case_config[c] = params[7 + 2 * c];
    end
    if (int'(params[5]) != LANES) fail($sformatf("case %s was generated for %0d lanes, the design has %0d", name, params[5], LANES));

    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = {68{1'b1}};
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    expect_count = 0;
    while (expect_count < MAX_EXPECT && expect_mem[expect_count][67] == 1'b0) expect_count++;
    if (expect_count != 16 * case_N) fail($sformatf("case %s: %0d expected words for %0d sub-gates", name, expect_count, case_N));

    has_tables = params[14] == 1;
    if (has_tables) begin
      $readmemh({case_dir, "/hist.hex"}, hist_mem);
      $readmemh({case_dir, "/minmax.hex"}, minmax_mem);
    end
    note($sformatf("case %s: G %0d, W %0d, L %0d, %0d sub-gates", name, case_G, case_W, case_L, case_N));
  endtask

  task automatic load_commands();
    for (int i = 0; i < 12; i++) command_mem[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/commands.hex"}, command_mem);
  endtask

  task automatic load_stimulus(input int channel);
    u_ts.load($sformatf("%s/stim%0d.hex", case_dir, channel), case_C);
  endtask

  // Expected words of channel c's result record k
  function automatic logic [63:0] expected_word(input int channel, input int k, input int j);
    if (j == 0) begin
      return {KIND_RESULT, 2'b00, 26'd0, 16'(k), 8'(k % case_L), 8'd0};
    end
    return expect_mem[16 * k + 3 * channel + j][63:0];
  endfunction

  // Commands and configuration
  task automatic cfg_write(input logic [3:0] address, input logic [31:0] data);
    low_phase();
    cfg_wr = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk);
    cfg_wr = 1'b0;
    cfg_addr = 4'($urandom);
    cfg_data = $urandom;
  endtask

  task automatic cfg_write_at(input int unsigned target, input logic [3:0] address, input logic [31:0] data);
    before_edge(target, "configuration write");
    cfg_write(address, data);
  endtask

  task automatic configure(input int channel);
    cfg_write(CFG_OFFSET, case_offset[channel]);
    cfg_write(CFG_SHIFT_LANES, case_config[channel]);
    cfg_write(CFG_WINDOW, 32'(case_W));
  endtask

  // Dumps sampled while the channel is idle, for the arbitration rule
  int unsigned dump_edges [$];

  task automatic pulse_clear();
    low_phase();
    ctl_clear = 1'b1;
    @(negedge clk);
    ctl_clear = 1'b0;
  endtask

  task automatic pulse_dump(input bit idle);
    low_phase();
    ctl_dump = 1'b1;
    dump_edges.push_back(idle ? edge_count + 1 : 32'hFFFF_FFFF);
    @(negedge clk);
    ctl_dump = 1'b0;
  endtask

  // A clear lasts 259 cycles and nothing may be sent from it
  task automatic clear_tables();
    pulse_clear();
    wait_cycles(270);
  endtask

  // Strobes of a run of case_N sub-gates from edge s0, then the final strobe
  task automatic strobes(input int unsigned s0, input int subgates);
    for (int k = 0; k <= subgates; k++) begin
      before_edge(s0 + k * case_G, "strobe");
      ctl_strobe = 1'b1;
      ctl_run = (k < subgates);
      ctl_bin = 8'(k % case_L);
      @(negedge clk);
      ctl_strobe = 1'b0;
      ctl_bin = 8'($urandom);
    end
  endtask

  // Resets
  // rst_n changes on a falling edge, so it is low for exactly the given edges
  int unsigned reset_high_edge = 0;

  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    u_source.flush();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_high_edge = edge_count + 1;
    reset_parser();
  endtask

  // Outputs stay quiet while the reset acts
  int unsigned reset_low_edges = 0;

  always @(posedge clk) begin
    reset_low_edges = (rst_n === 1'b0) ? reset_low_edges + 1 : 0;
    if (reset_low_edges >= 3 && u_sink.armed) begin
      if (res_out_valid !== 1'b0) fail($sformatf("res_out_valid %b during rst_n", res_out_valid));
      if (res_in_ready !== 1'b0) fail($sformatf("res_in_ready %b during rst_n", res_in_ready));
    end
  end

  // Record parsing
  // Own records carry hop 0 and forwarded ones 1 or more. Forwarded records
  // are compared with the neighbour's log as they come, and own ones are
  // queued for the run to compare.
  int parsed = 0;
  int forward_next = 0;
  int own_result_word [$];
  int own_table_word [$];
  int own_tables_seen = 0;
  bit previous_forwarded = 0;
  int unsigned previous_end = 0;

  task automatic reset_parser();
    parsed = u_sink.count;
    forward_next = u_source.records;
    own_result_word.delete();
    own_table_word.delete();
    own_tables_seen = 0;
    dump_edges.delete();
    previous_forwarded = 0;
    previous_end = edge_count;
  endtask

  // Edge from which the next own table record is ready to send, or none.
  // A dump sampled at edge d has its first header ready from d + 2, and the
  // second record's header is ready as the first one's last word leaves.
  function automatic int unsigned own_table_ready(input int unsigned record_end);
    int dump;
    dump = own_tables_seen / 2;
    if (dump >= dump_edges.size() || dump_edges[dump] == 32'hFFFF_FFFF) return 32'hFFFF_FFFF;
    if (own_tables_seen % 2 == 0) return dump_edges[dump] + 2;
    return record_end - 1;
  endfunction

  // A record whose first word is sampled by the receiver at edge t was
  // granted in the cycle from t - 2. If the other source had a record ready
  // then, and one cycle before, the turn was the other source's. After rst_n
  // the neighbour's record goes first, as if an own record had just ended.
  task automatic check_turn(input int w, input bit forwarded);
    int unsigned start;
    int unsigned ready_edge;
    start = u_sink.word_edge[w];
    if (forwarded != previous_forwarded) return;
    if (forwarded) begin
      ready_edge = own_table_ready(previous_end);
      if (ready_edge != 32'hFFFF_FFFF && ready_edge + 3 <= start) begin
        fail($sformatf("forwarded record at word %0d went again while an own table record was ready from edge %0d", w, ready_edge));
      end
    end else if (forward_next < u_source.records && u_source.record_edge[forward_next] + 4 <= start) begin
      fail($sformatf("own record at word %0d went again while a forwarded record was ready from edge %0d",
                     w, u_source.record_edge[forward_next] + 1));
    end
  endtask

  task automatic parse_new();
    int w;
    int length;
    int r;
    logic [63:0] header;
    logic [63:0] expected;
    bit forwarded;
    w = parsed;
    while (w < u_sink.count) begin
      length = 0;
      while (w + length < u_sink.count && !u_sink.word_last[w + length]) length++;
      if (w + length >= u_sink.count) break;
      length++;
      header = u_sink.word_data[w];
      forwarded = header[59:58] != 2'd0;
      check_turn(w, forwarded);
      if (forwarded) begin
        r = forward_next;
        if (r >= u_source.records) begin
          fail($sformatf("forwarded record at word %0d (header %016h) was never sent", w, header));
        end else if (u_source.record_length[r] != length) begin
          fail($sformatf("forwarded record %0d has %0d words, %0d were sent", r, length, u_source.record_length[r]));
        end else begin
          for (int j = 0; j < length; j++) begin
            expected = u_source.sent_data[u_source.record_start[r] + j];
            if (j == 0) expected[59:58] = expected[59:58] + 2'd1;
            if (u_sink.word_data[w + j] !== expected) begin
              fail($sformatf("forwarded record %0d word %0d: expected %016h, seen %016h", r, j, expected, u_sink.word_data[w + j]));
              break;
            end
          end
        end
        forward_next++;
      end else if (header[63:60] == KIND_RESULT) begin
        if (length != 4) fail($sformatf("own result record at word %0d has %0d words", w, length));
        own_result_word.push_back(w);
      end else if (header[63:60] == KIND_HISTOGRAM || header[63:60] == KIND_MINMAX) begin
        if (length != TABLE_WORDS) fail($sformatf("own table record at word %0d has %0d words", w, length));
        own_table_word.push_back(w);
        own_tables_seen++;
      end else begin
        fail($sformatf("own record at word %0d has header %016h", w, header));
      end
      previous_forwarded = forwarded;
      previous_end = u_sink.word_edge[w + length - 1];
      w += length;
      parsed = w;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1 && u_sink.armed) parse_new();
  end

  // Waits until count own result records are in, or limit cycles
  task automatic wait_results(input int count, input int limit);
    int unsigned start;
    start = edge_count;
    while (own_result_word.size() < count && edge_count < start + limit) @(posedge clk);
  endtask

  task automatic wait_forwarded(input int limit);
    int unsigned start;
    start = edge_count;
    while ((u_source.busy() || forward_next < u_source.records) && edge_count < start + limit) @(posedge clk);
    if (forward_next != u_source.records) fail($sformatf("%0d of %0d forwarded records seen", forward_next, u_source.records));
  endtask

  task automatic wait_tables(input int count, input int limit);
    int unsigned start;
    start = edge_count;
    while (own_table_word.size() < count && edge_count < start + limit) @(posedge clk);
  endtask

  // Compares the next n own result records with channel c's records from k0
  task automatic compare_results(input int channel, input int k0, input int n);
    int w;
    logic [63:0] seen;
    logic [63:0] expected;
    if (own_result_word.size() < n) begin
      fail($sformatf("case %s channel %0d: %0d result records, expected %0d", case_name, channel, own_result_word.size(), n));
    end
    for (int i = 0; i < n && own_result_word.size() != 0; i++) begin
      w = own_result_word.pop_front();
      for (int j = 0; j < 4; j++) begin
        seen = u_sink.word_data[w + j];
        expected = expected_word(channel, k0 + i, j);
        if (seen !== expected) begin
          fail($sformatf("case %s channel %0d sub-gate %0d word %0d: expected %016h, seen %016h",
                         case_name, channel, k0 + i, j, expected, seen));
          break;
        end
      end
    end
  endtask

  // Compares the next two own table records: mode 0 the case's tables, 1 cleared
  task automatic compare_tables(input int channel, input int mode);
    int w;
    logic [63:0] seen;
    logic [63:0] expected;
    if (own_table_word.size() < 2) begin
      fail($sformatf("case %s channel %0d: %0d table records, expected 2", case_name, channel, own_table_word.size()));
      own_table_word.delete();
      return;
    end
    for (int kind = 0; kind < 2; kind++) begin
      w = own_table_word.pop_front();
      for (int j = 0; j < TABLE_WORDS; j++) begin
        seen = u_sink.word_data[w + j];
        if (j == 0) begin
          expected = {4'(KIND_HISTOGRAM + kind), 60'd0};
        end else if (mode == 1) begin
          expected = (kind == 0) ? 64'd0 : 64'h0000_0000_FFFF_FFFF;
        end else begin
          expected = (kind == 0) ? hist_mem[TABLE_WORDS * channel + j] : minmax_mem[TABLE_WORDS * channel + j];
        end
        if (seen !== expected) begin
          fail($sformatf("case %s channel %0d %s word %0d: expected %016h, seen %016h", case_name, channel,
                         kind == 0 ? "histogram" : "min/max", j, expected, seen));
          break;
        end
      end
    end
  endtask

  task automatic expect_silence(input int cycles, input string what);
    int mark;
    mark = u_sink.count;
    wait_cycles(cycles);
    if (u_sink.count != mark) fail($sformatf("%s: %0d unexpected words on res_out", what, u_sink.count - mark));
  endtask

  // Power-up: reset, then the clear of the tables
  task automatic init_channel();
    rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    reset_high_edge = edge_count + 1;
    @(posedge clk);
    u_sink.armed = 1;
    reset_parser();
    clear_tables();
  endtask

  // One run of channel c of the loaded case from edge s0; the first record
  // of the run is sub-gate k0 of the case
  task automatic play_run(input int channel, input int unsigned s0, input bit junk);
    load_stimulus(channel);
    u_ts.play(s0, junk);
    strobes(s0, case_N);
    u_ts.halt(junk);
  endtask

  // The whole case on one channel: clear, configuration, run, results, tables

  task automatic play_channel(input int channel, input bit junk, input bit dump);
    if (dump) clear_tables();
    configure(channel);
    s0 = edge_count + 8;
    play_run(channel, s0, junk);
    wait_results(case_N, 600);
    compare_results(channel, 0, case_N);
    if (dump) begin
      wait_cycles(300);
      pulse_dump(1);
      wait_tables(2, 4000);
      compare_tables(channel, 0);
    end
  endtask

  // Outer neighbour: one result record a sub-gate during a run, at a random
  // point of the sub-gate
  bit          neighbour_results = 0;
  int unsigned neighbour_due [$];

  always @(posedge clk) begin
    if (neighbour_results && rst_n === 1'b1 && ctl_strobe === 1'b1 && ctl_run === 1'b1) begin
      neighbour_due.push_back(edge_count + $urandom_range(120, 20));
    end
    if (rst_n !== 1'b1) begin
      neighbour_due.delete();
    end else if (neighbour_due.size() != 0 && edge_count >= neighbour_due[0]) begin
      void'(neighbour_due.pop_front());
      u_source.add_record(KIND_RESULT, 2'($urandom_range(2)), 4);
    end
  end

  // Runs

  // 1. Sustained full-rate traffic on each channel's stream in turn, with the
  // outer neighbour's records passing through
  task automatic test_workload();
    longint total;
    real rate;
    real lowest;
    real interval;
    real mean;
    int records;
    init_channel();
    load_case("workload");
    neighbour_results = 1;
    lowest = 1.0e9;
    interval = 0.0;
    for (int c = 0; c < 4; c++) begin
      configure(c);
      s0 = edge_count + 8;
      play_run(c, s0, 0);
      wait_results(case_N, 600);
      total = 0;
      records = own_result_word.size();
      for (int i = 0; i < records; i++) begin
        total += longint'(u_sink.word_data[own_result_word[i] + 3][21:0]);
      end
      rate = real'(total) / real'(case_N * case_G);
      if (rate < lowest) lowest = rate;
      if (records > 1) begin
        mean = real'(u_sink.word_edge[own_result_word[records - 1]] - u_sink.word_edge[own_result_word[0]]) / real'(records - 1);
        if (mean > interval) interval = mean;
      end
      compare_results(c, 0, case_N);
    end
    neighbour_results = 0;
    $display("FIGURE events_per_cycle %0.4f", lowest);
    $display("FIGURE result_interval_cycles %0.1f", interval);
    if (lowest < real'(LANES)) fail($sformatf("%0.4f events per cycle counted at full rate on %0d lanes", lowest, LANES));
    if (interval > real'(case_G)) fail($sformatf("results %0.1f cycles apart on average at G %0d", interval, case_G));
    wait_cycles(300);
  endtask

  // 2. Sparse and irregular valid patterns, random timestamps outside the
  // runs, a receiver that drains three words in four
  task automatic test_sparse();
    init_channel();
    load_case("sparse");
    u_sink.mode = u_sink.RANDOM;
    neighbour_results = 1;
    u_source.idle_percent = 30;
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 1);
    end
    neighbour_results = 0;
  endtask

  // 3. Histogram bin patterns
  task automatic test_bins();
    init_channel();
    load_case("bins");
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 1);
    end
  endtask

  // 4. Window lengths 2, 3, 1 and 128 in consecutive runs. W written during
  // a run applies from the next run's first strobe.
  task automatic test_windows();
    string names [4];
    init_channel();
    names = '{"window_w2", "window_w3", "window_w1", "window_w128"};
    for (int n = 0; n < 4; n++) begin
      load_case(names[n]);
      for (int c = 0; c < 4; c++) begin
        configure(c);
        s0 = edge_count + 8;
        fork
          play_run(c, s0, 1);
          if (n == 1) cfg_write_at(s0 + case_G + 10, CFG_WINDOW, 32'(case_W + 5));
        join
        wait_results(case_N, 600);
        compare_results(c, 0, case_N);
      end
    end
  endtask

  // 5. G = 4,096: rst_n in the middle of sub-gate 1 after the record of
  // sub-gate 0, then a clean run that must match the model from its start
  task automatic test_long_subgate();
    init_channel();
    load_case("g4096");
    for (int c = 0; c < 4; c++) begin
      configure(c);
      s0 = edge_count + 8;
      load_stimulus(c);
      u_ts.play(s0, 1);
      fork
        strobes(s0, case_N);
      join_none
      wait_edge(s0 + case_G + case_G / 2);
      disable fork;
      low_phase();
      ctl_strobe = 1'b0;
      ctl_run = 1'b0;
      compare_results(c, 0, 1);
      pulse_rst_n(10);
      u_ts.halt(0);
      expect_silence(300, "after rst_n in a run");
      clear_tables();
      play_channel(c, 1, 0);
    end
  endtask

  // 6. rst_n in mid-traffic, in a dump, in a clear and with the neighbour
  // sending. The configuration words return to their reset values and the
  // tables keep their contents. A strobe, a clear and a configuration word
  // are taken at the first edge after rst_n.
  task automatic release_with(input bit strobe, input bit clear, input bit write, input logic [31:0] window);
    @(negedge clk);
    rst_n = 1'b0;
    u_source.flush();
    wait_cycles(2);
    s0 = edge_count + 2;
    if (strobe) u_ts.play(s0, 1);
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_strobe = strobe;
    ctl_run = strobe;
    ctl_bin = 8'd0;
    ctl_clear = clear;
    cfg_wr = write;
    cfg_addr = CFG_WINDOW;
    cfg_data = window;
    @(posedge clk);
    reset_high_edge = edge_count;
    reset_parser();
    @(negedge clk);
    ctl_strobe = 1'b0;
    ctl_clear = 1'b0;
    cfg_wr = 1'b0;
  endtask

  task automatic test_resets();
    init_channel();
    load_case("traffic");
    u_sink.mode = u_sink.RANDOM;
    neighbour_results = 1;

    for (int c = 0; c < 4; c++) begin
      run_name = $sformatf("%s/rst_n in traffic %0d", test_name, c);
      configure(c);
      s0 = edge_count + 8;
      load_stimulus(c);
      u_ts.play(s0, 1);
      fork
        strobes(s0, case_N);
      join_none
      wait_edge(s0 + (3 + c) * case_G + 40 * c);
      disable fork;
      low_phase();
      ctl_strobe = 1'b0;
      ctl_run = 1'b0;
      compare_results(c, 0, own_result_word.size());
      pulse_rst_n(2 + 4 * c);
      u_ts.halt(1);
      expect_silence(400, "after rst_n in a run");
      play_channel(c, 1, 1);
    end
    neighbour_results = 0;
    wait_cycles(300);

    // Configuration words away from their reset values, then rst_n with the
    // first strobe of a run at the first edge after it. The forms case's
    // channel 0 takes offset 0, shift 0, every lane and W = 1.
    run_name = {test_name, "/strobe at the first edge after rst_n"};
    load_case("channel_forms");
    clear_tables();
    cfg_write(CFG_OFFSET, 32'hFFFF_FFFF);
    cfg_write(CFG_SHIFT_LANES, 32'h0000_001F);
    cfg_write(CFG_WINDOW, 32'd128);
    load_stimulus(0);
    release_with(1, 0, 0, 32'd0);
    if (reset_high_edge != s0) fail($sformatf("first strobe at edge %0d, rst_n high from edge %0d", s0, reset_high_edge));
    fork
      begin
        for (int k = 1; k <= case_N; k++) begin
          before_edge(s0 + k * case_G, "strobe");
          ctl_strobe = 1'b1;
          ctl_run = (k < case_N);
          ctl_bin = 8'(k % case_L);
          @(negedge clk);
          ctl_strobe = 1'b0;
        end
      end
    join
    u_ts.halt(1);
    wait_results(case_N, 600);
    compare_results(0, 0, case_N);
    wait_cycles(300);
    pulse_dump(1);
    wait_tables(2, 4000);
    compare_tables(0, 0);

    // A clear and a window word at the first edge after rst_n
    run_name = {test_name, "/clear and configuration at the first edge after rst_n"};
    load_case("window_w2");
    release_with(0, 1, 1, 32'(case_W));
    wait_cycles(270);
    pulse_dump(1);
    wait_tables(2, 4000);
    compare_tables(1, 1);
    cfg_write(CFG_OFFSET, case_offset[1]);
    cfg_write(CFG_SHIFT_LANES, case_config[1]);
    s0 = edge_count + 8;
    play_run(1, s0, 1);
    wait_results(case_N, 600);
    compare_results(1, 0, case_N);

    // rst_n in a dump, with the neighbour's table record on the way
    run_name = {test_name, "/rst_n in a dump"};
    load_case("traffic");
    play_channel(2, 0, 0);
    wait_cycles(300);
    u_source.add_record(KIND_HISTOGRAM, 2'd0, TABLE_WORDS);
    u_sink.mode = u_sink.BURSTS;
    pulse_dump(1);
    wait_cycles(200);
    pulse_rst_n(3);
    u_sink.mode = u_sink.EVERY_CYCLE;
    expect_silence(300, "after rst_n in a dump");

    // rst_n in a clear, then a whole clear
    run_name = {test_name, "/rst_n in a clear"};
    pulse_clear();
    wait_cycles(100);
    pulse_rst_n(2);
    clear_tables();
    pulse_dump(1);
    wait_tables(2, 4000);
    compare_tables(2, 1);
  endtask

  // 7. Dumps against res_out back-pressure at every phase of the read
  // pipeline, each giving the same tables
  task automatic test_dump();
    int modes [10];
    int periods [10];
    init_channel();
    load_case("traffic");
    u_source.idle_percent = 10;
    modes = '{0, 1, 3, 4, 4, 4, 4, 4, 4, 2};
    periods = '{1, 1, 1, 2, 3, 4, 5, 6, 7, 1};
    for (int c = 0; c < 4; c++) begin
      run_name = $sformatf("%s/channel %0d", test_name, c);
      play_channel(c, 0, 1);
      for (int m = c % 2; m < 10; m += 2) begin
        u_sink.mode = modes[m];
        u_sink.period = periods[m];
        u_sink.phase = m % periods[m];
        if (m == 9) begin
          pulse_dump(1);
          wait_cycles(600);
          if (u_sink.count - parsed > u_sink.DEPTH) fail($sformatf("%0d table words sent to a stalled receiver", u_sink.count - parsed));
          u_sink.mode = u_sink.RANDOM;
        end else begin
          pulse_dump(1);
        end
        wait_tables(2, 8000);
        compare_tables(c, 0);
      end
      u_sink.mode = u_sink.EVERY_CYCLE;
    end
    clear_tables();
    pulse_dump(1);
    wait_tables(2, 4000);
    compare_tables(0, 1);
  endtask

  // 8. Commands: a clear just before a run, lane enables switched in mid-run,
  // commands that meet a busy channel, and words at unused addresses
  task automatic test_commands();
    int unsigned clear_edge;
    int off_edge;
    int on_edge;
    init_channel();
    load_case("channel_commands");
    load_commands();
    for (int c = 0; c < 4; c++) begin
      run_name = $sformatf("%s/clear before the run %0d", test_name, c);
      clear_tables();
      configure(c);
      s0 = edge_count + 300;
      clear_edge = s0 + command_mem[3 * c];
      off_edge = int'(command_mem[3 * c + 1]);
      on_edge = int'(command_mem[3 * c + 2]);
      before_edge(clear_edge, "clear");
      pulse_clear();
      fork
        play_run(c, s0, 1);
        if (off_edge >= 0) begin
          cfg_write_at(s0 + off_edge, CFG_SHIFT_LANES, case_config[c] & ~(((32'h1 << LANES) - 1) << 8));
          cfg_write_at(s0 + on_edge, CFG_SHIFT_LANES, case_config[c]);
        end
      join
      wait_results(case_N, 600);
      compare_results(c, 0, case_N);
      wait_cycles(300);
      pulse_dump(1);
      wait_tables(2, 4000);
      compare_tables(c, 0);
    end

    // A dump sampled in a run waits for the drain; a clear sampled in the
    // drain waits for that dump
    run_name = {test_name, "/dump in a run, clear in the drain"};
    load_case("traffic");
    clear_tables();
    configure(3);
    s0 = edge_count + 8;
    fork
      play_run(3, s0, 1);
      begin
        wait_edge(s0 + 2 * case_G + 17);
        pulse_dump(0);
        wait_edge(s0 + case_N * case_G + 20);
        pulse_clear();
      end
    join
    wait_results(case_N, 600);
    wait_tables(2, 4000);
    if (own_table_word.size() != 0 && own_result_word.size() != 0 && own_table_word[0] < own_result_word[$]) begin
      fail("table records ahead of the run's last result");
    end
    compare_results(3, 0, case_N);
    compare_tables(3, 0);
    wait_cycles(400);
    pulse_dump(1);
    wait_tables(2, 4000);
    compare_tables(3, 1);

    // Clear and dump at one edge: the dump first, then the clear
    run_name = {test_name, "/clear and dump together"};
    play_channel(1, 0, 1);
    low_phase();
    ctl_clear = 1'b1;
    ctl_dump = 1'b1;
    dump_edges.push_back(edge_count + 1);
    @(negedge clk);
    ctl_clear = 1'b0;
    ctl_dump = 1'b0;
    wait_tables(2, 4000);
    compare_tables(1, 0);
    wait_cycles(300);
    pulse_dump(1);
    wait_tables(2, 4000);
    compare_tables(1, 1);

    // A dump in a dump and a clear in a dump wait their turn
    run_name = {test_name, "/commands in a dump"};
    play_channel(0, 0, 1);
    u_sink.mode = u_sink.RANDOM;
    pulse_dump(1);
    wait_cycles(20);
    pulse_dump(0);
    wait_cycles(20);
    pulse_clear();
    wait_tables(4, 8000);
    compare_tables(0, 0);
    compare_tables(0, 0);
    u_sink.mode = u_sink.EVERY_CYCLE;
    wait_cycles(400);
    pulse_dump(1);
    wait_tables(2, 4000);
    compare_tables(0, 1);

    // Words at unused addresses, run without a strobe, a lone final strobe
    run_name = {test_name, "/ignored inputs"};
    load_case("bins");
    for (int address = 3; address < 16; address++) begin
      cfg_write(4'(address), 32'hFFFF_FFFF);
    end
    low_phase();
    ctl_run = 1'b1;
    wait_cycles(50);
    low_phase();
    ctl_run = 1'b0;
    ctl_strobe = 1'b1;
    @(negedge clk);
    ctl_strobe = 1'b0;
    expect_silence(400, "after a strobe without a run");
    play_channel(2, 1, 1);
  endtask

  // 9. Hops: the neighbour's records of every kind pass through with their
  // hop count raised, and own and forwarded records take turns
  task automatic test_hops();
    init_channel();
    load_case("traffic");

    // After rst_n, with both sources waiting, the neighbour goes first
    run_name = {test_name, "/first turn after rst_n"};
    play_channel(0, 0, 0);
    u_sink.closed = 1;
    pulse_rst_n(2);
    for (int r = 0; r < 4; r++) begin
      u_source.add_record(r % 2 ? KIND_MINMAX : KIND_HISTOGRAM, 2'(r % 3), TABLE_WORDS);
    end
    wait_cycles(20);
    pulse_dump(1);
    wait_cycles(20);
    u_sink.mode = u_sink.RANDOM;
    u_sink.closed = 0;
    wait_tables(2, 8000);
    own_table_word.delete();
    wait_forwarded(8000);

    // Traffic with the neighbour's results, then a dump while it dumps too
    for (int c = 1; c < 4; c++) begin
      run_name = $sformatf("%s/traffic %0d", test_name, c);
      clear_tables();
      neighbour_results = 1;
      u_source.idle_percent = 20 * c;
      u_sink.mode = (c == 2) ? u_sink.PERIODIC : u_sink.RANDOM;
      u_sink.period = 3;
      configure(c);
      s0 = edge_count + 8;
      play_run(c, s0, 1);
      wait_results(case_N, 1200);
      compare_results(c, 0, case_N);
      neighbour_results = 0;
      wait_cycles(400);
      if (c == 2) u_sink.mode = u_sink.BURSTS;
      u_source.add_record(KIND_HISTOGRAM, 2'(c - 1), TABLE_WORDS);
      u_source.add_record(KIND_MINMAX, 2'(c - 1), TABLE_WORDS);
      if (c == 3) begin
        u_source.add_record(KIND_RESULT, 2'd2, 4);
        u_source.add_record(KIND_RESULT, 2'd1, 4);
      end
      wait_cycles(c);
      pulse_dump(1);
      wait_tables(2, 8000);
      compare_tables(c, 0);
      wait_forwarded(8000);
    end
    u_source.idle_percent = 0;
    u_sink.mode = u_sink.EVERY_CYCLE;
  endtask

  // 10. Invalid windows and the tables they must leave alone
  task automatic test_invalid();
    init_channel();
    load_case("invalid");
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 1);
    end
  endtask

  // 11. Frequencies over the whole exponent range, and the minimum/maximum
  // form on both sides of each end of its range
  task automatic test_ranges();
    init_channel();
    load_case("ranges");
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 1);
    end
    load_case("channel_forms");
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 1);
    end
  endtask

  // 12. Counts that stand still but for one step, so that t0's period
  // exponent reaches 53 and 54
  task automatic test_flat_counts();
    init_channel();
    load_case("flat_counts");
    for (int c = 0; c < 4; c++) begin
      play_channel(c, 1, 1);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    run_name = test_name;
    u_sink.run_name = test_name;
    case (test_name)
      "workload": test_workload();
      "sparse": test_sparse();
      "bins": test_bins();
      "windows": test_windows();
      "long_subgate": test_long_subgate();
      "resets": test_resets();
      "dump": test_dump();
      "commands": test_commands();
      "hops": test_hops();
      "invalid": test_invalid();
      "ranges": test_ranges();
      "flat_counts": test_flat_counts();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    run_name = test_name;
    wait_cycles(20);
    parse_new();
    if (own_result_word.size() != 0) fail($sformatf("%0d result records left unchecked", own_result_word.size()));
    if (own_table_word.size() != 0) fail($sformatf("%0d table records left unchecked", own_table_word.size()));
    if (parsed != u_sink.count) fail($sformatf("%0d words of an unfinished record on res_out", u_sink.count - parsed));
    finish_bench();
  end

endmodule
