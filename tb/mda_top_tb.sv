`timescale 1ns / 1ps

// Olivenite-MDA core testbench
//
// Each run is selected by +test=NAME and plays the stimulus of one or more
// cases from tests/cases (or +cases=DIR), comparing the result stream with the
// reference model's words and checking the rules of the interface wherever
// the results are not fixed by the model.
module mda_top_tb;
  import mda_pkg::*;

  // Register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SUBGATE_CYCLES = 12'h008;
  localparam logic [11:0] WINDOW_LENGTH = 12'h00C;
  localparam logic [11:0] SWEEP_LENGTH = 12'h010;
  localparam logic [11:0] DROP_TOTAL = 12'h014;
  localparam logic [11:0] SUBGATE_INDEX = 12'h018;
  localparam logic [11:0] VERSION = 12'h01C;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;
  localparam logic [31:0] DUMP = 32'h4;

  localparam int RUNNING = 0;
  localparam int CLEARING = 1;
  localparam int DUMPING = 2;
  localparam int DROPPED = 8;
  localparam int RESTARTED = 9;
  localparam int REJECTED = 10;
  localparam int CLK_RESET = 11;
  localparam logic [31:0] RC_MASK = 32'h0000_0F00;

  localparam int MAX_EXPECT = 4096;
  localparam int MAX_RECORDS = 1024;
  localparam int TABLE_WORDS = 257;
  localparam int WATCHDOG_EDGES = 250000;

  function automatic logic [11:0] ch_offset(input int c);
    return 12'h100 + 12'(16 * c);
  endfunction

  function automatic logic [11:0] ch_config(input int c);
    return 12'h104 + 12'(16 * c);
  endfunction

  function automatic logic [31:0] config_mask();
    return 32'h1F | ((32'h1 << LANES) - 1) << 8;
  endfunction

  // Clocks: aclk rises on every odd clk edge, both from one process so
  // that no clock lags the other by a delta cycle.
  real         period_ns;
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  int unsigned edge_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.667;
    end
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      aclk = edge_count[0];
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Resets and stream control
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic check_enable = 1'b0;
  logic res_ready = 1'b1;
  int   ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= $urandom_range(3) != 0;
      default: res_ready <= 1'b0;
    endcase
  end

  // Design
  logic [LANES-1:0]              ts_valid [4];
  logic [TIME_BITS*LANES-1:0]    ts_time [4];
  logic [COUNT_BITS*LANES-1:0]   ts_count [4];
  logic                          res_valid;
  logic                          res_last;
  logic [63:0]                   res_data;
  logic                          awvalid;
  logic                          awready;
  logic [11:0]                   awaddr;
  logic [2:0]                    awprot;
  logic                          wvalid;
  logic                          wready;
  logic [31:0]                   wdata;
  logic [3:0]                    wstrb;
  logic                          bvalid;
  logic                          bready;
  logic [1:0]                    bresp;
  logic                          arvalid;
  logic                          arready;
  logic [11:0]                   araddr;
  logic [2:0]                    arprot;
  logic                          rvalid;
  logic                          rready;
  logic [31:0]                   rdata;
  logic [1:0]                    rresp;
  logic [19:0]                   scan_out;

  mda_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .ts0_valid(ts_valid[0]),
    .ts0_time(ts_time[0]),
    .ts0_count(ts_count[0]),
    .ts1_valid(ts_valid[1]),
    .ts1_time(ts_time[1]),
    .ts1_count(ts_count[1]),
    .ts2_valid(ts_valid[2]),
    .ts2_time(ts_time[2]),
    .ts2_count(ts_count[2]),
    .ts3_valid(ts_valid[3]),
    .ts3_time(ts_time[3]),
    .ts3_count(ts_count[3]),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_awprot(awprot),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_arprot(arprot),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Bench parts
  ts_driver u_ts0 (.clk(clk), .edge_count(edge_count), .ts_valid(ts_valid[0]), .ts_time(ts_time[0]), .ts_count(ts_count[0]));
  ts_driver u_ts1 (.clk(clk), .edge_count(edge_count), .ts_valid(ts_valid[1]), .ts_time(ts_time[1]), .ts_count(ts_count[1]));
  ts_driver u_ts2 (.clk(clk), .edge_count(edge_count), .ts_valid(ts_valid[2]), .ts_time(ts_time[2]), .ts_count(ts_count[2]));
  ts_driver u_ts3 (.clk(clk), .edge_count(edge_count), .ts_valid(ts_valid[3]), .ts_time(ts_time[3]), .ts_count(ts_count[3]));

  axi_lite_master u_axi (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .edge_count(edge_count),
    .check_enable(check_enable),
    .awvalid(awvalid),
    .awready(awready),
    .awaddr(awaddr),
    .awprot(awprot),
    .wvalid(wvalid),
    .wready(wready),
    .wdata(wdata),
    .wstrb(wstrb),
    .bvalid(bvalid),
    .bready(bready),
    .bresp(bresp),
    .arvalid(arvalid),
    .arready(arready),
    .araddr(araddr),
    .arprot(arprot),
    .rvalid(rvalid),
    .rready(rready),
    .rdata(rdata),
    .rresp(rresp)
  );

  result_monitor u_mon (
    .clk(clk),
    .rst_n(rst_n),
    .edge_count(edge_count),
    .check_enable(check_enable),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data)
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
    total = errors + u_axi.errors + u_mon.errors;
    $display("FIGURE cycles %0d", edge_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, AXI port %0d, result port %0d)", total, errors, u_axi.errors, u_mon.errors);
    end
    $finish;
  endtask

  initial begin
    wait (edge_count >= WATCHDOG_EDGES);
    fail($sformatf("watchdog: run still going after %0d clk cycles", WATCHDOG_EDGES));
    finish_bench();
  end

  // Case data
  int          case_G;
  int          case_W;
  int          case_L;
  int          case_N;
  int          case_C;
  int          case_lanes;
  logic [31:0] case_offset [4];
  logic [31:0] case_config [4];
  logic [67:0] expect_mem [MAX_EXPECT];
  int          expect_count;
  logic [63:0] hist_mem [4 * TABLE_WORDS];
  logic [63:0] minmax_mem [4 * TABLE_WORDS];
  bit          has_tables;
  string       case_name;

  task automatic load_case(input string name);
    logic [31:0] params [16];
    string dir;
    dir = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < 16; i++) params[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "/params.hex"}, params);
    if (params[14] > 1) begin
      fail($sformatf("case %s has no complete params.hex under %s", name, case_root));
      finish_bench();
    end
    case_G = int'(params[0]);
    case_W = int'(params[1]);
    case_L = int'(params[2]);
    case_N = int'(params[3]);
    case_C = int'(params[4]);
    case_lanes = int'(params[5]);
    for (int c = 0; c < 4; c++) begin
      case_offset[c] = params[6 + 2 * c];
      case_config[c] = params[7 + 2 * c];
    end
    if (case_lanes != LANES) fail($sformatf("case %s was generated for %0d lanes, the design has %0d", name, case_lanes, LANES));
    if (case_C < case_N * case_G) fail($sformatf("case %s has %0d stimulus cycles for %0d sub-gates", name, case_C, case_N));

    u_ts0.load({dir, "/stim0.hex"}, case_C);
    u_ts1.load({dir, "/stim1.hex"}, case_C);
    u_ts2.load({dir, "/stim2.hex"}, case_C);
    u_ts3.load({dir, "/stim3.hex"}, case_C);

    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = {68{1'b1}};
    $readmemh({dir, "/expect.hex"}, expect_mem);
    expect_count = 0;
    while (expect_count < MAX_EXPECT && expect_mem[expect_count][67] == 1'b0) expect_count++;
    if (expect_count != 16 * case_N) fail($sformatf("case %s: %0d expected words for %0d sub-gates", name, expect_count, case_N));

    has_tables = params[14] == 1;
    if (has_tables) begin
      $readmemh({dir, "/hist.hex"}, hist_mem);
      $readmemh({dir, "/minmax.hex"}, minmax_mem);
    end
    note($sformatf("case %s: G %0d, W %0d, L %0d, %0d sub-gates", name, case_G, case_W, case_L, case_N));
  endtask

  // Register access
  logic [31:0] rc_seen = '0;
  logic [31:0] last_status;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_axi.write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_axi.read(address, data);
    if (address == STATUS) begin
      rc_seen = rc_seen | (data & RC_MASK);
      last_status = data;
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  // Reads STATUS until its RC bits are clear, then forgets what was seen
  task automatic clear_rc();
    logic [31:0] status;
    read_status(status);
    read_status(status);
    rc_seen = '0;
  endtask

  task automatic wait_edge(input int unsigned target);
    while (edge_count < target) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    logic [31:0] status;
    int unsigned start;
    start = edge_count;
    do begin
      read_status(status);
    end while ((status & 32'h7) != 0 && edge_count < start + limit);
    if ((status & 32'h7) != 0) fail($sformatf("%s: core not idle after %0d cycles (STATUS %08h)", what, limit, status));
  endtask

  task automatic wait_words(input int count, input int limit);
    int unsigned start;
    start = edge_count;
    while (u_mon.count < count && edge_count < start + limit) @(posedge clk);
  endtask

  int words_at_release;

  // Resets change on a clk falling edge, aresetn on the one after an aclk
  // edge, so each is low for exactly the given number of its own edges.
  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    words_at_release = u_mon.count;
  endtask

  task automatic pulse_aresetn(input int cycles);
    @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b0;
    repeat (cycles) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
  endtask

  // Power-up: both resets, then the clear that follows rst_n
  task automatic init_core();
    logic [31:0] status;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (16) @(posedge clk);
    @(posedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    check_enable = 1'b1;
    read_status(status);
    if (!status[CLK_RESET]) fail($sformatf("first STATUS read after power-up is %08h without CLK_RESET", status));
    wait_idle(4000, "power-up clear");
    rc_seen = '0;
  endtask

  task automatic load_stimulus_play(input int unsigned b0, input bit junk);
    u_ts0.play(b0, junk);
    u_ts1.play(b0, junk);
    u_ts2.play(b0, junk);
    u_ts3.play(b0, junk);
  endtask

  task automatic stimulus_halt(input bit junk);
    u_ts0.halt(junk);
    u_ts1.halt(junk);
    u_ts2.halt(junk);
    u_ts3.halt(junk);
  endtask

  // Configuration of the loaded case, read back
  task automatic configure_case();
    reg_write(SUBGATE_CYCLES, 32'(case_G));
    reg_write(WINDOW_LENGTH, 32'(case_W));
    reg_write(SWEEP_LENGTH, 32'(case_L));
    for (int c = 0; c < 4; c++) begin
      reg_write(ch_offset(c), case_offset[c]);
      reg_write(ch_config(c), case_config[c]);
    end
    check_case_registers("configuration");
  endtask

  task automatic check_case_registers(input string what);
    reg_expect(SUBGATE_CYCLES, 32'(case_G), what);
    reg_expect(WINDOW_LENGTH, 32'(case_W), what);
    reg_expect(SWEEP_LENGTH, 32'(case_L), what);
    for (int c = 0; c < 4; c++) begin
      reg_expect(ch_offset(c), case_offset[c], what);
      reg_expect(ch_config(c), case_config[c] & config_mask(), what);
    end
  endtask

  task automatic check_default_registers(input string what);
    reg_expect(CONTROL, 32'h0, what);
    reg_expect(SUBGATE_CYCLES, 32'd128, what);
    reg_expect(WINDOW_LENGTH, 32'd1, what);
    reg_expect(SWEEP_LENGTH, 32'd256, what);
    for (int c = 0; c < 4; c++) begin
      reg_expect(ch_offset(c), 32'h0, what);
      reg_expect(ch_config(c), ((32'h1 << LANES) - 1) << 8, what);
    end
  endtask

  // Runs of the loaded case
  int unsigned b0;
  int unsigned run_end;
  int          run_subgates;
  int          active_L = 256;
  int          active_W = 1;

  // Sets RUN and starts the stimulus at b_0 = e_w + 5
  task automatic start_case_run(input bit junk);
    logic [31:0] status;
    wait_idle(6000, "run start");
    stimulus_halt(junk);
    active_L = case_L;
    active_W = case_W;
    fork
      reg_write(CONTROL, RUN);
      begin
        @(u_axi.write_complete);
        b0 = u_axi.write_edge + 5;
        load_stimulus_play(b0, junk);
      end
    join
    wait_edge(b0 + 2);
    read_status(status);
    if (!status[RUNNING]) fail($sformatf("STATUS %08h does not show RUNNING after the run started", status));
  endtask

  // Clears RUN in the middle of the last sub-gate, so the run ends at
  // b_subgates.
  task automatic stop_case_run(input int subgates);
    int unsigned stop_edge;
    wait_edge(b0 + subgates * case_G - case_G / 2);
    reg_write(CONTROL, 32'h0);
    stop_edge = u_axi.write_edge;
    run_subgates = subgates;
    run_end = b0 + subgates * case_G;
    if (!(b0 + (subgates - 1) * case_G < stop_edge + 5 && stop_edge + 5 <= run_end)) begin
      fail($sformatf("stop write completed at edge %0d, outside sub-gate %0d (b_0 %0d)", stop_edge, subgates - 1, b0));
    end
  endtask

  int unsigned drain_edge;

  // Waits for RUNNING to fall, which must happen within 1,024 cycles of the
  // final boundary; the reads take a few cycles more.
  task automatic wait_drain(input bit check_time);
    logic [31:0] status;
    do begin
      read_status(status);
    end while (status[RUNNING] && edge_count < run_end + 8000);
    drain_edge = u_axi.read_edge;
    if (status[RUNNING]) begin
      fail($sformatf("RUNNING still set %0d cycles after the final boundary", edge_count - run_end));
    end else if (check_time && drain_edge > run_end + 1024 + 24) begin
      fail($sformatf("RUNNING fell %0d cycles after the final boundary, more than 1,024", drain_edge - run_end));
    end
    reg_expect(SUBGATE_INDEX, 32'(run_subgates), "SUBGATE_INDEX after the run");
  endtask

  // Stream parsing
  int sg_n;
  int sg_word [MAX_RECORDS];
  int table_n [2][4];
  int table_word [2][4];
  int tail_words;
  int first_table_word;
  int last_subgate_word;

  task automatic parse_stream(input int from, input int to, input bit allow_tail);
    int w;
    int length;
    logic [3:0] kind;
    logic [63:0] header;
    bit broken;
    sg_n = 0;
    tail_words = 0;
    first_table_word = -1;
    last_subgate_word = -1;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 4; c++) begin
        table_n[k][c] = 0;
        table_word[k][c] = -1;
      end
    end
    w = from;
    while (w < to) begin
      header = u_mon.word_data[w];
      kind = header[63:60];
      if (kind == 4'd4) begin
        length = 16;
      end else if (kind == 4'd2 || kind == 4'd3) begin
        length = TABLE_WORDS;
      end else begin
        fail($sformatf("stream word %0d: header %016h has kind %0d", w - from, header, kind));
        while (w < to && !u_mon.word_last[w]) w++;
        w++;
        continue;
      end
      if (w + length > to) begin
        tail_words = to - w;
        if (!allow_tail) fail($sformatf("stream word %0d: record of kind %0d cut after %0d words", w - from, kind, to - w));
        break;
      end
      broken = 0;
      for (int j = 0; j < length; j++) begin
        if (u_mon.word_last[w + j] !== (j == length - 1)) broken = 1;
      end
      if (broken) begin
        fail($sformatf("stream word %0d: record of kind %0d has res_last out of place", w - from, kind));
        while (w < to && !u_mon.word_last[w]) w++;
        w++;
        continue;
      end
      if (kind == 4'd4) begin
        if (sg_n < MAX_RECORDS) sg_word[sg_n] = w;
        sg_n++;
        last_subgate_word = w;
        check_subgate_rules(w);
      end else begin
        table_n[kind - 2][header[59:58]]++;
        table_word[kind - 2][header[59:58]] = w;
        if (first_table_word < 0) first_table_word = w;
      end
      w += length;
    end
  endtask

  function automatic logic [15:0] subgate_index(input int w);
    return u_mon.word_data[w][31:16];
  endfunction

  // Rules every sub-gate record keeps, whatever its values
  task automatic check_subgate_rules(input int w);
    logic [63:0] header;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [3:0]  channel_valid;
    logic [5:0]  phase_valid;
    logic [31:0] phase_value;
    int          pair_a [6];
    int          pair_b [6];
    int          index;
    pair_a = '{0, 0, 0, 1, 1, 2};
    pair_b = '{1, 2, 3, 2, 3, 3};
    header = u_mon.word_data[w];
    index = int'(header[31:16]);
    if (int'(header[15:8]) != index % active_L) begin
      fail($sformatf("sub-gate %0d: time bin %0d, expected %0d", index, header[15:8], index % active_L));
    end
    for (int c = 0; c < 4; c++) begin
      first = u_mon.word_data[w + 1 + 3 * c];
      second = u_mon.word_data[w + 2 + 3 * c];
      third = u_mon.word_data[w + 3 + 3 * c];
      channel_valid[c] = !second[0];
      if (second[7:3] != 0 || third[63:22] != 0) begin
        fail($sformatf("sub-gate %0d channel %0d: nonzero unused bits (%016h %016h)", index, c, second, third));
      end
      if (second[0]) begin
        if (first != 0 || second[63:8] != 0) begin
          fail($sformatf("sub-gate %0d channel %0d: invalid window with nonzero fields (%016h %016h)", index, c, first, second));
        end
      end else begin
        if (!first[63] || !first[31]) fail($sformatf("sub-gate %0d channel %0d: mantissas %016h not normalised", index, c, first));
        if (third[21:0] < 2) fail($sformatf("sub-gate %0d channel %0d: valid window with S0 %0d", index, c, third[21:0]));
      end
    end
    if (header[53:50] !== channel_valid) begin
      fail($sformatf("sub-gate %0d: channel valid mask %04b, flags give %04b", index, header[53:50], channel_valid));
    end
    phase_valid = header[59:54];
    for (int p = 0; p < 6; p++) begin
      phase_value = (p % 2 == 0) ? u_mon.word_data[w + 13 + p / 2][63:32] : u_mon.word_data[w + 13 + p / 2][31:0];
      if (phase_valid[p] !== (channel_valid[pair_a[p]] && channel_valid[pair_b[p]])) begin
        fail($sformatf("sub-gate %0d: phase %0d valid bit %b with channel mask %04b", index, p, phase_valid[p], channel_valid));
      end
      if (!phase_valid[p] && phase_value != 0) begin
        fail($sformatf("sub-gate %0d: phase %0d is %08h without its valid bit", index, p, phase_value));
      end
    end
  endtask

  // Compares the sub-gate record at stream word w with expected record rec
  int mismatch_reports = 0;

  task automatic compare_subgate(input int w, input int rec, input bit ignore_drop);
    logic [63:0] seen;
    logic [63:0] expected;
    logic        seen_last;
    logic        expected_last;
    if (16 * rec + 16 > expect_count) begin
      fail($sformatf("sub-gate record %0d beyond the %0d expected", rec, expect_count / 16));
      return;
    end
    for (int j = 0; j < 16; j++) begin
      seen = u_mon.word_data[w + j];
      seen_last = u_mon.word_last[w + j];
      expected = expect_mem[16 * rec + j][63:0];
      expected_last = expect_mem[16 * rec + j][64];
      if (ignore_drop && j == 0) begin
        seen[47:32] = 16'h0;
        expected[47:32] = 16'h0;
      end
      if (seen !== expected || seen_last !== expected_last) begin
        mismatch_reports++;
        fail($sformatf("case %s sub-gate %0d word %0d (taken at edge %0d, %0d after b_0): expected %016h, seen %016h",
                       case_name, rec, j, u_mon.word_edge[w + j], u_mon.word_edge[w + j] - b0, expected, seen));
        break;
      end
    end
  endtask

  // Every record of a run in order, all present
  task automatic compare_run(input int from, input int records);
    if (sg_n != records) fail($sformatf("case %s: %0d sub-gate records on the stream, expected %0d", case_name, sg_n, records));
    for (int i = 0; i < sg_n && i < records && i < MAX_RECORDS; i++) begin
      if (int'(subgate_index(sg_word[i])) != i) begin
        fail($sformatf("case %s: record %0d carries sub-gate index %0d", case_name, i, subgate_index(sg_word[i])));
        break;
      end
      compare_subgate(sg_word[i], i, 0);
    end
  endtask

  // A run of the loaded case from start to stop, compared record by record.
  // With rewrite set, G, W and L are written with other values during the
  // run, which must change the next run only.
  task automatic play_case(input int subgates, input bit junk, input bit rewrite = 0);
    int mark;
    clear_rc();
    mark = u_mon.count;
    start_case_run(junk);
    if (rewrite) begin
      wait_edge(b0 + case_G + 10);
      reg_write(SUBGATE_CYCLES, 32'(2 * case_G));
      reg_write(WINDOW_LENGTH, 32'(case_W + 5));
      reg_write(SWEEP_LENGTH, 32'(case_L + 3));
    end
    stop_case_run(subgates);
    wait_drain(1);
    check_written_before_drain(mark, subgates);
    wait_words(mark + 16 * subgates, 4000);
    parse_stream(mark, u_mon.count, 0);
    compare_run(mark, subgates);
    check_run_status(subgates);
  endtask

  // RUNNING falls only once every record of the run is in the readout
  // buffer, so with res_ready high the last record leaves within a few
  // cycles of the read that saw it fall.
  localparam int BUFFER_PASS_CYCLES = 64;

  task automatic check_written_before_drain(input int mark, input int subgates);
    if (ready_mode != 0) return;
    wait_edge(drain_edge + BUFFER_PASS_CYCLES);
    if (u_mon.count < mark + 16 * subgates) begin
      fail($sformatf("RUNNING fell at edge %0d with %0d of %0d record words of the run still to come %0d cycles later",
                     drain_edge, mark + 16 * subgates - u_mon.count, 16 * subgates, BUFFER_PASS_CYCLES));
    end
  endtask

  // RC bits seen during a run: RESTARTED only where the model restarts
  task automatic check_run_status(input int subgates);
    logic [31:0] status;
    bit restart;
    restart = 0;
    read_status(status);
    for (int i = 0; i < subgates; i++) begin
      for (int c = 0; c < 4; c++) begin
        if (expect_mem[16 * i + 2 + 3 * c][1]) restart = 1;
      end
    end
    if (rc_seen[RESTARTED] != restart) fail($sformatf("RESTARTED seen %b, the model restarts %b", rc_seen[RESTARTED], restart));
    if (rc_seen[REJECTED]) fail("REJECTED set by a run without a colliding command");
    if (rc_seen[CLK_RESET]) fail("CLK_RESET set without rst_n");
  endtask

  // Table dump: mode 0 the case's tables, 1 the histograms doubled, 2 cleared
  task automatic check_tables(input int mode);
    logic [63:0] seen;
    logic [63:0] expected;
    int w;
    if (mode != 2 && !has_tables) begin
      fail($sformatf("case %s has no table files to compare with", case_name));
      return;
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int c = 0; c < 4; c++) begin
        if (table_n[kind][c] != 1) begin
          fail($sformatf("dump: %0d %s records of channel %0d", table_n[kind][c], kind == 0 ? "histogram" : "min/max", c));
          continue;
        end
        w = table_word[kind][c];
        for (int j = 0; j < TABLE_WORDS; j++) begin
          seen = u_mon.word_data[w + j];
          if (mode == 2) begin
            if (j == 0) expected = {4'(kind + 2), 2'(c), 58'h0};
            else expected = kind == 0 ? 64'h0 : 64'h0000_0000_FFFF_FFFF;
          end else if (kind == 0) begin
            expected = hist_mem[TABLE_WORDS * c + j];
            if (mode == 1 && j > 0) expected = 64'(34'(expected * 2));
          end else begin
            expected = minmax_mem[TABLE_WORDS * c + j];
          end
          if (seen !== expected) begin
            fail($sformatf("dump: %s of channel %0d word %0d: expected %016h, seen %016h",
                           kind == 0 ? "histogram" : "min/max", c, j, expected, seen));
            break;
          end
        end
      end
    end
  endtask

  // Dump and wait for its eight records
  task automatic dump_tables(input int limit);
    int mark;
    mark = u_mon.count;
    reg_write(CONTROL, DUMP);
    wait_idle(limit, "dump");
    wait_words(mark + 8 * TABLE_WORDS, limit);
    parse_stream(mark, u_mon.count, 0);
    if (sg_n != 0) fail($sformatf("dump: %0d sub-gate records among the tables", sg_n));
  endtask

  task automatic check_silence(input int cycles, input string what);
    int mark;
    logic [31:0] status;
    mark = u_mon.count;
    wait_cycles(cycles);
    if (u_mon.count != mark) fail($sformatf("%s: %0d unexpected words on the stream", what, u_mon.count - mark));
    read_status(status);
    if ((status & 32'h7) != 0) fail($sformatf("%s: STATUS %08h shows a command nobody issued", what, status));
  endtask

  // Runs

  // 1. Sustained full-rate traffic, W = 1, with the throughput figures
  task automatic test_workload();
    logic [31:0] version;
    int mark;
    longint total;
    real rate;
    real lowest;
    int interval;
    init_core();
    load_case("workload");
    configure_case();
    reg_read(VERSION, version);
    if (version[31:8] != 24'h4D4441) fail($sformatf("VERSION %08h", version));
    if (int'(version[7:0]) != LANES) fail($sformatf("VERSION gives %0d lanes, the package %0d", version[7:0], LANES));

    $display("FIGURE traffic_start_ns %0d", $time);
    mark = u_mon.count;
    play_case(case_N, 0);
    $display("FIGURE traffic_end_ns %0d", $time);

    lowest = 1.0e9;
    for (int c = 0; c < 4; c++) begin
      total = 0;
      for (int i = 0; i < sg_n && i < MAX_RECORDS; i++) total += longint'(u_mon.word_data[sg_word[i] + 3 + 3 * c][21:0]);
      rate = real'(total) / real'(case_N * case_G);
      if (rate < lowest) lowest = rate;
    end
    interval = 0;
    for (int i = 1; i < sg_n && i < MAX_RECORDS; i++) begin
      if (int'(u_mon.word_edge[sg_word[i]] - u_mon.word_edge[sg_word[i - 1]]) > interval) begin
        interval = int'(u_mon.word_edge[sg_word[i]] - u_mon.word_edge[sg_word[i - 1]]);
      end
    end
    if (sg_n < 2) fail("fewer than two sub-gate records, no result interval");
    $display("FIGURE lanes %0d", version[7:0]);
    $display("FIGURE events_per_cycle %0.4f", lowest);
    $display("FIGURE result_interval_cycles %0d", interval);
    if (lowest < real'(LANES)) fail($sformatf("%0.4f events per cycle counted at full rate on %0d lanes", lowest, LANES));
    if (interval > case_G) fail($sformatf("results %0d cycles apart at G %0d", interval, case_G));
  endtask

  // 2. Sparse and irregular valid patterns, histograms dumped, random res_ready
  task automatic test_sparse();
    init_core();
    load_case("sparse");
    configure_case();
    ready_mode = 1;
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);
    ready_mode = 0;
  endtask

  // 3. Histogram bin patterns on every lane
  task automatic test_bins();
    init_core();
    load_case("bins");
    configure_case();
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);
  endtask

  // 4. Window lengths 2, 3, 1 and 128 in consecutive runs; each run's
  // results must cover its own sub-gates only.
  task automatic test_windows();
    init_core();
    load_case("window_w2");
    configure_case();
    play_case(case_N, 1);
    load_case("window_w3");
    configure_case();
    play_case(case_N, 1, 1);
    load_case("window_w1");
    configure_case();
    play_case(case_N, 1);
    load_case("window_w128");
    configure_case();
    play_case(case_N, 1);
  endtask

  // 5. G = 4,096: rst_n in the middle of sub-gate 1, then a clean run that
  // must match the model from its start.
  task automatic test_long_subgate();
    int mark;
    int reset_mark;
    logic [31:0] status;
    init_core();
    load_case("g4096");
    configure_case();
    clear_rc();
    mark = u_mon.count;
    start_case_run(1);
    wait_edge(b0 + case_G + case_G / 2);
    reset_mark = u_mon.count;
    pulse_rst_n(10);
    parse_stream(mark, reset_mark, 1);
    for (int i = 0; i < sg_n; i++) begin
      if (int'(subgate_index(sg_word[i])) != i) fail($sformatf("record %0d before the reset carries index %0d", i, subgate_index(sg_word[i])));
      else compare_subgate(sg_word[i], i, 0);
    end
    wait_idle(4000, "clear after rst_n");
    reg_expect(CONTROL, 32'h0, "CONTROL after rst_n");
    check_case_registers("registers after rst_n");
    read_status(status);
    if (!rc_seen[CLK_RESET]) fail("CLK_RESET not seen after rst_n");
    play_case(case_N, 1);
  endtask

  // 6. Each reset alone in mid-traffic, commands followed by resets, and an
  // access in the first cycle after each reset.
  task automatic clk_reset_with_access(input int cycles, input logic [11:0] address, output logic [31:0] data);
    fork
      pulse_rst_n(cycles);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        u_axi.read_ex(address, data, -1, 0);
        if (address == STATUS) rc_seen = rc_seen | (data & RC_MASK);
        if (u_axi.handshakes_in_blackout != 0) fail("access taken in the 4 aclk cycles after rst_n");
      end
    join
  endtask

  task automatic aclk_reset_with_access(input int cycles, input logic [11:0] address, input logic [31:0] data);
    fork
      pulse_aresetn(cycles);
      begin
        wait (aresetn == 1'b0);
        wait (aresetn == 1'b1);
        u_axi.write_ex(address, data, 4'hF, -1, -1, 0);
      end
    join
  endtask

  // Cycles around b_0 in which aresetn may end a run at b_0 or at b_1
  localparam int RESET_NEAR = 3;

  task automatic test_resets();
    int mark;
    int reset_mark;
    int release_mark;
    int expected_done;
    logic [31:0] status;
    logic [31:0] data;
    init_core();
    load_case("traffic");
    configure_case();

    // rst_n alone in sub-gate 3, with a STATUS read waiting across it
    run_name = {test_name, "/rst_n in traffic"};
    clear_rc();
    mark = u_mon.count;
    start_case_run(1);
    wait_edge(b0 + 3 * case_G + 40);
    reset_mark = u_mon.count;
    clk_reset_with_access(6, STATUS, status);
    if (!status[CLK_RESET]) fail($sformatf("first STATUS read after rst_n gives %08h without CLK_RESET", status));
    release_mark = words_at_release;
    read_status(status);
    if (status[CLK_RESET]) fail("CLK_RESET still set after a read returned it");
    reg_expect(CONTROL, 32'h0, "CONTROL after rst_n");
    check_case_registers("registers after rst_n");
    parse_stream(mark, reset_mark, 1);
    for (int i = 0; i < sg_n; i++) begin
      if (int'(subgate_index(sg_word[i])) != i) fail($sformatf("record %0d before the reset carries index %0d", i, subgate_index(sg_word[i])));
      else compare_subgate(sg_word[i], i, 0);
    end
    wait_idle(4000, "clear after rst_n");
    check_silence(400, "after rst_n in a run");
    if (u_mon.count != release_mark) fail($sformatf("%0d words on the stream after rst_n ended", u_mon.count - release_mark));

    // New run after rst_n: configuration copies and tables as read back
    run_name = {test_name, "/run after rst_n"};
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);

    // aresetn alone while a word waits for res_ready
    run_name = {test_name, "/aresetn in traffic"};
    clear_rc();
    mark = u_mon.count;
    ready_mode = 2;
    start_case_run(1);
    begin
      int unsigned limit;
      limit = edge_count + 6 * case_G;
      while (res_valid !== 1'b1 && edge_count < limit) @(posedge clk);
      if (res_valid !== 1'b1) fail("no word waiting on the stream before aresetn");
    end
    wait_cycles(20);
    expected_done = int'((edge_count - b0) / case_G);
    aclk_reset_with_access(3, WINDOW_LENGTH, 32'd5);
    wait_cycles(60);
    ready_mode = 0;
    reg_expect(WINDOW_LENGTH, 32'd5, "write in the first cycle after aresetn");
    reg_write(WINDOW_LENGTH, 32'd1);
    check_default_registers("registers after aresetn");
    reg_expect(DROP_TOTAL, 32'h0, "DROP_TOTAL after aresetn");
    run_end = b0 + (expected_done + 2) * case_G;
    do begin
      read_status(status);
    end while (status[RUNNING] && edge_count < run_end + 6000);
    if (status[RUNNING]) fail("run did not end after aresetn");
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    if (sg_n < expected_done || sg_n > expected_done + 2) begin
      fail($sformatf("%0d sub-gate records after aresetn with %0d sub-gates complete", sg_n, expected_done));
    end
    for (int i = 0; i < sg_n; i++) begin
      if (int'(subgate_index(sg_word[i])) != i) fail($sformatf("record %0d carries index %0d", i, subgate_index(sg_word[i])));
      else if (i < expected_done) compare_subgate(sg_word[i], i, 0);
    end
    check_silence(400, "after aresetn in a run");

    // DUMP, then rst_n
    run_name = {test_name, "/dump then rst_n"};
    configure_case();
    dump_tables(8000);
    pulse_rst_n(4);
    wait_idle(4000, "clear after rst_n");
    check_silence(600, "after dump and rst_n");

    // DUMP, then aresetn once it is done
    run_name = {test_name, "/dump then aresetn"};
    dump_tables(8000);
    check_tables(2);
    pulse_aresetn(2);
    check_silence(600, "after dump and aresetn");
    configure_case();

    // DUMP, then aresetn while it runs: the dump completes once
    run_name = {test_name, "/aresetn in dump"};
    mark = u_mon.count;
    reg_write(CONTROL, DUMP);
    wait_cycles(300);
    pulse_aresetn(2);
    wait_words(mark + 8 * TABLE_WORDS, 8000);
    wait_idle(8000, "dump after aresetn");
    wait_cycles(200);
    parse_stream(mark, u_mon.count, 0);
    check_tables(2);
    check_silence(400, "after a dump and aresetn");

    // CLEAR, run, then aresetn: the tables survive
    run_name = {test_name, "/clear, run, aresetn"};
    configure_case();
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    play_case(case_N, 1);
    pulse_aresetn(2);
    check_silence(600, "after aresetn");
    configure_case();
    dump_tables(8000);
    check_tables(0);

    // CLEAR, then rst_n
    run_name = {test_name, "/clear then rst_n"};
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    clk_reset_with_access(4, CONTROL, data);
    if (data != 0) fail($sformatf("CONTROL %08h in the first read after rst_n", data));
    wait_idle(4000, "clear after rst_n");
    check_silence(600, "after clear and rst_n");

    // Commands written during the clear after rst_n are taken after it
    run_name = {test_name, "/dump in the clear after rst_n"};
    mark = u_mon.count;
    fork
      pulse_rst_n(4);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        u_axi.write_ex(CONTROL, DUMP, 4'hF, -1, -1, 0);
      end
    join
    wait_words(mark + 8 * TABLE_WORDS, 8000);
    wait_idle(8000, "dump after the clear");
    wait_cycles(200);
    parse_stream(words_at_release, u_mon.count, 0);
    check_tables(2);
    if (rc_seen[REJECTED]) fail("DUMP written in the clear after rst_n was rejected");

    run_name = {test_name, "/clear in the clear after rst_n"};
    rc_seen = '0;
    fork
      pulse_rst_n(4);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        u_axi.write_ex(CONTROL, CLEAR, 4'hF, -1, -1, 0);
      end
    join
    wait_edge(u_axi.write_edge + 300);
    read_status(status);
    if (!status[CLEARING]) fail($sformatf("STATUS %08h: no second clear after the one that follows rst_n", status));
    wait_idle(4000, "clear after the clear");
    if (rc_seen[REJECTED]) fail("CLEAR written in the clear after rst_n was rejected");
    check_silence(300, "after two clears");

    // rst_n in a dump: the dump is abandoned and not resumed
    run_name = {test_name, "/rst_n in dump"};
    reg_write(CONTROL, DUMP);
    wait_cycles(300);
    pulse_rst_n(4);
    wait_idle(4000, "clear after rst_n");
    check_silence(600, "after rst_n in a dump");

    // aresetn in the cycles around b_0, without timestamps. The run ends at
    // the next boundary after the reset, which is b_0 itself when the reset
    // comes first. The interface gives the reset no latency, so within
    // RESET_NEAR cycles of b_0 either outcome is taken.
    run_name = {test_name, "/aresetn at run start"};
    for (int d = 0; d < 6; d++) begin
      int unsigned reset_edge;
      int expected_records;
      configure_case();
      stimulus_halt(0);
      mark = u_mon.count;
      fork
        reg_write(CONTROL, RUN);
        begin
          @(u_axi.write_complete);
          b0 = u_axi.write_edge + 5;
          repeat (d) @(posedge aclk);
          @(negedge clk);
          aresetn = 1'b0;
          @(posedge aclk);
          reset_edge = edge_count;
          @(negedge clk);
          aresetn = 1'b1;
        end
      join
      run_end = b0 + 2 * case_G;
      wait_idle(run_end + 1500 - edge_count, "run after aresetn at its start");
      wait_cycles(600);
      parse_stream(mark, u_mon.count, 0);
      if (reset_edge + RESET_NEAR < b0) expected_records = 0;
      else if (reset_edge > b0 + RESET_NEAR) expected_records = 1;
      else expected_records = -1;
      if (sg_n > 1 || (expected_records >= 0 && sg_n != expected_records)) begin
        fail($sformatf("aresetn at edge %0d, b_0 %0d: %0d sub-gate records, expected %s", reset_edge, b0, sg_n,
                       expected_records < 0 ? "0 or 1" : $sformatf("%0d", expected_records)));
      end else if (sg_n == 1) begin
        if (subgate_index(sg_word[0]) != 0) fail($sformatf("the record carries index %0d", subgate_index(sg_word[0])));
        for (int c = 0; c < 4; c++) begin
          if (u_mon.word_data[sg_word[0] + 3 + 3 * c][21:0] != 0) fail("window S0 nonzero without timestamps");
        end
      end
      note($sformatf("aresetn %0d cycles from b_0: %0d sub-gate records", int'(reset_edge) - int'(b0), sg_n));
    end
    run_name = test_name;
  endtask

  // 7. Stop, dump right after the drain, dump again after a second run,
  // clear and dump once more.
  task automatic test_dump();
    int mark;
    logic [31:0] status;
    bit clearing_seen;
    init_core();
    load_case("traffic");
    configure_case();
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");

    for (int pass = 0; pass < 2; pass++) begin
      clear_rc();
      mark = u_mon.count;
      start_case_run(1);
      stop_case_run(case_N);
      do begin
        read_status(status);
      end while (status[RUNNING] && edge_count < run_end + 6000);
      if (status[RUNNING]) fail("run did not drain");
      if (u_axi.read_edge > run_end + 1024 + 24) fail($sformatf("RUNNING fell %0d cycles after the final boundary", u_axi.read_edge - run_end));
      reg_write(CONTROL, DUMP);
      wait_words(mark + 16 * case_N + 8 * TABLE_WORDS, 10000);
      wait_idle(8000, "dump");
      parse_stream(mark, u_mon.count, 0);
      compare_run(mark, case_N);
      if (first_table_word >= 0 && last_subgate_word > first_table_word) fail("sub-gate records after the first table record");
      check_tables(pass);
    end

    clearing_seen = 0;
    reg_write(CONTROL, CLEAR);
    do begin
      read_status(status);
      if (status[CLEARING]) clearing_seen = 1;
    end while ((status & 32'h7) != 0);
    if (!clearing_seen) fail("CLEARING never read as 1 during a clear");
    dump_tables(8000);
    check_tables(2);
  endtask

  // 8. AXI4-Lite collisions, commands that meet, and read-to-clear races
  // The interface gives no latency for REJECTED, so it is polled for up to
  // 200 cycles after the write response.
  task automatic expect_rejected(input string what);
    logic [31:0] status;
    int unsigned limit;
    limit = edge_count + 200;
    do begin
      read_status(status);
    end while (!rc_seen[REJECTED] && edge_count < limit);
    if (!rc_seen[REJECTED]) fail($sformatf("%s: REJECTED not set within 200 cycles", what));
    rc_seen[REJECTED] = 1'b0;
  endtask

  task automatic test_collisions();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] status;
    logic [31:0] first_read;
    logic [31:0] second_read;
    int coincident;
    int seen_first;
    int seen_second;
    int mark;
    bit clearing_seen;
    bit running_seen;
    init_core();

    // Clamps and fields
    run_name = {test_name, "/registers"};
    reg_expect(VERSION, {24'h4D4441, 8'(LANES)}, "VERSION");
    reg_write(SUBGATE_CYCLES, 32'd5);
    reg_expect(SUBGATE_CYCLES, 32'd128, "G clamped up");
    reg_write(SUBGATE_CYCLES, 32'd5000);
    reg_expect(SUBGATE_CYCLES, 32'd4096, "G clamped down");
    reg_write(SUBGATE_CYCLES, 32'd200);
    reg_expect(SUBGATE_CYCLES, 32'd200, "G");
    reg_write(WINDOW_LENGTH, 32'd0);
    reg_expect(WINDOW_LENGTH, 32'd1, "W clamped up");
    reg_write(WINDOW_LENGTH, 32'd200);
    reg_expect(WINDOW_LENGTH, 32'd128, "W clamped down");
    reg_write(SWEEP_LENGTH, 32'd0);
    reg_expect(SWEEP_LENGTH, 32'd1, "L clamped up");
    reg_write(SWEEP_LENGTH, 32'd300);
    reg_expect(SWEEP_LENGTH, 32'd256, "L clamped down");
    reg_write(SWEEP_LENGTH, 32'd17);
    reg_expect(SWEEP_LENGTH, 32'd17, "L");

    // Byte strobes
    reg_write(ch_offset(1), 32'h1122_3344);
    u_axi.write_ex(ch_offset(1), 32'hAABB_CCDD, 4'b0101, 0, 0, 0);
    reg_expect(ch_offset(1), 32'h11BB_33DD, "byte strobes 0101");
    u_axi.write_ex(ch_offset(1), 32'h5566_7788, 4'b0000, 0, 0, 0);
    reg_expect(ch_offset(1), 32'h11BB_33DD, "byte strobes 0000");
    u_axi.write_ex(ch_offset(1), 32'h5566_7788, 4'b1000, 0, 0, 0);
    reg_expect(ch_offset(1), 32'h55BB_33DD, "byte strobes 1000");
    reg_write(ch_config(2), 32'hFFFF_FFFF);
    reg_expect(ch_config(2), config_mask(), "CH_CONFIG fields");
    u_axi.write_ex(SUBGATE_CYCLES, 32'h0000_0F00, 4'b0010, 0, 0, 0);
    reg_expect(SUBGATE_CYCLES, 32'h0000_0FC8, "G upper byte alone");

    // Addresses without a register
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_write(12'h0FC, 32'hFFFF_FFFF);
    reg_write(12'h144, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'h020, 32'h0, "unmapped 0x020");
    reg_expect(12'h0FC, 32'h0, "unmapped 0x0FC");
    reg_expect(12'h144, 32'h0, "unmapped 0x144");
    reg_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
    reg_expect(12'h00E, 32'd128, "W at a byte address inside its word");
    reg_expect(SUBGATE_CYCLES, 32'h0000_0FC8, "G after unmapped writes");
    reg_expect(ch_offset(1), 32'h55BB_33DD, "CH_OFFSET after unmapped writes");

    // Address and data in either order
    u_axi.write_ex(WINDOW_LENGTH, 32'd99, 4'hF, 3, 0, 0);
    reg_expect(WINDOW_LENGTH, 32'd99, "data before address");
    u_axi.write_ex(WINDOW_LENGTH, 32'd42, 4'hF, 0, 4, 2);
    reg_expect(WINDOW_LENGTH, 32'd42, "address before data");

    // Write and read of one register presented together and staggered
    coincident = 0;
    for (int d = -2; d <= 3; d++) begin
      reg_read(SUBGATE_CYCLES, old_value);
      fork
        u_axi.write_ex(SUBGATE_CYCLES, 32'(300 + d + 2), 4'hF, d > 0 ? d : 0, d > 0 ? d : 0, 0);
        u_axi.read_ex(SUBGATE_CYCLES, data, d < 0 ? -d : 0, 0);
      join
      if (u_axi.read_edge == u_axi.write_edge) coincident++;
      if (u_axi.read_edge >= u_axi.write_edge) begin
        if (data != 32'(300 + d + 2)) fail($sformatf("read taken with or after a write returns %0d, written %0d", data, 300 + d + 2));
      end else if (data != old_value) begin
        fail($sformatf("read taken before a write returns %0d, old value %0d", data, old_value));
      end
    end
    if (coincident == 0) fail("no write and read of one register were ever taken in one cycle");

    // Commands that meet
    load_case("traffic");
    configure_case();
    clear_rc();
    run_name = {test_name, "/commands in a clear"};
    reg_write(CONTROL, CLEAR);
    reg_write(CONTROL, CLEAR);
    expect_rejected("CLEAR during a clear");
    reg_write(CONTROL, DUMP);
    expect_rejected("DUMP during a clear");
    wait_idle(2000, "clear");
    check_silence(300, "after a DUMP rejected in a clear");
    reg_write(CONTROL, CLEAR | DUMP);
    expect_rejected("CLEAR and DUMP in one write");
    if (last_status[CLEARING] || last_status[DUMPING]) fail($sformatf("STATUS %08h: CLEAR and DUMP in one write were acted on", last_status));
    check_silence(600, "after CLEAR and DUMP in one write");

    // RUN with CLEAR in one write, then RUN during a clear, no stimulus
    run_name = {test_name, "/run with clear"};
    for (int variant = 0; variant < 2; variant++) begin
      stimulus_halt(0);
      mark = u_mon.count;
      clearing_seen = 0;
      running_seen = 0;
      if (variant == 0) begin
        reg_write(CONTROL, RUN | CLEAR);
      end else begin
        reg_write(CONTROL, CLEAR);
        reg_write(CONTROL, RUN);
      end
      active_L = case_L;
      for (int i = 0; i < 200 && !running_seen; i++) begin
        read_status(status);
        if (status[CLEARING]) clearing_seen = 1;
        if (status[RUNNING] && !status[CLEARING]) running_seen = 1;
        if (status[RUNNING] && status[CLEARING]) fail("RUNNING while CLEARING");
      end
      if (!clearing_seen) fail("clear not seen before the run");
      if (!running_seen) fail("run did not start after the clear");
      wait_cycles(3 * case_G);
      reg_write(CONTROL, 32'h0);
      run_end = edge_count + 2 * case_G;
      do begin
        read_status(status);
      end while (status[RUNNING] && edge_count < run_end + 6000);
      wait_cycles(600);
      parse_stream(mark, u_mon.count, 0);
      if (sg_n < 2) fail($sformatf("%0d sub-gate records from a run of about 3 sub-gates", sg_n));
      for (int i = 0; i < sg_n; i++) begin
        if (int'(subgate_index(sg_word[i])) != i) fail($sformatf("record %0d carries index %0d", i, subgate_index(sg_word[i])));
        if (u_mon.word_data[sg_word[i]][53:50] != 0) fail("a channel valid without timestamps");
        for (int c = 0; c < 4; c++) begin
          if (u_mon.word_data[sg_word[i] + 3 + 3 * c][21:0] != 0) fail("window S0 nonzero without timestamps");
        end
      end
    end

    // RUN taken back while it waits for a clear: no sub-gate follows
    run_name = {test_name, "/run taken back"};
    mark = u_mon.count;
    reg_write(CONTROL, RUN | CLEAR);
    reg_write(CONTROL, 32'h0);
    wait_idle(4000, "clear with RUN taken back");
    check_silence(3 * case_G, "after RUN was taken back in a clear");
    parse_stream(mark, u_mon.count, 0);
    if (sg_n != 0) fail($sformatf("%0d sub-gate records from a run taken back before it started", sg_n));

    // DUMP with RUN in one write: the tables first, then the run
    run_name = {test_name, "/run with dump"};
    mark = u_mon.count;
    reg_write(CONTROL, RUN | DUMP);
    wait_words(mark + 8 * TABLE_WORDS, 8000);
    wait_cycles(3 * case_G);
    reg_write(CONTROL, 32'h0);
    run_end = edge_count + 2 * case_G;
    do begin
      read_status(status);
    end while ((status & 32'h7) != 0 && edge_count < run_end + 8000);
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    check_tables(2);
    if (sg_n < 1) fail("no sub-gate records from the run after a dump");
    if (sg_n > 0 && first_table_word > sg_word[0]) fail("sub-gate records ahead of the dump that was asked first");

    // Commands during a run and during the drain, then tables intact
    run_name = {test_name, "/commands in a run"};
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    clear_rc();
    mark = u_mon.count;
    start_case_run(1);
    wait_edge(b0 + 2 * case_G + 30);
    reg_write(CONTROL, RUN | CLEAR);
    expect_rejected("CLEAR during a run");
    reg_write(CONTROL, RUN | DUMP);
    expect_rejected("DUMP during a run");
    stop_case_run(case_N);
    wait_edge(run_end + 20);
    read_status(status);
    if (!status[RUNNING]) fail("run drained within 20 cycles, DUMP not placed in the drain");
    reg_write(CONTROL, DUMP);
    expect_rejected("DUMP during the drain");
    wait_drain(1);
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    compare_run(mark, case_N);
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (table_n[k][c] != 0) fail("table records from a rejected DUMP");
      end
    end

    run_name = {test_name, "/commands in a dump"};
    mark = u_mon.count;
    reg_write(CONTROL, DUMP);
    reg_write(CONTROL, DUMP);
    expect_rejected("DUMP during a dump");
    reg_write(CONTROL, CLEAR);
    expect_rejected("CLEAR during a dump");
    wait_words(mark + 8 * TABLE_WORDS, 8000);
    wait_idle(8000, "dump");
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    check_tables(0);

    // REJECTED set in the cycle of a STATUS read, at swept offsets. The
    // event is never lost: the racing read or a later one returns it.
    run_name = {test_name, "/read-to-clear race"};
    seen_first = 0;
    seen_second = 0;
    for (int d = 0; d < 16; d++) begin
      clear_rc();
      fork
        u_axi.write_ex(CONTROL, CLEAR | DUMP, 4'hF, 0, 0, 0);
        u_axi.read_ex(STATUS, first_read, d, 0);
      join
      if (first_read[REJECTED]) begin
        seen_first++;
      end else begin
        int unsigned limit;
        limit = edge_count + 200;
        do begin
          u_axi.read(STATUS, second_read);
        end while (!second_read[REJECTED] && edge_count < limit);
        if (second_read[REJECTED]) seen_second++;
        else fail($sformatf("REJECTED lost with the read %0d aclk cycles after the write", d));
      end
    end
    note($sformatf("race sweep: event seen by the racing read %0d times, by a later read %0d times", seen_first, seen_second));
    if (seen_first == 0 || seen_second == 0) fail("the read never crossed the event in the sweep");
  endtask

  // 9. Full readout buffer with res_ready low
  task automatic test_drops();
    int mark;
    int previous;
    int missing;
    int gap;
    int first_missing;
    logic [31:0] status;
    logic [31:0] total;
    logic [31:0] drop_count;
    init_core();
    load_case("drops");
    configure_case();
    clear_rc();
    ready_mode = 2;
    mark = u_mon.count;
    start_case_run(1);
    wait_edge(b0 + 40 * case_G);
    read_status(status);
    if (!status[DROPPED]) fail($sformatf("STATUS %08h without DROPPED while records are dropped", status));
    wait_edge(b0 + 44 * case_G);
    ready_mode = 0;
    stop_case_run(case_N);
    wait_drain(1);
    wait_cycles(800);
    parse_stream(mark, u_mon.count, 0);
    read_status(status);
    read_status(status);
    if (status[DROPPED]) fail("DROPPED still set after a read returned it, with no drop since");

    previous = -1;
    missing = 0;
    first_missing = -1;
    for (int i = 0; i < sg_n; i++) begin
      int index;
      index = int'(subgate_index(sg_word[i]));
      if (index <= previous || index >= case_N) begin
        fail($sformatf("record %0d carries index %0d after %0d", i, index, previous));
        break;
      end
      gap = index - previous - 1;
      if (gap > 0 && first_missing < 0) first_missing = previous + 1;
      missing += gap;
      drop_count = 32'(u_mon.word_data[sg_word[i]][47:32]);
      if (int'(drop_count) != gap) fail($sformatf("sub-gate %0d header counts %0d dropped, %0d are missing before it", index, drop_count, gap));
      compare_subgate(sg_word[i], index, 1);
      previous = index;
    end
    if (previous != case_N - 1) fail($sformatf("last record is sub-gate %0d of %0d", previous, case_N));
    if (missing == 0) fail("no record dropped with res_ready low for 44 sub-gates");
    if (first_missing >= 0 && first_missing < 32) fail($sformatf("sub-gate %0d dropped with fewer than 32 records in a 512-word buffer", first_missing));
    reg_read(DROP_TOTAL, total);
    if (int'(total) != missing) fail($sformatf("DROP_TOTAL %0d, %0d records missing", total, missing));
    if (!rc_seen[DROPPED]) fail("DROPPED never read as 1");
    note($sformatf("%0d sub-gate records dropped from sub-gate %0d on", missing, first_missing));

    // Table records wait for the host and are never dropped
    run_name = {test_name, "/dump with res_ready low"};
    ready_mode = 2;
    mark = u_mon.count;
    reg_write(CONTROL, DUMP);
    wait_cycles(2500);
    if (res_valid !== 1'b1) fail("no table word waiting with res_ready low");
    ready_mode = 1;
    wait_words(mark + 8 * TABLE_WORDS, 12000);
    wait_idle(8000, "dump");
    ready_mode = 0;
    parse_stream(mark, u_mon.count, 0);
    check_tables(0);

    // DROP_TOTAL counts from run start
    run_name = {test_name, "/new run"};
    clear_rc();
    mark = u_mon.count;
    start_case_run(1);
    reg_expect(DROP_TOTAL, 32'h0, "DROP_TOTAL after a run start");
    stop_case_run(3);
    wait_drain(1);
    wait_words(mark + 16 * 3, 4000);
    parse_stream(mark, u_mon.count, 0);
    compare_run(mark, 3);
  endtask

  // 11. Frequencies across the whole exponent range, with a restart of the
  // window at each change of range, at W = 6
  task automatic test_ranges();
    init_core();
    load_case("ranges");
    configure_case();
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);
  endtask

  // 12. Counts that stand still but for one timestamp: period exponents
  // of 53 and 54, where t0 takes the whole correction term
  task automatic test_flat_counts();
    init_core();
    load_case("flat_counts");
    configure_case();
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);
  endtask

  // 10. Invalid windows and the tables they must leave alone
  task automatic test_invalid();
    bit bin_valid [4][256];
    logic [63:0] entry;
    int index;
    init_core();
    load_case("invalid");
    configure_case();
    play_case(case_N, 1);
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 256; b++) bin_valid[c][b] = 0;
    end
    for (int i = 0; i < sg_n; i++) begin
      index = int'(subgate_index(sg_word[i]));
      for (int c = 0; c < 4; c++) begin
        if (u_mon.word_data[sg_word[i]][50 + c]) bin_valid[c][index % case_L] = 1;
      end
    end
    dump_tables(8000);
    check_tables(0);
    for (int c = 0; c < 4; c++) begin
      if (table_n[1][c] == 1) begin
        for (int b = 0; b < 256; b++) begin
          entry = u_mon.word_data[table_word[1][c] + 1 + b];
          if (!bin_valid[c][b] && entry != 64'h0000_0000_FFFF_FFFF) begin
            fail($sformatf("min/max of channel %0d bin %0d is %016h without a valid result", c, b, entry));
          end
          if (bin_valid[c][b] && entry[63:32] < entry[31:0]) fail($sformatf("min/max of channel %0d bin %0d is %016h", c, b, entry));
        end
      end
    end
  endtask

  // The write response comes once the clk side has acted, so the first
  // STATUS read after it already shows a rejected command
  task automatic expect_rejected_at_once(input string what);
    logic [31:0] status;
    read_status(status);
    if (!status[REJECTED]) fail($sformatf("%s: STATUS %08h in the first read after the write response", what, status));
    rc_seen[REJECTED] = 1'b0;
  endtask

  // Expected records of another case, for a run of the stimulus already loaded
  task automatic load_expected(input string name);
    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = {68{1'b1}};
    $readmemh({case_root, "/", name, "/expect.hex"}, expect_mem);
    expect_count = 0;
    while (expect_count < MAX_EXPECT && expect_mem[expect_count][67] == 1'b0) expect_count++;
    if (expect_count != 16 * case_N) fail($sformatf("case %s: %0d expected words for %0d sub-gates", name, expect_count, case_N));
    case_name = name;
  endtask

  // A run that starts anywhere in a constant-rate stream: its records are
  // the model's but for t0, which is moved by one amount on every channel.
  task automatic compare_shifted_run(input int first, input int records);
    logic [63:0] seen;
    logic [63:0] expected;
    logic [39:0] shift;
    logic [39:0] difference;
    bit          shift_known;
    int          w;
    shift_known = 0;
    shift = '0;
    if (sg_n - first != records) fail($sformatf("case %s: %0d sub-gate records, expected %0d", case_name, sg_n - first, records));
    for (int i = 0; i < records && first + i < sg_n && first + i < MAX_RECORDS; i++) begin
      w = sg_word[first + i];
      if (int'(subgate_index(w)) != i) begin
        fail($sformatf("case %s: record %0d carries sub-gate index %0d", case_name, i, subgate_index(w)));
        break;
      end
      for (int j = 0; j < 16; j++) begin
        seen = u_mon.word_data[w + j];
        expected = expect_mem[16 * i + j][63:0];
        if (j >= 2 && j <= 11 && (j - 2) % 3 == 0) begin
          difference = seen[63:24] - expected[63:24];
          if (!shift_known) begin
            shift = difference;
            shift_known = 1;
          end else if (difference != shift) begin
            fail($sformatf("case %s sub-gate %0d word %0d: t0 moved by %0d, the first channel by %0d", case_name, i, j, difference, shift));
          end
          seen[63:24] = '0;
          expected[63:24] = '0;
        end
        if (seen !== expected || u_mon.word_last[w + j] !== expect_mem[16 * i + j][64]) begin
          fail($sformatf("case %s sub-gate %0d word %0d (t0 aside): expected %016h, seen %016h", case_name, i, j, expected, seen));
          break;
        end
      end
    end
  endtask

  // Last word of the table records found by parse_stream
  function automatic int tables_end();
    int last;
    last = -1;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (table_word[k][c] + TABLE_WORDS - 1 > last) last = table_word[k][c] + TABLE_WORDS - 1;
      end
    end
    return last;
  endfunction

  // Number of aclk edges after edge count from, up to and including to
  function automatic int aclk_edges(input int unsigned from, input int unsigned to);
    return int'((to + 1) / 2) - int'((from + 1) / 2);
  endfunction

  // RUN cleared and set again in the last sub-gate of a run of the
  // constant-rate case, with W changed to 4 just before where asked. The
  // second run waits for the drain, RUNNING stays 1 in between, and its
  // records are the model's at the W in the register.
  task automatic restart_in_last_subgate(input bit change_window);
    int mark;
    int unsigned limit;
    logic [31:0] status;
    logic [31:0] index;
    bit running_low;
    load_case("constant_rate");
    configure_case();
    clear_rc();
    mark = u_mon.count;
    start_case_run(0);
    wait_edge(b0 + (case_N - 1) * case_G + 10);
    if (change_window) reg_write(WINDOW_LENGTH, 32'd4);
    reg_write(CONTROL, 32'h0);
    reg_write(CONTROL, RUN);
    if (u_axi.write_edge + 5 > b0 + case_N * case_G) fail("RUN set again after the run's final boundary");
    run_end = b0 + case_N * case_G;

    // The second run's b_0 is found within a few cycles, when SUBGATE_INDEX
    // returns to 0; the stream makes any start give the same records.
    running_low = 0;
    limit = run_end + 4000;
    do begin
      read_status(status);
      if (!status[RUNNING]) running_low = 1;
      reg_read(SUBGATE_INDEX, index);
    end while ((index != 0 || edge_count < run_end) && edge_count < limit);
    if (index != 0) fail("no second run after RUN was set again");
    if (running_low) fail("RUNNING read 0 between a run and the run that waited for its drain");
    b0 = u_axi.read_edge;
    stop_case_run(case_N);
    wait_drain(0);
    wait_words(mark + 32 * case_N, 4000);
    wait_cycles(200);
    parse_stream(mark, u_mon.count, 0);
    if (sg_n != 2 * case_N) fail($sformatf("%0d sub-gate records from two runs of %0d", sg_n, case_N));
    for (int i = 0; i < case_N && i < sg_n; i++) begin
      if (int'(subgate_index(sg_word[i])) != i) fail($sformatf("record %0d of the first run carries index %0d", i, subgate_index(sg_word[i])));
      else compare_subgate(sg_word[i], i, 0);
    end
    if (change_window) load_expected("constant_rate_w4");
    compare_shifted_run(case_N, case_N);
  endtask

  // 13. Writes in flight: an AXI4-Lite write that meets the start of rst_n,
  // RUN written in the clear after rst_n, and W written just before a run
  // that waits for the previous drain
  task automatic test_inflight();
    logic [31:0] data;
    logic [31:0] value;
    init_core();
    u_mon.restart();

    // The write is presented at the third clk falling edge after an aclk
    // edge, and rst_n falls at the r-th, from two cycles before it to three
    // after. No transfer may be taken while rst_n is low, and every write
    // that is answered must act.
    run_name = {test_name, "/write meets rst_n"};
    for (int r = 1; r <= 6; r++) begin
      value = 32'hA000_0000 + 32'(r);
      reg_write(ch_offset(1), 32'h5000_0000 + 32'(r));
      @(posedge aclk);
      fork
        begin
          repeat (3) @(negedge clk);
          u_axi.write_ex(ch_offset(1), value, 4'hF, -1, -1, 0);
        end
        begin
          repeat (r) @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_idle(4000, "clear after rst_n");
      reg_read(ch_offset(1), data);
      if (data != value) begin
        fail($sformatf("rst_n %0d clk cycles after the write was presented: the write was answered, but CH_OFFSET reads %08h, written %08h",
                       r - 3, data, value));
      end
    end
    rc_seen = '0;

    // RUN and CLEAR written in the clear after rst_n: RUNNING reads 0 while
    // the run waits, also on the edges between the two clears. The reads
    // are four clk cycles apart, so their start is swept over four cycles.
    run_name = {test_name, "/RUNNING while a run waits"};
    for (int start = 0; start < 4; start++) begin
      int unsigned release_edge;
      fork
        pulse_rst_n(4);
        begin
          wait (rst_n == 1'b0);
          wait (rst_n == 1'b1);
          release_edge = edge_count;
          u_axi.write_ex(CONTROL, CLEAR, 4'hF, -1, -1, 0);
          reg_write(CONTROL, RUN);
        end
      join
      wait_edge(release_edge + 250 + start);
      for (int i = 0; i < 20; i++) begin
        read_status(data);
        if (data[RUNNING] && data[CLEARING] == 1'b0) begin
          fail($sformatf("STATUS %08h at edge %0d after rst_n ended, while RUN waits for the clear written with it",
                         data, u_axi.read_edge - release_edge));
        end
      end
      reg_write(CONTROL, 32'h0);
      wait_idle(2000, "clear");
    end
    rc_seen = '0;

    run_name = {test_name, "/W before a waiting run"};
    restart_in_last_subgate(1);
    run_name = test_name;
  endtask

  // 14. Commands that meet beyond those of run 8: all three in one write,
  // RUN taken back while it waits, RUN set again before the drain, CLEAR in
  // a drain, and commands written in the clear after rst_n
  task automatic test_commands_meet();
    int mark;
    int unsigned limit;
    int unsigned release_edge;
    int unsigned last_clearing;
    int unsigned first_dumping;
    logic [31:0] status;
    logic [31:0] control;
    bit seen;
    init_core();
    u_mon.restart();
    load_case("constant_rate");
    configure_case();
    stimulus_halt(0);

    // RUN, CLEAR and DUMP in one write: CLEAR and DUMP are rejected, the
    // run starts
    run_name = {test_name, "/run, clear and dump in one write"};
    clear_rc();
    mark = u_mon.count;
    fork
      u_axi.write_ex(CONTROL, RUN | CLEAR | DUMP, 4'hF, 0, 0, 0);
      u_axi.read_ex(CONTROL, control, 0, 0);
    join
    if (u_axi.read_edge != u_axi.write_edge) fail("the write and read of CONTROL were not taken on one edge");
    else if (control != RUN) fail($sformatf("CONTROL read with the write of RUN, CLEAR and DUMP gives %08h", control));
    expect_rejected_at_once("CLEAR and DUMP with RUN in one write");
    if (!last_status[RUNNING]) fail($sformatf("STATUS %08h in the first read after RUN, CLEAR and DUMP", last_status));
    seen = 0;
    limit = edge_count + 2 * case_G;
    do begin
      read_status(status);
      if (status[CLEARING] || status[DUMPING]) fail($sformatf("STATUS %08h after RUN, CLEAR and DUMP in one write", status));
      if (status[RUNNING]) seen = 1;
    end while (edge_count < limit);
    if (!seen) fail("RUN written with CLEAR and DUMP did not start a run");
    reg_write(CONTROL, 32'h0);
    wait_idle(3000, "run after RUN, CLEAR and DUMP");
    wait_cycles(300);
    parse_stream(mark, u_mon.count, 0);
    if (first_table_word >= 0) fail("table records after a DUMP written with CLEAR");
    if (sg_n < 1) fail("no sub-gate record from the run started with CLEAR and DUMP");

    // RUN taken back while it waits for a clear: REJECTED, and no run
    run_name = {test_name, "/run taken back in a clear"};
    clear_rc();
    mark = u_mon.count;
    reg_write(CONTROL, RUN | CLEAR);
    reg_write(CONTROL, 32'h0);
    expect_rejected_at_once("RUN taken back while it waits for a clear");
    wait_idle(2000, "clear with RUN taken back");
    check_silence(3 * case_G, "after RUN was taken back in a clear");

    // RUN taken back while it waits for a drain: REJECTED, one run only
    run_name = {test_name, "/run taken back in a drain"};
    clear_rc();
    mark = u_mon.count;
    start_case_run(0);
    wait_edge(b0 + (case_N - 1) * case_G + 10);
    reg_write(CONTROL, 32'h0);
    reg_write(CONTROL, RUN);
    reg_write(CONTROL, 32'h0);
    expect_rejected_at_once("RUN taken back while it waits for a drain");
    run_subgates = case_N;
    run_end = b0 + case_N * case_G;
    wait_drain(1);
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    compare_run(mark, case_N);
    check_silence(3 * case_G, "after RUN was taken back in a drain");

    // CLEAR in a drain: rejected
    run_name = {test_name, "/clear in a drain"};
    clear_rc();
    mark = u_mon.count;
    start_case_run(0);
    stop_case_run(case_N);
    wait_edge(run_end + 20);
    read_status(status);
    if (!status[RUNNING]) fail("run drained within 20 cycles, CLEAR not placed in the drain");
    reg_write(CONTROL, CLEAR);
    expect_rejected_at_once("CLEAR during the drain");
    if (last_status[CLEARING]) fail($sformatf("STATUS %08h: CLEAR acted on in a drain", last_status));
    wait_drain(1);
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    compare_run(mark, case_N);

    // RUN set again in the last sub-gate: the run ends at its boundary and
    // drains, then the next run starts from sub-gate 0
    run_name = {test_name, "/run set again before the drain"};
    restart_in_last_subgate(0);

    // DUMP twice, CLEAR and RUN written in the clear after rst_n: one
    // clear, then one dump, then the run, and nothing rejected
    run_name = {test_name, "/commands in the clear after rst_n"};
    stimulus_halt(0);
    mark = u_mon.count;
    clear_rc();
    fork
      pulse_rst_n(4);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        release_edge = edge_count;
        u_axi.write_ex(CONTROL, DUMP, 4'hF, -1, -1, 0);
        reg_write(CONTROL, DUMP);
        reg_write(CONTROL, CLEAR);
        reg_write(CONTROL, RUN);
      end
    join
    last_clearing = 0;
    first_dumping = 0;
    limit = edge_count + 8000;
    do begin
      read_status(status);
      if (status[CLEARING]) last_clearing = u_axi.read_edge;
      if (status[DUMPING] && first_dumping == 0) first_dumping = u_axi.read_edge;
    end while ((first_dumping == 0 || status[DUMPING]) && edge_count < limit);
    if (last_clearing < release_edge + 400) fail("no clear after the one that follows rst_n");
    if (first_dumping == 0 || first_dumping < last_clearing) fail("no dump, or a dump before the clear written with it");
    if (rc_seen[REJECTED]) fail("a command written in the clear after rst_n was rejected");
    wait_cycles(4 * case_G);
    read_status(status);
    if (!status[RUNNING]) fail($sformatf("STATUS %08h: no run after the dump", status));
    reg_write(CONTROL, 32'h0);
    wait_idle(3000, "run after the commands");
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    check_tables(2);
    if (sg_n < 1) fail("no sub-gate record from the run written in the clear");
    else if (sg_word[0] < tables_end()) fail("sub-gate records ahead of the dump written before the run");

    // aresetn in the clear after rst_n drops the commands that wait for it
    run_name = {test_name, "/aresetn drops waiting commands"};
    mark = u_mon.count;
    fork
      pulse_rst_n(4);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        u_axi.write_ex(CONTROL, DUMP, 4'hF, -1, -1, 0);
      end
    join
    read_status(status);
    if (!status[CLEARING]) fail($sformatf("STATUS %08h: the clear after rst_n ended before aresetn", status));
    pulse_aresetn(2);
    wait_idle(2000, "clear after rst_n and aresetn");
    check_silence(3000, "after aresetn dropped a waiting DUMP");
    configure_case();
    run_name = test_name;
  endtask

  // 15. Histogram hits and dump reads: a stream that hits the bins being
  // read arrives during a dump, and RUN is written in the dump. The dump
  // gives the tables from before, and the run starts after it.
  task automatic test_dump_hits();
    int mark;
    int unsigned limit;
    logic [31:0] status;
    init_core();
    u_mon.restart();
    load_case("constant_rate");
    configure_case();
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    play_case(case_N, 0);

    run_name = {test_name, "/hits in a dump"};
    mark = u_mon.count;
    reg_write(CONTROL, DUMP);
    wait_cycles(1000);
    load_stimulus_play(edge_count + 2, 0);
    reg_write(CONTROL, RUN);
    read_status(status);
    if (!status[DUMPING] || status[RUNNING]) fail($sformatf("STATUS %08h with RUN written in a dump", status));
    limit = edge_count + 4000;
    do begin
      read_status(status);
    end while (!status[RUNNING] && edge_count < limit);
    if (!status[RUNNING]) fail("no run after the dump it was written in");
    if (status[DUMPING]) fail($sformatf("STATUS %08h: the run started in the dump", status));
    b0 = u_axi.read_edge;
    stop_case_run(case_N);
    wait_drain(0);
    wait_words(mark + 8 * TABLE_WORDS + 16 * case_N, 4000);
    wait_cycles(200);
    parse_stream(mark, u_mon.count, 0);
    check_tables(0);
    if (sg_n > 0 && sg_word[0] < tables_end()) fail("sub-gate records ahead of the dump the run was written in");
    compare_shifted_run(0, case_N);

    // The second run's hits, the same as the first's
    run_name = {test_name, "/dump after the run"};
    dump_tables(8000);
    check_tables(1);
    run_name = test_name;
  endtask

  // 16. res_ready held low in a dump: the dump waits, DUMPING stays 1,
  // CLEAR is rejected and RUN waits for the dump
  task automatic test_dump_stall();
    int mark;
    int unsigned limit;
    logic [31:0] status;
    logic [31:0] total;
    init_core();
    u_mon.restart();
    load_case("traffic");
    configure_case();
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    play_case(case_N, 1);

    run_name = {test_name, "/res_ready low in a dump"};
    stimulus_halt(0);
    clear_rc();
    mark = u_mon.count;
    ready_mode = 2;
    reg_write(CONTROL, DUMP);
    wait_cycles(3000);
    read_status(status);
    if (!status[DUMPING]) fail($sformatf("STATUS %08h: the dump ended while its words wait for res_ready", status));
    if (res_valid !== 1'b1) fail("no table word waiting with res_ready low");
    reg_write(CONTROL, CLEAR);
    expect_rejected_at_once("CLEAR in a dump held by res_ready");
    reg_write(CONTROL, RUN);
    wait_cycles(2 * case_G);
    read_status(status);
    if (status[RUNNING] || !status[DUMPING]) fail($sformatf("STATUS %08h: a run started or the dump ended with res_ready low", status));
    ready_mode = 0;
    limit = edge_count + 6000;
    do begin
      read_status(status);
    end while (!status[RUNNING] && edge_count < limit);
    if (!status[RUNNING]) fail("no run after the dump once res_ready rose");
    if (status[DUMPING]) fail($sformatf("STATUS %08h: the run started in the dump", status));
    wait_cycles(3 * case_G);
    reg_write(CONTROL, 32'h0);
    wait_idle(3000, "run after the dump");
    wait_cycles(600);
    parse_stream(mark, u_mon.count, 0);
    check_tables(0);
    if (sg_n < 2) fail($sformatf("%0d sub-gate records from a run of about 3 sub-gates", sg_n));
    else if (sg_word[0] < tables_end()) fail("sub-gate records ahead of the dump");
    reg_read(DROP_TOTAL, total);
    if (total != 0) fail($sformatf("DROP_TOTAL %0d after a run that started once the dump had left", total));
    run_name = test_name;
  endtask

  // 17. W written twice in a run: the run keeps its W, and the next run
  // takes the last value written
  task automatic test_window_rewrite();
    int mark;
    init_core();
    u_mon.restart();
    load_case("window_w2");
    configure_case();
    run_name = {test_name, "/W twice in a run"};
    clear_rc();
    mark = u_mon.count;
    start_case_run(1);
    wait_edge(b0 + case_G + 10);
    reg_write(WINDOW_LENGTH, 32'd9);
    reg_write(WINDOW_LENGTH, 32'd3);
    stop_case_run(case_N);
    wait_drain(1);
    wait_words(mark + 16 * case_N, 4000);
    parse_stream(mark, u_mon.count, 0);
    compare_run(mark, case_N);

    run_name = {test_name, "/the next run"};
    load_case("window_w3");
    reg_expect(WINDOW_LENGTH, 32'(case_W), "W after two writes in a run");
    reg_write(SUBGATE_CYCLES, 32'(case_G));
    reg_write(SWEEP_LENGTH, 32'(case_L));
    for (int c = 0; c < 4; c++) begin
      reg_write(ch_offset(c), case_offset[c]);
      reg_write(ch_config(c), case_config[c]);
    end
    play_case(case_N, 1);
    run_name = test_name;
  endtask

  // 18. An access in the first cycle after each reset ends, and the channel
  // configuration written while the partitions' copies are written again
  task automatic test_reset_access();
    int unsigned release_edge;
    logic [31:0] data;
    init_core();
    u_mon.restart();
    load_case("traffic");
    configure_case();

    // rst_n, released on either phase of aclk: a read and a write presented
    // in the first cycle after it are taken at the sixth aclk edge. The
    // write is the first of eight that rewrite the channel configuration,
    // so they meet the partitions' rewrite after rst_n.
    run_name = {test_name, "/access after rst_n"};
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < 4; c++) begin
        reg_write(ch_offset(c), case_offset[c] + 32'd1000);
        reg_write(ch_config(c), case_config[c] ^ 32'h3);
      end
      @(posedge aclk);
      fork
        pulse_rst_n(3 + phase);
        begin
          wait (rst_n == 1'b0);
          wait (rst_n == 1'b1);
          release_edge = edge_count;
          fork
            u_axi.read_ex(SUBGATE_CYCLES, data, -1, 0);
            u_axi.write_ex(ch_offset(0), case_offset[0], 4'hF, -1, -1, 0);
          join
          if (aclk_edges(release_edge, u_axi.read_edge) != 6) begin
            fail($sformatf("read presented as rst_n ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.read_edge)));
          end
          if (aclk_edges(release_edge, u_axi.write_edge) != 6) begin
            fail($sformatf("write presented as rst_n ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.write_edge)));
          end
          if (data != 32'(case_G)) fail($sformatf("G reads %0d after rst_n, written %0d", data, case_G));
          reg_write(ch_config(0), case_config[0]);
          for (int c = 1; c < 4; c++) begin
            reg_write(ch_offset(c), case_offset[c]);
            reg_write(ch_config(c), case_config[c]);
          end
        end
      join
      wait_idle(4000, "clear after rst_n");
    end
    check_case_registers("configuration written after rst_n");
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);

    // aresetn: a read and a write presented in the first cycle after it
    // are taken at the second aclk edge
    run_name = {test_name, "/access after aresetn"};
    load_case("constant_rate");
    configure_case();
    fork
      pulse_aresetn(2);
      begin
        wait (aresetn == 1'b0);
        wait (aresetn == 1'b1);
        release_edge = edge_count;
        fork
          u_axi.read_ex(WINDOW_LENGTH, data, -1, 0);
          u_axi.write_ex(SUBGATE_CYCLES, 32'd200, 4'hF, -1, -1, 0);
        join
      end
    join
    if (aclk_edges(release_edge, u_axi.read_edge) != 2) begin
      fail($sformatf("read presented as aresetn ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.read_edge)));
    end
    if (aclk_edges(release_edge, u_axi.write_edge) != 2) begin
      fail($sformatf("write presented as aresetn ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.write_edge)));
    end
    if (data != 32'd1) fail($sformatf("W reads %0d in the first read after aresetn", data));
    reg_expect(SUBGATE_CYCLES, 32'd200, "write in the first cycle after aresetn");

    // The partitions' copies follow the registers' reset values: a run
    // with the channel registers left alone bins as the defaults say
    run_name = {test_name, "/run at the reset values"};
    load_case("constant_default");
    reg_write(SUBGATE_CYCLES, 32'(case_G));
    reg_write(WINDOW_LENGTH, 32'(case_W));
    reg_write(SWEEP_LENGTH, 32'(case_L));
    check_case_registers("channel registers after aresetn");
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);
    run_name = test_name;
  endtask

  // 19. rst_n held for exactly two cycles, the shortest the interface
  // allows, while table records and then sub-gate records pass over the
  // hops. Nothing may leave after it before a new record starts with its
  // header, and the next run and dump must be whole.
  localparam int SHORT_RESET = 2;

  // Whole records before the reset but for the one it cut, then silence
  task automatic check_short_reset(input int mark, input string what);
    parse_stream(mark, words_at_release, 1);
    wait_idle(4000, "clear after rst_n");
    check_silence(400, what);
    if (u_mon.count != words_at_release) begin
      fail($sformatf("%s: %0d words on the stream after rst_n ended, the first %016h taken at edge %0d", what,
                     u_mon.count - words_at_release, u_mon.word_data[words_at_release], u_mon.word_edge[words_at_release]));
    end
  endtask

  task automatic test_short_clk_reset();
    int mark;
    int unsigned reset_edge;
    int header_lag;
    init_core();
    u_mon.restart();
    load_case("traffic");
    configure_case();
    reg_write(CONTROL, CLEAR);
    wait_idle(2000, "clear");

    // A run of four sub-gates drains, then DUMP, and 600 cycles later rst_n
    run_name = {test_name, "/two-cycle rst_n in a dump"};
    play_case(4, 1);
    header_lag = int'(u_mon.word_edge[sg_word[0]]) - int'(b0 + case_G);
    mark = u_mon.count;
    reg_write(CONTROL, DUMP);
    wait_edge(u_axi.write_edge + 600);
    reset_edge = edge_count + 1;
    pulse_rst_n(SHORT_RESET);
    check_short_reset(mark, "after a two-cycle rst_n in a dump");
    if (sg_n != 0) fail($sformatf("%0d sub-gate records in a dump", sg_n));
    note($sformatf("rst_n low at edges %0d and %0d, %0d table words before it", reset_edge, reset_edge + 1, words_at_release - mark));

    // The same in a run. The partitions' records of a sub-gate pass over
    // the hops about 30 to 23 cycles before its header leaves the port, so
    // the reset starts 40 to 16 cycles before a header.
    run_name = {test_name, "/two-cycle rst_n in sub-gate records"};
    for (int offset = 16; offset <= 40; offset++) begin
      clear_rc();
      mark = u_mon.count;
      start_case_run(1);
      wait_edge(b0 + 3 * case_G + header_lag - offset - 1);
      reset_edge = edge_count + 1;
      pulse_rst_n(SHORT_RESET);
      check_short_reset(mark, $sformatf("after a two-cycle rst_n from edge %0d, %0d cycles before a header", reset_edge, offset));
      for (int i = 0; i < sg_n; i++) begin
        if (int'(subgate_index(sg_word[i])) != i) fail($sformatf("record %0d before the reset carries index %0d", i, subgate_index(sg_word[i])));
        else compare_subgate(sg_word[i], i, 0);
      end
    end

    // A whole run and dump after the resets
    run_name = {test_name, "/run after two-cycle resets"};
    play_case(case_N, 1);
    dump_tables(8000);
    check_tables(0);
    run_name = test_name;
  endtask

  // 20. Responses that wait for BREADY or RREADY across each reset alone.
  // aresetn ends the transfer: the port's checks hold BVALID and RVALID low
  // from the edge after the first one that samples it low, and allow no
  // response for it afterwards. rst_n alone keeps the response.
  task automatic test_held_responses();
    logic [31:0] data;
    init_core();

    // A write of G, then a read of VERSION, held across aresetn
    run_name = {test_name, "/write response held across aresetn"};
    fork
      u_axi.write_ex(SUBGATE_CYCLES, 32'd200, 4'hF, 0, 0, 12);
      begin
        wait (bvalid === 1'b1);
        pulse_aresetn(3);
      end
    join
    reg_expect(SUBGATE_CYCLES, 32'd128, "G after aresetn");

    run_name = {test_name, "/read response held across aresetn"};
    fork
      u_axi.read_ex(VERSION, data, 0, 12);
      begin
        wait (rvalid === 1'b1);
        pulse_aresetn(3);
      end
    join

    // A write taken one and two aclk edges before aresetn, its response not
    // yet valid: none may follow
    run_name = {test_name, "/write taken just before aresetn"};
    for (int d = 0; d < 2; d++) begin
      fork
        u_axi.write_ex(SUBGATE_CYCLES, 32'd300 + 32'(d), 4'hF, 0, 0, 0);
        begin
          @(u_axi.write_complete);
          repeat (d) @(posedge aclk);
          @(negedge clk);
          aresetn = 1'b0;
          repeat (3) @(posedge aclk);
          @(negedge clk);
          aresetn = 1'b1;
        end
      join
      reg_expect(SUBGATE_CYCLES, 32'd128, "G after aresetn");
    end

    // rst_n alone: both responses stay valid and are taken afterwards
    run_name = {test_name, "/responses held across rst_n"};
    for (int cycles = SHORT_RESET; cycles <= 6; cycles += 4) begin
      fork
        u_axi.write_ex(SUBGATE_CYCLES, 32'd200, 4'hF, 0, 0, 12);
        begin
          wait (bvalid === 1'b1);
          pulse_rst_n(cycles);
        end
      join
      fork
        u_axi.read_ex(VERSION, data, 0, 12);
        begin
          wait (rvalid === 1'b1);
          pulse_rst_n(cycles);
        end
      join
      if (data != {24'h4D4441, 8'(LANES)}) fail($sformatf("VERSION held across rst_n reads %08h", data));
      wait_idle(4000, "clear after rst_n");
      reg_expect(SUBGATE_CYCLES, 32'd200, "G written before rst_n");
    end
    rc_seen = '0;
    run_name = test_name;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    run_name = test_name;
    u_axi.run_name = test_name;
    u_mon.run_name = test_name;
    case (test_name)
      "workload": test_workload();
      "sparse": test_sparse();
      "bins": test_bins();
      "windows": begin
        test_windows();
        test_window_rewrite();
      end
      "long_subgate": test_long_subgate();
      "resets": begin
        test_resets();
        test_reset_access();
        test_short_clk_reset();
        test_held_responses();
      end
      "dump": begin
        test_dump();
        test_dump_hits();
      end
      "collisions": begin
        test_collisions();
        test_commands_meet();
        test_inflight();
      end
      "drops": begin
        test_drops();
        test_dump_stall();
      end
      "invalid": test_invalid();
      "ranges": test_ranges();
      "flat_counts": test_flat_counts();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    run_name = test_name;
    wait_cycles(20);
    finish_bench();
  end

endmodule
