// Unit testbench of the histogram banks against an in-bench model
//
// Inputs change and outputs are sampled at the falling edge, so that every
// simulator orders them the same against the rising edge.
`timescale 1ns/1ps

module histogram_unit_tb;
  import mda_pkg::*;

  localparam int BINS = 1 << HIST_BIN_BITS;
  localparam logic [HIST_COUNT_BITS-1:0] FULL = '1;

  logic                          clk;
  logic                          reset;
  logic                          test_enable;
  logic [LANES-1:0]              ts_valid_q;
  logic [TIME_BITS*LANES-1:0]    ts_time_q;
  logic                          subgate_start;
  logic                          run_first;
  logic [HIST_OFFSET_BITS-1:0]   hist_offset;
  logic [4:0]                    hist_shift;
  logic                          clear_start;
  logic                          clear_busy;
  logic                          hist_read_valid;
  logic [HIST_BIN_BITS-1:0]      hist_read_bin;
  logic                          hist_read_data_valid;
  logic [HIST_SUM_BITS-1:0]      hist_read_data;
  logic                          busy;

  histogram_unit dut (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .ts_valid_q(ts_valid_q),
    .ts_time_q(ts_time_q),
    .subgate_start(subgate_start),
    .run_first(run_first),
    .hist_offset(hist_offset),
    .hist_shift(hist_shift),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .hist_read_valid(hist_read_valid),
    .hist_read_bin(hist_read_bin),
    .hist_read_data_valid(hist_read_data_valid),
    .hist_read_data(hist_read_data),
    .busy(busy)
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

  // Model state
  longint unsigned        expected [LANES][BINS];
  logic [TIME_BITS-1:0]   model_last;
  bit                     model_last_valid;
  logic [TIME_BITS-1:0]   stream_time;
  bit                     stream_started;
  int                     errors;
  int                     hits_total;

  // Watchdog
  initial begin
    #(period_ns * 2000000.0);
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic int model_bin(logic [TIME_BITS-1:0] period, logic [HIST_OFFSET_BITS-1:0] offset, logic [4:0] shift);
    logic [TIME_BITS-1:0] scaled;
    if (period < TIME_BITS'(offset)) begin
      return 0;
    end
    scaled = (period - TIME_BITS'(offset)) >> shift;
    if (scaled > 255) begin
      return 255;
    end
    return int'(scaled);
  endfunction

  function automatic void model_count(int lane, int bin);
    if (expected[lane][bin] < longint'(FULL)) begin
      expected[lane][bin] = expected[lane][bin] + 1;
    end
    hits_total = hits_total + 1;
  endfunction

  // Predecessor rule of the specification, applied to one cycle
  function automatic void model_cycle(logic [LANES-1:0] valid, logic [TIME_BITS*LANES-1:0] times, bit run_start,
                                      logic [HIST_OFFSET_BITS-1:0] offset, logic [4:0] shift);
    logic [TIME_BITS-1:0] predecessor;
    logic [TIME_BITS-1:0] event_time;
    bit has_predecessor;
    bit last_usable;
    last_usable = model_last_valid && !run_start;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane]) begin
        event_time = times[lane*TIME_BITS +: TIME_BITS];
        has_predecessor = 0;
        for (int lower = 0; lower < lane; lower++) begin
          if (valid[lower]) begin
            predecessor = times[lower*TIME_BITS +: TIME_BITS];
            has_predecessor = 1;
          end
        end
        if (!has_predecessor && last_usable) begin
          predecessor = model_last;
          has_predecessor = 1;
        end
        if (has_predecessor) begin
          model_count(lane, model_bin(event_time - predecessor, offset, shift));
        end
      end
    end
    if (|valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid[lane]) begin
          model_last = times[lane*TIME_BITS +: TIME_BITS];
        end
      end
      model_last_valid = 1;
    end else if (run_start) begin
      model_last_valid = 0;
    end
  endfunction

  // A period that falls into the wanted bin under the present setting
  function automatic logic [TIME_BITS-1:0] period_for(int bin);
    logic [TIME_BITS-1:0] step;
    logic [TIME_BITS-1:0] spread;
    logic [TIME_BITS-1:0] period;
    step = TIME_BITS'(1) << hist_shift;
    spread = TIME_BITS'({$urandom, $urandom}) % step;
    if (bin == 0 && hist_offset > 1 && ($urandom % 2 == 0)) begin
      period = 1 + TIME_BITS'($urandom % (hist_offset - 1));
    end else if (bin == 255) begin
      period = TIME_BITS'(hist_offset) + (TIME_BITS'(255) << hist_shift) + spread * TIME_BITS'(1 + $urandom % 3);
    end else begin
      period = TIME_BITS'(hist_offset) + (TIME_BITS'(bin) << hist_shift) + spread;
    end
    if (period == 0) begin
      period = 1;
    end
    return period;
  endfunction

  // One cycle at the inputs; a negative bin leaves the lane empty
  task automatic drive_cycle(int slot_bins [LANES], bit start, bit first);
    drive_cycle_with(slot_bins, start, first, hist_offset, hist_shift, hist_offset, hist_shift);
  endtask

  // The same, with a setting driven in this cycle and the one that the model
  // applies to these events
  task automatic drive_cycle_with(int slot_bins [LANES], bit start, bit first,
                                  logic [HIST_OFFSET_BITS-1:0] drive_offset, logic [4:0] drive_shift,
                                  logic [HIST_OFFSET_BITS-1:0] model_offset, logic [4:0] model_shift);
    logic [LANES-1:0] valid;
    logic [TIME_BITS*LANES-1:0] times;
    valid = '0;
    times = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_bins[lane] >= 0) begin
        valid[lane] = 1'b1;
        if (stream_started) begin
          stream_time = stream_time + period_for(slot_bins[lane]);
        end else begin
          stream_time = stream_time + TIME_BITS'($urandom % 1000);
          stream_started = 1;
        end
        times[lane*TIME_BITS +: TIME_BITS] = stream_time;
      end else begin
        times[lane*TIME_BITS +: TIME_BITS] = TIME_BITS'({$urandom, $urandom});
      end
    end
    @(negedge clk);
    hist_offset = drive_offset;
    hist_shift = drive_shift;
    ts_valid_q = valid;
    ts_time_q = times;
    subgate_start = start;
    run_first = first;
    model_cycle(valid, times, start && first, model_offset, model_shift);
  endtask

  task automatic idle_cycles(int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      ts_valid_q = '0;
      ts_time_q = TIME_BITS*LANES'({$urandom, $urandom, $urandom, $urandom});
      subgate_start = 1'b0;
      run_first = 1'b0;
    end
  endtask

  // A run starts with a strobe cycle that may already carry timestamps.
  task automatic start_run(logic [LANES-1:0] valid);
    int slot_bins [LANES];
    stream_started = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_bins[lane] = valid[lane] ? int'($urandom % 8) : -1;
    end
    drive_cycle(slot_bins, 1'b1, 1'b1);
  endtask

  task automatic wait_idle();
    int count;
    idle_cycles(1);
    count = 0;
    while (busy) begin
      idle_cycles(1);
      count++;
      if (count > 40) begin
        $error("busy held for %0d cycles after the last timestamp", count);
        errors++;
        return;
      end
    end
    idle_cycles(2);
  endtask

  // Read every bin through the port, one request a cycle, and compare the lane sums
  task automatic check_port(string label);
    longint unsigned sum;
    longint unsigned total;
    int answered;
    int received;
    received = 0;
    for (int step = 0; step < BINS + HIST_READ_LATENCY + 2; step++) begin
      @(negedge clk);
      answered = step - HIST_READ_LATENCY;
      if (answered >= 0 && answered < BINS) begin
        if (!hist_read_data_valid) begin
          $error("%s: no read data for bin %0d", label, answered);
          errors++;
        end else begin
          sum = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            sum = sum + expected[lane][answered];
          end
          if (longint'(hist_read_data) != sum) begin
            $error("%s: bin %0d reads %0d, expected %0d", label, answered, hist_read_data, sum);
            errors++;
          end
          received++;
        end
      end else if (hist_read_data_valid) begin
        $error("%s: read data without a request", label);
        errors++;
      end
      if (step < BINS) begin
        hist_read_valid = 1'b1;
        hist_read_bin = HIST_BIN_BITS'(step);
      end else begin
        hist_read_valid = 1'b0;
        hist_read_bin = HIST_BIN_BITS'($urandom);
      end
    end
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        total = total + expected[lane][bin];
      end
    end
    $display("%s: %0d bins read, %0d counts in all", label, received, total);
  endtask

  // Each bank bin by bin, through the macro model
  event check_banks;
  event banks_checked;
  event preload;
  int preload_bin;
  logic [HIST_COUNT_BITS-1:0] preload_value;
  int bank_errors;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    always @(check_banks) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (longint'(dut.g_lane[lane].u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin]) != expected[lane][bin]) begin
          $error("lane %0d bin %0d holds %0d, expected %0d", lane, bin,
                 dut.g_lane[lane].u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin], expected[lane][bin]);
          bank_errors++;
        end
      end
    end

    always @(preload) begin
      dut.g_lane[lane].u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[preload_bin] = preload_value;
      expected[lane][preload_bin] = longint'(preload_value);
    end
  end

  task automatic check_all(string label);
    bank_errors = 0;
    -> check_banks;
    #0.01;
    errors = errors + bank_errors;
    check_port(label);
  endtask

  task automatic clear_banks();
    int count;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    count = 0;
    @(negedge clk);
    while (clear_busy) begin
      @(negedge clk);
      count++;
    end
    if (count < BINS - 1 || count > BINS + 4) begin
      $error("clear_busy lasted %0d cycles", count);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        expected[lane][bin] = 0;
      end
    end
    idle_cycles(2);
  endtask

  // Back-to-back bin patterns on one lane: X X, X Y X, X Y Z X, X Y Z W X and longer
  task automatic pattern_run(int lane, int gap);
    int slot_bins [LANES];
    int pattern [$];
    int x;
    int y;
    int z;
    int w;
    start_run(LANES'(1) << lane);
    for (int round = 0; round < 24; round++) begin
      x = 1 + int'($urandom % 253);
      y = (x + 1 + int'($urandom % 3)) % 256;
      z = (y + 7) % 256;
      w = (z + 11) % 256;
      pattern.delete();
      case (round % 6)
        0: pattern = '{x, x};
        1: pattern = '{x, y, x};
        2: pattern = '{x, y, z, x};
        3: pattern = '{x, y, z, w, x};
        4: pattern = '{x, x, x, y, x, y, z, x, x};
        default: pattern = '{x, y, z, w, 0, 255, x, 0, 0, 255, 255};
      endcase
      foreach (pattern[index]) begin
        for (int other = 0; other < LANES; other++) begin
          slot_bins[other] = -1;
        end
        slot_bins[lane] = pattern[index];
        drive_cycle(slot_bins, 1'b0, 1'b0);
        if (gap > 0) begin
          idle_cycles(gap);
        end
      end
      idle_cycles(int'($urandom % 3));
    end
    wait_idle();
  endtask

  // Every lane valid in every cycle, each with its own pattern
  task automatic all_lane_pattern_run();
    int slot_bins [LANES];
    int base [LANES];
    int shape;
    start_run('1);
    for (int round = 0; round < 40; round++) begin
      shape = round % 5;
      for (int lane = 0; lane < LANES; lane++) begin
        base[lane] = int'($urandom % 256);
      end
      for (int step = 0; step < 5; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          case (shape)
            0: slot_bins[lane] = base[lane];
            1: slot_bins[lane] = (step % 2 == 0) ? base[lane] : (base[lane] + 1) % 256;
            2: slot_bins[lane] = (step % 3 == 0) ? base[lane] : (base[lane] + step) % 256;
            3: slot_bins[lane] = (step % 4 == 0) ? base[lane] : (base[lane] + 3 * step) % 256;
            default: slot_bins[lane] = (step == 0 || step == 4) ? base[lane] : (base[lane] + 5 * step) % 256;
          endcase
        end
        drive_cycle(slot_bins, 1'b0, 1'b0);
      end
    end
    wait_idle();
  endtask

  // Random valid patterns over a few slot_bins, so that repeats are frequent
  task automatic random_run(int cycles, int density);
    int slot_bins [LANES];
    int palette [4];
    for (int index = 0; index < 4; index++) begin
      palette[index] = int'($urandom % 256);
    end
    start_run(LANES'($urandom));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'($urandom % 100) < density) begin
          case ($urandom % 10)
            0: slot_bins[lane] = int'($urandom % 256);
            1: slot_bins[lane] = 255;
            2: slot_bins[lane] = 0;
            default: slot_bins[lane] = palette[$urandom % 4];
          endcase
        end else begin
          slot_bins[lane] = -1;
        end
      end
      drive_cycle(slot_bins, 1'b0, 1'b0);
    end
    wait_idle();
  endtask

  // Sparse traffic: one event in many cycles, and alternating lane counts
  task automatic sparse_run();
    int slot_bins [LANES];
    start_run('0);
    for (int cycle = 0; cycle < 300; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_bins[lane] = -1;
      end
      if (cycle % 15 == 0) begin
        slot_bins[$urandom % LANES] = int'($urandom % 16);
      end else if (cycle > 150 && cycle % 2 == 0) begin
        slot_bins[0] = int'($urandom % 16);
        slot_bins[LANES-1] = int'($urandom % 16);
      end else if (cycle > 150) begin
        slot_bins[$urandom % LANES] = int'($urandom % 16);
      end
      drive_cycle(slot_bins, 1'b0, 1'b0);
    end
    wait_idle();
  endtask

  // Offset and shift written during a run. The bench knows where the bank
  // pipeline reads them: the offset one cycle after the event's input cycle
  // and the shift three cycles after, so each event has one exact bin.
  task automatic setting_run(int cycles);
    logic [HIST_OFFSET_BITS-1:0] plan_offset [];
    logic [4:0] plan_shift [];
    logic [HIST_OFFSET_BITS-1:0] offsets [4];
    int slot_bins [LANES];
    offsets = '{32'h0000_0400, 32'h0010_0000, 32'h0123_4000, 32'h00FF_FC00};
    plan_offset = new[cycles + 4];
    plan_shift = new[cycles + 4];
    plan_offset[0] = hist_offset;
    plan_shift[0] = hist_shift;
    for (int cycle = 1; cycle < cycles + 4; cycle++) begin
      plan_offset[cycle] = ($urandom % 5 == 0) ? offsets[$urandom % 4] : plan_offset[cycle-1];
      plan_shift[cycle] = ($urandom % 5 == 0) ? 5'(12 + $urandom % 10) : plan_shift[cycle-1];
    end
    start_run('0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_bins[lane] = ($urandom % 3 != 0) ? int'($urandom % 256) : -1;
      end
      drive_cycle_with(slot_bins, 1'b0, 1'b0, plan_offset[cycle], plan_shift[cycle], plan_offset[cycle+1], plan_shift[cycle+3]);
    end
    for (int cycle = cycles; cycle < cycles + 4; cycle++) begin
      @(negedge clk);
      hist_offset = plan_offset[cycle];
      hist_shift = plan_shift[cycle];
      ts_valid_q = '0;
    end
    wait_idle();
  endtask

  task automatic configure(logic [HIST_OFFSET_BITS-1:0] offset, logic [4:0] shift);
    @(negedge clk);
    hist_offset = offset;
    hist_shift = shift;
    @(negedge clk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    errors = 0;
    hits_total = 0;
    stream_time = TIME_BITS'(40'hFF_FFFF_0000);
    stream_started = 0;
    model_last_valid = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        expected[lane][bin] = 0;
      end
    end
    reset = 1'b1;
    test_enable = 1'b0;
    ts_valid_q = '0;
    ts_time_q = '0;
    subgate_start = 1'b0;
    run_first = 1'b0;
    hist_offset = '0;
    hist_shift = '0;
    clear_start = 1'b0;
    hist_read_valid = 1'b0;
    hist_read_bin = '0;
    repeat (3) @(negedge clk);
    if ($isunknown({busy, clear_busy, hist_read_data_valid})) begin
      $error("control outputs unknown in reset");
      errors++;
    end
    reset = 1'b0;
    idle_cycles(2);

    // Tables start cleared
    clear_banks();
    check_all("after first clear");

    // Bin patterns on every lane, back to back and with one and two empty cycles
    configure(32'd1000, 5'd4);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int gap = 0; gap < 3; gap++) begin
        pattern_run(lane, gap);
      end
    end
    check_all("single-lane patterns");

    configure(32'd0, 5'd0);
    all_lane_pattern_run();
    check_all("all-lane patterns");

    // Random valid patterns under several settings; counts build up over runs
    configure(32'd300, 5'd2);
    random_run(400, 90);
    configure(32'hFFFF_FFFF, 5'd31);
    random_run(300, 60);
    configure(32'd77, 5'd9);
    random_run(300, 30);
    sparse_run();
    check_all("random and sparse traffic");

    // Setting changed while events are in the pipeline
    configure(32'h0000_0400, 5'd14);
    setting_run(600);
    check_all("setting changes during a run");

    // Saturation at the top count, reached through the forwarding paths
    clear_banks();
    configure(32'd0, 5'd3);
    preload_bin = 9;
    preload_value = FULL - 2;
    -> preload;
    #0.01;
    preload_bin = 10;
    preload_value = FULL - 1;
    -> preload;
    #0.01;
    for (int lane = 0; lane < LANES; lane++) begin
      int slot_bins [LANES];
      start_run(LANES'(1) << lane);
      for (int step = 0; step < 12; step++) begin
        for (int other = 0; other < LANES; other++) begin
          slot_bins[other] = -1;
        end
        slot_bins[lane] = (step % 3 == 2) ? 10 : 9;
        drive_cycle(slot_bins, 1'b0, 1'b0);
      end
      wait_idle();
    end
    check_all("saturation");

    // Clear after traffic
    clear_banks();
    check_all("after clear");

    if (errors == 0) begin
      $display("%0d hits counted", hits_total);
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
