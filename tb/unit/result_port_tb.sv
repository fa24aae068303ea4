// Result port and hop protocol testbench
//
// An outer sender and an inner receiver, both written to the hop rules, sit
// on either side of the result port. Forwarded records, own results and a
// table dump are checked word by word at the receiver's input: each word
// exactly once, in order, records whole, and forwarded headers one hop further.
`timescale 1ns / 1ps

module result_port_tb;

  localparam int RX_DEPTH = 8;
  localparam int RX_RESERVE = 5;

  logic         clk;
  logic         reset;
  logic         res_in_valid;
  logic         res_in_last;
  logic [63:0]  res_in_data;
  logic         res_in_ready;
  logic         res_out_valid;
  logic         res_out_last;
  logic [63:0]  res_out_data;
  logic         res_out_ready;
  logic         result_valid;
  logic [15:0]  result_index;
  logic [7:0]   result_bin;
  logic [31:0]  result_freq_mantissa;
  logic [7:0]   result_freq_exponent;
  logic [31:0]  result_period_mantissa;
  logic [7:0]   result_period_exponent;
  logic [39:0]  result_t0;
  logic [21:0]  result_s0;
  logic [7:0]   result_flags;
  logic         dump_start;
  logic         dump_active;
  logic         hist_read_valid;
  logic [7:0]   hist_read_bin;
  logic         hist_read_data_valid;
  logic [33:0]  hist_read_data;
  logic         minmax_read_valid;
  logic [7:0]   minmax_read_bin;
  logic         minmax_read_data_valid;
  logic [63:0]  minmax_read_data;
  logic         busy;

  result_port dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .res_in_valid(res_in_valid),
    .res_in_last(res_in_last),
    .res_in_data(res_in_data),
    .res_in_ready(res_in_ready),
    .res_out_valid(res_out_valid),
    .res_out_last(res_out_last),
    .res_out_data(res_out_data),
    .res_out_ready(res_out_ready),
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
    .dump_start(dump_start),
    .dump_active(dump_active),
    .hist_read_valid(hist_read_valid),
    .hist_read_bin(hist_read_bin),
    .hist_read_data_valid(hist_read_data_valid),
    .hist_read_data(hist_read_data),
    .minmax_read_valid(minmax_read_valid),
    .minmax_read_bin(minmax_read_bin),
    .minmax_read_data_valid(minmax_read_data_valid),
    .minmax_read_data(minmax_read_data),
    .busy(busy)
  );

  // Random numbers, the same in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    forever #3.333 clk = ~clk;
  end

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  // Test phases and rates
  typedef enum int {PHASE_RESET, PHASE_RUN, PHASE_DUMP, PHASE_IDLE} phase_t;
  phase_t phase;
  int outer_percent;
  int drain_percent;
  int table_latency;

  // Expected words from each source
  logic [64:0] outer_send [$];
  logic [64:0] outer_expect [$];
  logic [64:0] own_expect [$];
  logic [64:0] dump_expect [$];

  int outer_records = 0;
  int own_records = 0;
  int words_checked = 0;
  longint own_arrivals [$];
  longint own_wait_peak = 0;
  longint now = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end

  task automatic add_outer_record(int length, logic [3:0] kind);
    logic [1:0]  hop;
    logic [63:0] header;
    logic [63:0] word;
    hop = 2'(random32() % 3);
    outer_records++;
    header = {kind, hop, 1'b1, 25'(outer_records), random32()};
    outer_send.push_back({(length == 1), header});
    outer_expect.push_back({(length == 1), kind, hop + 2'd1, 1'b1, 25'(outer_records), header[31:0]});
    for (int i = 1; i < length; i++) begin
      word = {random32(), random32()};
      outer_send.push_back({(i == length - 1), word});
      outer_expect.push_back({(i == length - 1), word});
    end
  endtask

  // Outer sender: a new word only when its registered ready was high
  logic sender_ready;

  always @(posedge clk) begin
    sender_ready <= res_in_ready;
    if (reset) begin
      res_in_valid <= 1'b0;
    end else if (sender_ready && outer_send.size() != 0 && chance(outer_percent)) begin
      {res_in_last, res_in_data} <= outer_send.pop_front();
      res_in_valid <= 1'b1;
    end else begin
      res_in_valid <= 1'b0;
      res_in_data <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
  end

  // Inner receiver: input register, FIFO, ready only with five free entries
  logic         rx_valid;
  logic         rx_last;
  logic [63:0]  rx_data;
  logic [64:0]  rx_fifo [$];
  int           rx_peak = 0;
  int           hop_peak = 0;
  logic         ready_history [4];

  always @(posedge clk) begin
    rx_valid <= res_out_valid;
    rx_last <= res_out_last;
    rx_data <= res_out_data;
    if (rx_valid) begin
      if (rx_fifo.size() >= RX_DEPTH) begin
        fail("receiver FIFO overflow");
      end
      rx_fifo.push_back({rx_last, rx_data});
    end
    if (rx_fifo.size() > rx_peak) begin
      rx_peak = rx_fifo.size();
    end
    if (dut.u_hop.count > hop_peak) begin
      hop_peak = int'(dut.u_hop.count);
    end
    if (rx_fifo.size() != 0 && chance(drain_percent)) begin
      void'(rx_fifo.pop_front());
    end
    if (reset) begin
      res_out_ready <= 1'b0;
    end else begin
      res_out_ready <= (RX_DEPTH - rx_fifo.size() >= RX_RESERVE) && chance(90);
    end
    ready_history[1] <= ready_history[0];
    ready_history[0] <= res_out_ready;
  end

  // Sender rule at the result port: ready must have been high three edges
  // before the word is seen, one edge before the port register captured it
  logic        last_out_valid;
  logic [63:0] last_out_data;

  always @(posedge clk) begin
    if (!reset && res_out_valid && !ready_history[1]) begin
      fail("result port sent a word without its registered ready");
    end
    if (!reset && !res_out_valid && last_out_valid == 1'b0 && res_out_data !== last_out_data) begin
      fail("result port changed its data with valid low");
    end
    last_out_valid <= res_out_valid;
    last_out_data <= res_out_data;
  end

  // Record checker at the output
  typedef enum int {FROM_NONE, FROM_OUTER, FROM_OWN, FROM_DUMP} source_t;
  source_t current;

  task automatic check_word(input logic [64:0] got);
    logic [64:0] want;
    if (current == FROM_NONE) begin
      if (got[57:32] != 26'd0) begin
        current = FROM_OUTER;
      end else if (got[63:60] == 4'd1) begin
        current = FROM_OWN;
      end else begin
        current = FROM_DUMP;
      end
    end
    case (current)
      FROM_OUTER: begin
        if (outer_expect.size() == 0) begin
          fail($sformatf("unexpected forwarded word %h", got));
          return;
        end
        want = outer_expect.pop_front();
      end
      FROM_OWN: begin
        if (own_expect.size() == 0) begin
          fail($sformatf("unexpected own word %h", got));
          return;
        end
        want = own_expect.pop_front();
      end
      default: begin
        if (dump_expect.size() == 0) begin
          fail($sformatf("unexpected dump word %h", got));
          return;
        end
        want = dump_expect.pop_front();
      end
    endcase
    if (got !== want) begin
      fail($sformatf("source %0d: got %h, want %h", current, got, want));
    end
    words_checked++;
    if (got[64] && current == FROM_OWN && own_arrivals.size() != 0) begin
      if (now - own_arrivals[0] > own_wait_peak) begin
        own_wait_peak = now - own_arrivals[0];
      end
      void'(own_arrivals.pop_front());
    end
    if (got[64]) begin
      current = FROM_NONE;
    end
  endtask

  always @(posedge clk) begin
    if (!reset && res_out_valid) begin
      check_word({res_out_last, res_out_data});
    end
  end

  // Own results, at least 128 cycles apart
  int result_gap = 0;

  always @(posedge clk) begin
    result_valid <= 1'b0;
    if (phase == PHASE_RUN) begin
      result_gap++;
      if (result_gap >= 128 && chance(5)) begin
        result_gap = 0;
        own_records++;
        result_valid <= 1'b1;
        result_index <= 16'(own_records);
        result_bin <= 8'(random32());
        result_freq_mantissa <= random32();
        result_freq_exponent <= 8'(random32());
        result_period_mantissa <= random32();
        result_period_exponent <= 8'(random32());
        result_t0 <= {8'(random32()), random32()};
        result_s0 <= 22'(random32());
        result_flags <= 8'(random32());
      end
    end
  end

  always @(posedge clk) begin
    if (result_valid) begin
      own_arrivals.push_back(now);
      own_expect.push_back({1'b0, 4'd1, 2'd0, 26'd0, result_index, result_bin, 8'd0});
      own_expect.push_back({1'b0, result_freq_mantissa, result_period_mantissa});
      own_expect.push_back({1'b0, result_t0, result_freq_exponent, result_period_exponent, 5'd0, result_flags[2:0]});
      own_expect.push_back({1'b1, 42'd0, result_s0});
    end
  end

  // Table read ports with a fixed latency
  logic [33:0] hist_table [256];
  logic [63:0] minmax_table [256];
  logic [8:0]  hist_pipe [8];
  logic [8:0]  minmax_pipe [8];

  always @(posedge clk) begin
    for (int i = 7; i > 0; i--) begin
      hist_pipe[i] <= hist_pipe[i - 1];
      minmax_pipe[i] <= minmax_pipe[i - 1];
    end
    hist_pipe[0] <= {hist_read_valid, hist_read_bin};
    minmax_pipe[0] <= {minmax_read_valid, minmax_read_bin};
    if (!dump_active && (hist_read_valid || minmax_read_valid)) begin
      fail("table read outside a dump");
    end
  end

  assign hist_read_data_valid = hist_pipe[table_latency - 1][8];
  assign hist_read_data = hist_table[hist_pipe[table_latency - 1][7:0]];
  assign minmax_read_data_valid = minmax_pipe[table_latency - 1][8];
  assign minmax_read_data = minmax_table[minmax_pipe[table_latency - 1][7:0]];

  logic dump_request;

  task automatic start_dump();
    dump_expect.push_back({1'b0, 4'd2, 60'd0});
    for (int b = 0; b < 256; b++) begin
      hist_table[b] = {2'(random32()), random32()};
      dump_expect.push_back({(b == 255), 30'd0, hist_table[b]});
    end
    dump_expect.push_back({1'b0, 4'd3, 60'd0});
    for (int b = 0; b < 256; b++) begin
      minmax_table[b] = {random32(), random32()};
      dump_expect.push_back({(b == 255), minmax_table[b]});
    end
    dump_request = 1'b1;
    @(posedge clk);
  endtask

  // Inputs of the gated flops are driven from clocked blocks only: a process
  // that resumes at an edge may otherwise update them before a gated clock's
  // edge in the same time step is seen.
  always @(posedge clk) begin
    dump_start <= dump_request;
    dump_request = 1'b0;
  end

  logic reset_request;

  always @(posedge clk) begin
    reset <= reset_request;
  end

  // Ready patterns: the drain rate changes every block of cycles
  task automatic run_phase(phase_t kind, int cycles, int record_length, int record_percent);
    int block;
    phase = kind;
    block = 0;
    for (int c = 0; c < cycles; c++) begin
      if (block == 0) begin
        block = 16 + int'(random32() % 64);
        case (random32() % 5)
          0: drain_percent = (kind == PHASE_DUMP) ? 0 : 20;
          1: drain_percent = 30;
          2: drain_percent = 60;
          3: drain_percent = 90;
          default: drain_percent = 100;
        endcase
        outer_percent = (random32() % 2 == 0) ? 100 : 40;
      end
      block--;
      if (chance(record_percent)) begin
        add_outer_record(record_length, (record_length == 4) ? 4'd1 : 4'd2);
      end
      @(posedge clk);
    end
  endtask

  // Stimulus
  int seed;
  int cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("latency=%d", table_latency)) begin
      table_latency = 3;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    for (int i = 0; i < 8; i++) begin
      hist_pipe[i] = '0;
      minmax_pipe[i] = '0;
    end
    current = FROM_NONE;
    phase = PHASE_RESET;
    drain_percent = 100;
    outer_percent = 100;
    dump_request = 1'b0;
    result_valid = 1'b0;
    last_out_valid = 1'b1;
    reset_request = 1'b1;
    repeat (4) @(posedge clk);
    reset_request = 1'b0;
    @(posedge clk);

    // Run traffic: forwarded and own 4-word records
    run_phase(PHASE_RUN, 6000, 4, 1);

    // Dump with forwarded table records and long stalls
    run_phase(PHASE_IDLE, 400, 4, 0);
    fork
      start_dump();
      begin
        add_outer_record(257, 4'd2);
        add_outer_record(257, 4'd3);
      end
    join
    run_phase(PHASE_DUMP, 2500, 4, 0);
    run_phase(PHASE_IDLE, 400, 4, 0);

    // A second dump at full rate, then more run traffic
    drain_percent = 100;
    outer_percent = 100;
    start_dump();
    @(posedge clk);
    while (dump_active) begin
      @(posedge clk);
    end
    run_phase(PHASE_RUN, 3000, 4, 1);

    // Drain
    phase = PHASE_IDLE;
    drain_percent = 100;
    outer_percent = 100;
    cycles = 0;
    while ((outer_send.size() != 0 || outer_expect.size() != 0 || own_expect.size() != 0
            || dump_expect.size() != 0 || dump_active) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    if (outer_expect.size() != 0 || own_expect.size() != 0 || dump_expect.size() != 0) begin
      fail($sformatf("words missing: forwarded %0d, own %0d, dump %0d",
                     outer_expect.size(), own_expect.size(), dump_expect.size()));
    end
    $display("forwarded records %0d, own records %0d, words checked %0d, FIFO peaks %0d at the receiver and %0d at the port",
             outer_records, own_records, words_checked, rx_peak, hop_peak);
    $display("longest own record, from result to last word out: %0d cycles", own_wait_peak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(6.667 * 60000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
