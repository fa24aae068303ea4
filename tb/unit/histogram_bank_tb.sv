// Unit testbench of one histogram bank: counts, forwarding and SRAM accesses
//
// Inputs change and outputs are sampled at the falling edge. The bench counts
// the SRAM's read and write enables against the access rule of the RTL under
// test: +skip=stages for a bank that reads only when no address, flight or
// capture stage holds a valid hit of the bin and writes only the last hit of a
// run, +skip=capture for one that skips only the read that meets the write of
// the hit in capture.
`timescale 1ns/1ps

module histogram_bank_tb;
  import mda_pkg::*;

  localparam int BINS = 1 << HIST_BIN_BITS;
  localparam int TABLE_READ_LATENCY = 3;
  localparam logic [HIST_COUNT_BITS-1:0] FULL = '1;

  logic                        clk;
  logic                        reset;
  logic                        bin_valid;
  logic [HIST_BIN_BITS-1:0]    bin;
  logic                        read_request;
  logic [HIST_BIN_BITS-1:0]    read_bin;
  logic [HIST_COUNT_BITS-1:0]  read_data;
  logic                        clear_write;
  logic [HIST_BIN_BITS-1:0]    clear_bin;
  logic                        busy;
  logic                        active;

  histogram_bank dut (
    .clk(clk),
    .reset(reset),
    .bin_valid(bin_valid),
    .bin(bin),
    .read_request(read_request),
    .read_bin(read_bin),
    .read_data(read_data),
    .clear_write(clear_write),
    .clear_bin(clear_bin),
    .busy(busy),
    .active(active)
  );

  // Clock
  real period_ns = 6.667;

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Model state
  longint unsigned  expected [BINS];
  int               history [4];
  bit               stage_skip;
  int               errors;
  int               hits_total;
  longint           reads_expected;
  longint           writes_expected;

  // SRAM accesses as issued
  longint           reads_seen;
  longint           writes_seen;
  int               bin_writes [BINS];

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      if (dut.u_sram.read_enable === 1'b1) begin
        reads_seen++;
      end
      if (dut.u_sram.write_enable === 1'b1) begin
        writes_seen++;
        bin_writes[dut.u_sram.write_address]++;
      end
    end
  end

  // One cycle of hits: bin number, or -1 for none
  // The read of the entering hit and the write of the hit one cycle older are
  // expected by the rule under test, from the hits of the cycles around them.
  task automatic drive(int hit_bin);
    bit forwarded;
    @(negedge clk);
    bin_valid = (hit_bin >= 0);
    bin = (hit_bin >= 0) ? HIST_BIN_BITS'(hit_bin) : '0;
    for (int age = 3; age > 0; age--) begin
      history[age] = history[age - 1];
    end
    history[0] = hit_bin;

    if (hit_bin >= 0) begin
      forwarded = 0;
      if (stage_skip) begin
        for (int age = 1; age <= 3; age++) begin
          forwarded |= (history[age] == hit_bin);
        end
      end else begin
        forwarded = (history[3] == hit_bin);
      end
      if (!forwarded) begin
        reads_expected++;
      end
      if (expected[hit_bin] < longint'(FULL)) begin
        expected[hit_bin]++;
      end
      hits_total++;
    end

    if (history[1] >= 0 && !(stage_skip && history[0] == history[1])) begin
      writes_expected++;
    end
  endtask

  task automatic idle(int cycles);
    for (int step = 0; step < cycles; step++) begin
      drive(-1);
    end
  endtask

  task automatic wait_idle();
    drive(-1);
    while (busy) begin
      drive(-1);
    end
  endtask

  task automatic clear_table();
    wait_idle();
    for (int index = 0; index < BINS; index++) begin
      @(negedge clk);
      clear_write = 1'b1;
      clear_bin = HIST_BIN_BITS'(index);
      expected[index] = 0;
    end
    @(negedge clk);
    clear_write = 1'b0;
    writes_expected += BINS;
  endtask

  task automatic check_accesses(string label);
    if (reads_seen != reads_expected || writes_seen != writes_expected) begin
      $error("%s: SRAM reads %0d, writes %0d; expected %0d and %0d", label, reads_seen, writes_seen,
             reads_expected, writes_expected);
      errors++;
    end
  endtask

  // Table read of every bin, one a cycle from the first idle cycle on
  task automatic dump(string label);
    int wrong;
    wrong = 0;
    wait_idle();
    for (int step = 0; step < BINS + TABLE_READ_LATENCY; step++) begin
      @(negedge clk);
      if (step >= TABLE_READ_LATENCY && longint'(read_data) != expected[step - TABLE_READ_LATENCY]) begin
        if (wrong < 4) begin
          $error("%s: bin %0d reads %0d, expected %0d", label, step - TABLE_READ_LATENCY, read_data,
                 expected[step - TABLE_READ_LATENCY]);
        end
        wrong++;
      end
      read_request = (step < BINS);
      read_bin = HIST_BIN_BITS'(step);
    end
    @(negedge clk);
    read_request = 1'b0;
    reads_expected += BINS;
    idle(2);
    errors += wrong;
    check_accesses(label);
    $display("%s: %0d bins checked, %0d SRAM reads and %0d writes so far", label, BINS, reads_seen, writes_seen);
  endtask

  task automatic start_writes();
    wait_idle();
    for (int index = 0; index < BINS; index++) begin
      bin_writes[index] = 0;
    end
  endtask

  initial begin
    string rule;
    int run_bin;
    int random_bin;

    if (!$value$plusargs("skip=%s", rule)) begin
      rule = "stages";
    end
    stage_skip = (rule == "stages");
    $display("access rule: %s", rule);

    reset = 1'b1;
    bin_valid = 1'b0;
    bin = '0;
    read_request = 1'b0;
    read_bin = '0;
    clear_write = 1'b0;
    clear_bin = '0;
    errors = 0;
    hits_total = 0;
    reads_expected = 0;
    writes_expected = 0;
    reads_seen = 0;
    writes_seen = 0;
    for (int age = 0; age < 4; age++) begin
      history[age] = -1;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    clear_table();
    dump("after clear");

    // Same bin after a gap: bin 0, then bin 40, then bin 0 again twenty
    // cycles after the first. No stage holds bin 0 when it returns, so its
    // count must come from the SRAM.
    drive(0);
    drive(40);
    idle(18);
    drive(0);
    idle(6);
    drive(5);
    drive(5);
    idle(30);
    drive(5);
    drive(6);
    drive(7);
    idle(25);
    drive(7);
    drive(6);
    dump("same bin after a gap");

    // Matches one, two, three and four ahead, back to back and across idle
    // cycles
    drive(10);
    drive(10);
    idle(5);
    drive(11);
    drive(12);
    drive(11);
    idle(5);
    drive(13);
    drive(14);
    drive(15);
    drive(13);
    idle(5);
    drive(16);
    drive(17);
    drive(18);
    drive(19);
    drive(16);
    idle(5);
    drive(20);
    idle(1);
    drive(20);
    idle(5);
    drive(21);
    idle(2);
    drive(21);
    idle(5);
    drive(22);
    idle(3);
    drive(22);
    idle(5);
    drive(23);
    drive(24);
    idle(1);
    drive(23);
    dump("matches one to four ahead");

    // A run of one bin is written once, by its last hit
    run_bin = 30;
    start_writes();
    for (int step = 0; step < 8; step++) begin
      drive(run_bin);
    end
    drive(31);
    drive(run_bin);
    wait_idle();
    if (bin_writes[run_bin] != (stage_skip ? 2 : 9)) begin
      $error("run of bin %0d: %0d SRAM writes, expected %0d", run_bin, bin_writes[run_bin], stage_skip ? 2 : 9);
      errors++;
    end
    if (bin_writes[31] != 1) begin
      $error("bin 31: %0d SRAM writes, expected 1", bin_writes[31]);
      errors++;
    end
    dump("run of one bin");

    // Saturation within a run, from a count near the top
    wait_idle();
    dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[50] = FULL - 2;
    expected[50] = longint'(FULL - 2);
    for (int step = 0; step < 5; step++) begin
      drive(50);
    end
    drive(51);
    drive(50);
    dump("saturation");

    // Workload-like traffic on eight bins with random gaps, dumped as soon as
    // the bank is idle
    for (int step = 0; step < 4000; step++) begin
      random_bin = ($urandom_range(0, 99) < 80) ? 82 + int'($urandom_range(0, 7)) : -1;
      drive(random_bin);
    end
    dump("random traffic");

    // Sparse traffic on two bins
    for (int step = 0; step < 4000; step++) begin
      random_bin = ($urandom_range(0, 99) < 25) ? 100 + int'($urandom_range(0, 1)) : -1;
      drive(random_bin);
    end
    dump("sparse traffic");

    clear_table();
    dump("clear after traffic");

    $display("%0d hits, %0d SRAM reads and %0d writes", hits_total, reads_seen, writes_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
