// Result merge, phase pipeline and readout buffer testbench
//
// Two hop senders written to the hop rule feed the top's receivers with
// result records of the four channels, in either order within a chain, and
// with table records. The bench computes every sub-gate record, phases
// included, from the words it sent, and checks the result stream word by
// word: records whole and in order, res_last on the last word, the drop
// count in each header, and table records passed through with the channel
// number in place of the hop count.
`timescale 1ns / 1ps

module result_merge_tb;

  import mda_pkg::*;

  // Clock
  logic clk;
  int   edge_count;

  initial begin
    clk = 1'b0;
    edge_count = 0;
    forever begin
      #3.334;
      edge_count = edge_count + 1;
      clk = 1'b1;
      #3.333;
      clk = 1'b0;
    end
  end

  initial begin
    #20ms;
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Stimulus, driven 1 ns after the edge that starts it
  logic        reset;
  logic        run_start;
  logic        res_ready;
  logic        hop_valid [2];
  logic        hop_last [2];
  logic [63:0] hop_data [2];
  logic        hop_ready [2];

  // Design
  logic        head_valid [2];
  logic        head_last [2];
  logic [63:0] head_data [2];
  logic        head_pop [2];
  logic [9:0]  buffer_free;
  logic        buffer_write;
  logic [63:0] buffer_data;
  logic        subgate_record_done;
  logic        table_record_done;
  logic        dropped;
  logic        restarted;
  logic [31:0] drop_total;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;

  for (genvar ch = 0; ch < 2; ch++) begin : g_receiver
    result_receiver u_receiver (
      .clk(clk),
      .reset(reset),
      .in_valid(hop_valid[ch]),
      .in_last(hop_last[ch]),
      .in_data(hop_data[ch]),
      .in_ready(hop_ready[ch]),
      .head_valid(head_valid[ch]),
      .head_last(head_last[ch]),
      .head_data(head_data[ch]),
      .pop(head_pop[ch])
    );
  end

  result_merge u_merge (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .run_start(run_start),
    .aclock_reset(1'b0),
    .west_valid(head_valid[0]),
    .west_last(head_last[0]),
    .west_data(head_data[0]),
    .west_pop(head_pop[0]),
    .east_valid(head_valid[1]),
    .east_last(head_last[1]),
    .east_data(head_data[1]),
    .east_pop(head_pop[1]),
    .buffer_free(buffer_free),
    .buffer_write(buffer_write),
    .buffer_data(buffer_data),
    .subgate_record_done(subgate_record_done),
    .table_record_done(table_record_done),
    .dropped(dropped),
    .restarted(restarted),
    .drop_total(drop_total)
  );

  readout_buffer u_readout (
    .clk(clk),
    .reset(reset),
    .write_valid(buffer_write),
    .write_data(buffer_data),
    .free_words(buffer_free),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data)
  );

  // Words held beyond the SRAMs: the result port, the two-word output
  // register and one capture per bank
  localparam int OUTPUT_PIPE = 5;

  // Checks
  int errors;

  task automatic fail(input string message);
    errors++;
    $error("%0t ns edge %0d: %s", $realtime, edge_count, message);
  endtask

  // Hop senders: a word goes out only when the sender's registered copy of
  // ready was 1 in the cycle before, and each word is sent once
  logic [64:0] send_queue [2][$];
  logic        sender_ready_q [2];
  int          gap_percent;

  for (genvar ch = 0; ch < 2; ch++) begin : g_sender
    always @(posedge clk) begin
      if (reset) begin
        hop_valid[ch] <= #1 1'b0;
      end else if (sender_ready_q[ch] && send_queue[ch].size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        logic [64:0] word;
        word = send_queue[ch].pop_front();
        hop_valid[ch] <= #1 1'b1;
        hop_last[ch] <= #1 word[64];
        hop_data[ch] <= #1 word[63:0];
      end else begin
        hop_valid[ch] <= #1 1'b0;
      end
      sender_ready_q[ch] <= #1 hop_ready[ch];
    end
  end

  // Channel results and the sub-gate records they make
  typedef struct {
    logic [63:0] frequency;
    logic [63:0] timing;
    logic [63:0] window;
  } channel_words_t;

  typedef struct {
    int          index;
    logic [63:0] words [16];
  } subgate_record_t;

  subgate_record_t expected_subgates [$];
  int              restart_flags_sent;
  int              restart_channel;

  // floor((t0A - t0B) mf_A 2^(Ef_A + 1)) mod 2^32, in wide arithmetic
  function automatic logic [31:0] golden_phase(
    input logic [39:0] t0_first,
    input logic [39:0] t0_second,
    input logic [31:0] mantissa,
    input logic [7:0]  exponent
  );
    logic [39:0]         difference;
    logic signed [127:0] wide_difference;
    logic signed [127:0] product;
    logic signed [127:0] scaled;
    int                  shift;
    difference = t0_first - t0_second;
    wide_difference = $signed({{88{difference[39]}}, difference});
    product = wide_difference * $signed({96'd0, mantissa});
    shift = int'($signed(exponent)) + 1;
    if (shift >= 0) begin
      scaled = product <<< shift;
    end else begin
      scaled = product >>> (-shift);
    end
    return scaled[31:0];
  endfunction

  function automatic logic [7:0] random_exponent();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 8'($urandom_range(0, 255));
    end
    if (pick == 1) begin
      return 8'(-33 + $urandom_range(0, 3));
    end
    if (pick == 2) begin
      return 8'(68 + $urandom_range(0, 5));
    end
    return 8'(-$urandom_range(0, 40));
  endfunction

  function automatic logic [63:0] result_header(input int channel, input int index, input int bin);
    logic [1:0] hop;
    hop = (channel == 0 || channel == 3) ? 2'd1 : 2'd0;
    return {KIND_RESULT, hop, 26'd0, 16'(index), 8'(bin), 8'd0};
  endfunction

  // Sends the four result records of one sub-gate and records the expected
  // sub-gate record
  task automatic send_subgate(input int index, input int bin);
    channel_words_t channel [4];
    subgate_record_t record;
    logic [3:0] valid;
    logic [5:0] phase_valid;
    logic [31:0] phase [6];
    int first [6];
    int second [6];
    first = '{0, 0, 0, 1, 1, 2};
    second = '{1, 2, 3, 2, 3, 3};
    for (int c = 0; c < 4; c++) begin
      logic [7:0] flags;
      flags = 8'($urandom_range(0, 7));
      if (restart_channel >= 0) begin
        flags[1] = c == restart_channel;
      end
      if ($urandom_range(0, 4) == 0) begin
        flags[0] = 1'b1;
      end else begin
        flags[0] = 1'b0;
      end
      valid[c] = ~flags[0];
      if (flags[1]) begin
        restart_flags_sent++;
      end
      if (valid[c]) begin
        channel[c].frequency = {1'b1, 31'($urandom), $urandom};
        channel[c].timing = {$urandom, 8'($urandom), random_exponent(), 8'($urandom), flags};
      end else begin
        channel[c].frequency = 64'd0;
        channel[c].timing = {56'd0, flags};
      end
      channel[c].window = {42'd0, 22'($urandom)};
    end
    // Extreme time differences now and then
    if ($urandom_range(0, 5) == 0) begin
      channel[1].timing[63:24] = channel[0].timing[63:24] ^ 40'h80_0000_0000;
    end

    for (int i = 0; i < 6; i++) begin
      phase_valid[i] = valid[first[i]] & valid[second[i]];
      phase[i] = phase_valid[i] ? golden_phase(channel[first[i]].timing[63:24], channel[second[i]].timing[63:24],
                                               channel[first[i]].frequency[63:32], channel[first[i]].timing[23:16]) : 32'd0;
    end
    record.index = index;
    record.words[0] = {KIND_SUBGATE, phase_valid, valid, 2'b00, 16'd0, 16'(index), 8'(bin), 8'd0};
    for (int c = 0; c < 4; c++) begin
      record.words[1 + 3 * c] = channel[c].frequency;
      record.words[2 + 3 * c] = channel[c].timing;
      record.words[3 + 3 * c] = channel[c].window;
    end
    record.words[13] = {phase[0], phase[1]};
    record.words[14] = {phase[2], phase[3]};
    record.words[15] = {phase[4], phase[5]};
    expected_subgates.push_back(record);

    // The partitions also carry junk above S0, which the merge drops
    for (int c = 0; c < 4; c++) begin
      channel[c].window[63:22] = 42'($urandom);
    end

    // West: channels 1 and 0, east: 2 and 3, each pair in either order
    for (int ch = 0; ch < 2; ch++) begin
      int swap;
      swap = $urandom_range(0, 1);
      for (int i = 0; i < 2; i++) begin
        int c;
        c = 2 * ch + (i ^ swap);
        send_queue[ch].push_back({1'b0, result_header(c, index, bin)});
        send_queue[ch].push_back({1'b0, channel[c].frequency});
        send_queue[ch].push_back({1'b0, channel[c].timing});
        send_queue[ch].push_back({1'b1, channel[c].window});
      end
    end
  endtask

  // Table records: what is expected per kind and channel
  logic [63:0] expected_table [int][$];
  int          tables_sent;

  task automatic send_table(input int channel, input logic [3:0] kind);
    int ch;
    logic [1:0] hop;
    int key;
    ch = channel / 2;
    hop = (channel == 0 || channel == 3) ? 2'd1 : 2'd0;
    key = 4 * int'(kind) + channel;
    send_queue[ch].push_back({1'b0, kind, hop, 58'h0AB_CDEF_0123_4567});
    expected_table[key].push_back({kind, 2'(channel), 58'h0AB_CDEF_0123_4567});
    for (int bin = 0; bin < 256; bin++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      send_queue[ch].push_back({bin == 255, word});
      expected_table[key].push_back(word);
    end
    tables_sent++;
  endtask

  // Result stream checker
  logic [63:0] record_words [$];
  int          last_index;
  int          subgates_received;
  int          tables_received;
  int          drops_seen;
  int          words_received;

  always @(posedge clk) begin
    if (!reset && res_valid && res_ready) begin
      words_received++;
      record_words.push_back(res_data);
      if (res_last) begin
        check_record();
        record_words.delete();
      end else if (record_words.size() > 257) begin
        fail("record longer than 257 words without res_last");
        record_words.delete();
      end
    end
  end

  task automatic check_record();
    logic [3:0] kind;
    kind = record_words[0][63:60];
    if (kind == KIND_SUBGATE) begin
      subgate_record_t expected;
      int index;
      int dropped_before;
      if (record_words.size() != 16) begin
        fail($sformatf("sub-gate record of %0d words", record_words.size()));
        return;
      end
      index = int'(record_words[0][31:16]);
      dropped_before = 0;
      while (expected_subgates.size() > 0 && expected_subgates[0].index != index) begin
        void'(expected_subgates.pop_front());
        dropped_before++;
      end
      if (expected_subgates.size() == 0) begin
        fail($sformatf("sub-gate record %0d not expected", index));
        return;
      end
      expected = expected_subgates.pop_front();
      if (record_words[0][47:32] != 16'(dropped_before)) begin
        fail($sformatf("record %0d: header says %0d dropped before it, %0d were", index, record_words[0][47:32], dropped_before));
      end
      drops_seen += dropped_before;
      expected.words[0][47:32] = record_words[0][47:32];
      for (int w = 0; w < 16; w++) begin
        if (record_words[w] !== expected.words[w]) begin
          fail($sformatf("record %0d word %0d: got %h, expected %h", index, w, record_words[w], expected.words[w]));
        end
      end
      subgates_received++;
    end else begin
      int key;
      key = 4 * int'(kind) + int'(record_words[0][59:58]);
      if (record_words.size() != 257) begin
        fail($sformatf("table record of %0d words", record_words.size()));
        return;
      end
      if (!expected_table.exists(key) || expected_table[key].size() < 257) begin
        fail($sformatf("table record kind %0d channel %0d not expected", kind, record_words[0][59:58]));
        return;
      end
      for (int w = 0; w < 257; w++) begin
        logic [63:0] word;
        word = expected_table[key].pop_front();
        if (record_words[w] !== word) begin
          fail($sformatf("table kind %0d channel %0d word %0d: got %h, expected %h", kind, record_words[0][59:58], w, record_words[w], word));
        end
      end
      tables_received++;
    end
  endtask

  // The result port holds its word until it is taken
  logic        held_check;
  logic        held_last;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (!reset && held_check) begin
      if (!res_valid || res_data !== held_data || res_last !== held_last) begin
        fail("result word changed before it was taken");
      end
    end
    held_check = res_valid && !res_ready;
    held_data = res_data;
    held_last = res_last;
  end

  // Event counts
  int restarted_pulses;
  int dropped_pulses;
  int subgate_done_pulses;
  int table_done_pulses;

  always @(posedge clk) begin
    if (!reset) begin
      restarted_pulses += int'(restarted);
      dropped_pulses += int'(dropped);
      subgate_done_pulses += int'(subgate_record_done);
      table_done_pulses += int'(table_record_done);
    end
  end

  // Ready patterns for the host
  int ready_percent;

  always @(posedge clk) begin
    if (ready_percent >= 0) begin
      res_ready <= #1 ($urandom_range(0, 99) < ready_percent);
    end
  end

  // The host takes exactly this many words, then stops
  task automatic take_words(input int count);
    int taken;
    ready_percent = -1;
    @(posedge clk);
    taken = 0;
    res_ready <= #1 1'b1;
    while (taken < count) begin
      @(posedge clk);
      if (res_valid && res_ready) begin
        taken++;
      end
    end
    res_ready <= #1 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((send_queue[0].size() > 0 || send_queue[1].size() > 0 || head_valid[0] || head_valid[1]
            || u_merge.owner_q != 2'd0 || u_merge.slot_full_q != 4'd0 || res_valid || buffer_write
            || u_readout.stored_words != 10'd0) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail("bench did not drain");
    end
    wait_cycles(20);
  endtask

  task automatic expect_equal(input longint actual, input longint expected, input string what);
    if (actual != expected) begin
      fail($sformatf("%s: got %0d, expected %0d", what, actual, expected));
    end
  endtask

  // Sub-gate records at the shortest interval, both chain orders, random ready
  task automatic test_subgates();
    ready_percent = 70;
    gap_percent = 20;
    for (int k = 0; k < 60; k++) begin
      send_subgate(k, k % 7);
      wait_cycles($urandom_range(40, 128));
    end
    wait_drained();
    expect_equal(subgates_received, 60, "sub-gate records received");
    expect_equal(drops_seen, 0, "no record dropped with the host reading");
  endtask

  // One restarted window gives one RESTARTED event
  task automatic test_restart();
    int pulses_before;
    ready_percent = 100;
    for (int c = -1; c < 4; c++) begin
      pulses_before = restarted_pulses;
      restart_channel = (c < 0) ? 4 : c;
      send_subgate(70 + c, 0);
      wait_drained();
      expect_equal(restarted_pulses - pulses_before, (c < 0) ? 0 : 1, "RESTARTED events of one sub-gate");
    end
    restart_channel = -1;
  endtask

  // Table records of all channels, both kinds, passing at the host's pace
  task automatic test_tables();
    ready_percent = 60;
    gap_percent = 10;
    for (int c = 0; c < 4; c++) begin
      send_table(c, KIND_HISTOGRAM);
      send_table(c, KIND_MINMAX);
    end
    wait_drained();
    expect_equal(tables_received, 8, "table records received");
    expect_equal(table_done_pulses, 8, "table records reported done");
  endtask

  // Table words stream through at a word a cycle, written and read in the
  // same cycles
  task automatic test_stream();
    int start_edge;
    int cycles;
    int received_before;
    received_before = tables_received;
    ready_percent = 100;
    gap_percent = 0;
    wait_cycles(4);
    start_edge = edge_count;
    for (int c = 0; c < 4; c++) begin
      send_table(c, KIND_HISTOGRAM);
      send_table(c, KIND_MINMAX);
    end
    while (tables_received - received_before < 8 && edge_count - start_edge < 5000) begin
      @(posedge clk);
    end
    cycles = edge_count - start_edge;
    $display("NOTE 8 table records of 257 words in %0d cycles", cycles);
    if (cycles > 8 * 257 + 60) begin
      fail($sformatf("8 table records took %0d cycles", cycles));
    end
    wait_drained();
  endtask

  // A full buffer with the host stalled: whole sub-gate records dropped and
  // counted, then reported in the next record and in the total
  task automatic test_full_buffer();
    int received_before;
    int drops_before;
    int words_before;
    received_before = subgates_received;
    drops_before = drops_seen;
    run_start <= #1 1'b1;
    @(posedge clk);
    run_start <= #1 1'b0;
    ready_percent = 0;
    gap_percent = 0;
    for (int k = 100; k < 145; k++) begin
      send_subgate(k, k % 256);
      wait_cycles(40);
    end
    wait_cycles(200);
    expect_equal(u_readout.stored_words, 512 - OUTPUT_PIPE, "buffer holds 32 records, with the output pipe full");
    expect_equal(drop_total, 13, "DROP_TOTAL while full");
    expect_equal(dropped_pulses, 13, "DROPPED events while full");
    // The host reads one word a cycle from a full buffer
    words_before = words_received;
    ready_percent = 100;
    wait_cycles(400);
    if (words_received - words_before < 395) begin
      fail($sformatf("%0d words read in 400 cycles", words_received - words_before));
    end
    wait_cycles(200);
    ready_percent = 50;
    for (int k = 145; k < 150; k++) begin
      send_subgate(k, k % 256);
      wait_cycles(128);
    end
    wait_drained();
    expect_equal(subgates_received - received_before, 32 + 5, "records kept");
    expect_equal(drops_seen - drops_before, 13, "drops reported in headers");
    expect_equal(drop_total, 13, "DROP_TOTAL after the host caught up");
  endtask

  // The drop threshold: a record is written with 16 words free and dropped
  // with 15. Each word that the host takes frees one.
  task automatic test_drop_threshold();
    int received_before;
    int drops_before;
    int total_before;
    received_before = subgates_received;
    drops_before = drops_seen;
    ready_percent = 0;
    gap_percent = 0;
    for (int k = 200; k < 232; k++) begin
      send_subgate(k, 0);
      wait_cycles(40);
    end
    wait_cycles(100);
    expect_equal(buffer_free, OUTPUT_PIPE, "free words with 32 records held");
    take_words(15 - OUTPUT_PIPE);
    wait_cycles(20);
    expect_equal(buffer_free, 15, "free words after some taken");
    total_before = drop_total;
    send_subgate(232, 0);
    wait_cycles(60);
    expect_equal(drop_total - total_before, 1, "record dropped with 15 words free");
    take_words(1);
    wait_cycles(20);
    expect_equal(buffer_free, 16, "free words after one more taken");
    send_subgate(233, 0);
    wait_cycles(60);
    expect_equal(drop_total - total_before, 1, "record written with 16 words free");
    expect_equal(buffer_free, 0, "buffer full after it");
    ready_percent = 100;
    wait_drained();
    expect_equal(subgates_received - received_before, 33, "records kept at the threshold");
    expect_equal(drops_seen - drops_before, 1, "drop reported at the threshold");
  endtask

  // Table records wait when the buffer is full, and none is lost
  task automatic test_tables_wait();
    int received_before;
    received_before = tables_received;
    ready_percent = 0;
    gap_percent = 0;
    for (int c = 0; c < 4; c++) begin
      send_table(c, KIND_HISTOGRAM);
    end
    wait_cycles(2000);
    if (u_readout.stored_words < 500) begin
      fail("buffer did not fill with table words");
    end
    if (send_queue[0].size() + send_queue[1].size() == 0) begin
      fail("senders were not held back by the full buffer");
    end
    ready_percent = 100;
    wait_drained();
    expect_equal(tables_received - received_before, 4, "table records after the stall");
  endtask

  initial begin
    errors = 0;
    reset = 1'b1;
    run_start = 1'b0;
    res_ready = 1'b0;
    ready_percent = 0;
    gap_percent = 0;
    for (int ch = 0; ch < 2; ch++) begin
      hop_valid[ch] = 1'b0;
      hop_last[ch] = 1'b0;
      hop_data[ch] = 64'd0;
      sender_ready_q[ch] = 1'b0;
    end
    held_check = 1'b0;
    restart_flags_sent = 0;
    restart_channel = -1;
    restarted_pulses = 0;
    dropped_pulses = 0;
    subgate_done_pulses = 0;
    table_done_pulses = 0;
    tables_sent = 0;
    last_index = -1;
    subgates_received = 0;
    tables_received = 0;
    drops_seen = 0;
    words_received = 0;
    repeat (5) @(posedge clk);
    reset <= #1 1'b0;
    repeat (5) @(posedge clk);

    $display("%0.1f us: test_subgates", $realtime / 1000.0);
    test_subgates();
    $display("%0.1f us: test_restart", $realtime / 1000.0);
    test_restart();
    $display("%0.1f us: test_tables", $realtime / 1000.0);
    test_tables();
    $display("%0.1f us: test_stream", $realtime / 1000.0);
    test_stream();
    $display("%0.1f us: test_full_buffer", $realtime / 1000.0);
    test_full_buffer();
    $display("%0.1f us: test_drop_threshold", $realtime / 1000.0);
    test_drop_threshold();
    $display("%0.1f us: test_tables_wait", $realtime / 1000.0);
    test_tables_wait();

    // Two chains can deliver restarted windows on one edge, which makes one event
    if (restarted_pulses > restart_flags_sent || restarted_pulses == 0) begin
      fail($sformatf("%0d RESTARTED events for %0d restarted windows", restarted_pulses, restart_flags_sent));
    end
    expect_equal(subgate_done_pulses, 60 + 5 + 50 + 34, "sub-gate records written or dropped");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
