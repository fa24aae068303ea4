// Unit testbench of the event lanes and sub-gate record against an in-bench model
//
// Outputs are sampled at the falling edge and inputs change a quarter period
// later, so that every simulator orders both the same against the rising edge.
`timescale 1ns/1ps

module event_lanes_tb;
  import mda_pkg::*;

  localparam int RECORD_LATENCY = 6;

  logic                          clk;
  logic                          reset;
  logic                          test_enable;
  logic [LANES-1:0]              ts_valid_q;
  logic [TIME_BITS*LANES-1:0]    ts_time_q;
  logic [COUNT_BITS*LANES-1:0]   ts_count_q;
  logic                          subgate_start;
  logic                          run_first;
  logic                          run_end;
  logic [7:0]                    subgate_bin;

  logic                          record_valid;
  logic [15:0]                   record_index;
  logic [7:0]                    record_bin;
  logic                          record_first;
  logic                          record_restart;
  logic [REC_S0_BITS-1:0]        record_s0;
  logic [REC_ST_BITS-1:0]        record_st;
  logic [REC_STT_BITS-1:0]       record_stt;
  logic [REC_SN_BITS-1:0]        record_sn;
  logic [REC_STN_BITS-1:0]       record_stn;
  logic [REC_DN_BITS-1:0]        record_dn;
  logic [REC_DT_BITS-1:0]        record_dt;
  logic [TIME_BITS-1:0]          record_time;
  logic                          busy;

  event_lanes dut (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .ts_valid_q(ts_valid_q),
    .ts_time_q(ts_time_q),
    .ts_count_q(ts_count_q),
    .subgate_start(subgate_start),
    .run_first(run_first),
    .run_end(run_end),
    .subgate_bin(subgate_bin),
    .record_valid(record_valid),
    .record_index(record_index),
    .record_bin(record_bin),
    .record_first(record_first),
    .record_restart(record_restart),
    .record_s0(record_s0),
    .record_st(record_st),
    .record_stt(record_stt),
    .record_sn(record_sn),
    .record_stn(record_stn),
    .record_dn(record_dn),
    .record_dt(record_dt),
    .record_time(record_time),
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

  // Watchdog
  initial begin
    #(period_ns * 3000000.0);
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  typedef struct {
    longint unsigned  due;
    int               index;
    int               bin;
    bit               first;
    bit               restart;
    longint unsigned  s0;
    longint unsigned  st;
    longint unsigned  stt;
    longint unsigned  sn;
    longint unsigned  stn;
    longint unsigned  dn;
    longint unsigned  dt;
    longint unsigned  time_ref;
  } record_t;

  record_t                expected [$];
  int                     errors;
  int                     records_seen;
  int                     restarts_seen;
  int                     empty_seen;
  longint unsigned        largest_s0;
  longint unsigned        tick;

  // Model of the specification's lane sums
  bit                     model_running;
  int                     model_index;
  int                     model_bin;
  bit                     model_first;
  bit                     model_own;
  bit                     model_previous_valid;
  logic [TIME_BITS-1:0]   model_time;
  logic [COUNT_BITS-1:0]  model_count;
  logic [TIME_BITS-1:0]   model_previous_time;
  logic [COUNT_BITS-1:0]  model_previous_count;
  longint unsigned        model_s0;
  longint unsigned        model_st;
  longint unsigned        model_stt;
  longint unsigned        model_sn;
  longint unsigned        model_stn;

  // Timestamp stream; a forced time sets the next timestamp exactly
  logic [TIME_BITS-1:0]   stream_time;
  logic [COUNT_BITS-1:0]  stream_count;
  bit                     force_next;
  logic [TIME_BITS-1:0]   forced_time;

  function automatic longint unsigned field(longint unsigned value, int bits);
    if (bits >= 64) begin
      return value;
    end
    return value & ((64'd1 << bits) - 1);
  endfunction

  function automatic void model_close();
    record_t entry;
    logic [TIME_BITS-1:0] time_step;
    logic [COUNT_BITS-1:0] count_step;
    bit stepped;
    stepped = model_own && model_previous_valid;
    time_step = stepped ? model_time - model_previous_time : '0;
    count_step = stepped ? model_count - model_previous_count : '0;
    entry.due = tick + RECORD_LATENCY;
    entry.index = model_index;
    entry.bin = model_bin;
    entry.first = model_first;
    entry.restart = !model_first && (time_step >= (TIME_BITS'(1) << REC_DT_BITS));
    entry.s0 = model_s0;
    entry.st = model_st;
    entry.stt = model_stt;
    entry.sn = model_sn;
    entry.stn = model_stn;
    entry.dn = longint'(count_step);
    entry.dt = field(longint'(time_step), REC_DT_BITS);
    entry.time_ref = longint'(model_time);
    expected.push_back(entry);
    if (model_s0 == 0) begin
      empty_seen++;
    end
    model_previous_valid = model_previous_valid || model_own;
    model_previous_time = model_time;
    model_previous_count = model_count;
  endfunction

  function automatic void model_cycle(logic [LANES-1:0] valid, logic [TIME_BITS*LANES-1:0] times,
                                      logic [COUNT_BITS*LANES-1:0] counts, bit start, bit first, bit finish, int bin);
    longint unsigned tau;
    longint unsigned nu;
    if (start) begin
      if (!first) begin
        model_close();
      end
      model_index = first ? 0 : (model_index + 1) % 65536;
      model_bin = bin;
      model_first = first;
      model_own = 0;
      if (first) begin
        model_previous_valid = 0;
        model_time = '0;
        model_count = '0;
      end
      model_s0 = 0;
      model_st = 0;
      model_stt = 0;
      model_sn = 0;
      model_stn = 0;
      model_running = 1;
    end
    if (finish) begin
      model_close();
      model_running = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane]) begin
        if (!model_own) begin
          model_time = times[lane*TIME_BITS +: TIME_BITS];
          model_count = counts[lane*COUNT_BITS +: COUNT_BITS];
          model_own = 1;
        end
        tau = longint'(TAU_BITS'(times[lane*TIME_BITS +: TIME_BITS] - model_time));
        nu = longint'(COUNT_BITS'(counts[lane*COUNT_BITS +: COUNT_BITS] - model_count));
        model_s0 = model_s0 + 1;
        model_st = model_st + tau;
        model_stt = model_stt + tau * tau;
        model_sn = model_sn + nu;
        model_stn = model_stn + tau * nu;
      end
    end
  endfunction

  // Record check at every falling edge
  always @(negedge clk) begin
    record_t entry;
    tick = tick + 1;
    if (record_valid) begin
      if (expected.size() == 0) begin
        $error("record %0d without a closed sub-gate", record_index);
        errors++;
      end else begin
        entry = expected.pop_front();
        records_seen++;
        if (entry.s0 > largest_s0) begin
          largest_s0 = entry.s0;
        end
        if (entry.restart) begin
          restarts_seen++;
        end
        if (tick != entry.due) begin
          $error("record %0d at tick %0d, due at %0d", entry.index, tick, entry.due);
          errors++;
        end
        if (record_index != 16'(entry.index) || record_bin != 8'(entry.bin) || record_first != entry.first
            || record_restart != entry.restart) begin
          $error("record %0d: index %0d bin %0d first %0d restart %0d, expected %0d %0d %0d %0d", entry.index,
                 record_index, record_bin, record_first, record_restart, entry.index, entry.bin, entry.first, entry.restart);
          errors++;
        end
        if (longint'(record_s0) != field(entry.s0, REC_S0_BITS) || longint'(record_st) != field(entry.st, REC_ST_BITS)
            || longint'(record_stt) != field(entry.stt, REC_STT_BITS) || longint'(record_sn) != field(entry.sn, REC_SN_BITS)
            || longint'(record_stn) != field(entry.stn, REC_STN_BITS)) begin
          $error("record %0d sums: S0 %0d St %0d Stt %0d Sn %0d Stn %0d, expected %0d %0d %0d %0d %0d", entry.index,
                 record_s0, record_st, record_stt, record_sn, record_stn,
                 entry.s0, entry.st, entry.stt, entry.sn, entry.stn);
          errors++;
        end
        if (longint'(record_dn) != entry.dn || longint'(record_dt) != entry.dt || longint'(record_time) != entry.time_ref) begin
          $error("record %0d: dn %0d dt %0d time %0h, expected %0d %0d %0h", entry.index,
                 record_dn, record_dt, record_time, entry.dn, entry.dt, entry.time_ref);
          errors++;
        end
      end
    end
  end

  // One input cycle. Each valid lane takes the next timestamp of the stream.
  task automatic drive_cycle(logic [LANES-1:0] valid, bit start, bit first, bit finish, int bin);
    logic [TIME_BITS*LANES-1:0] times;
    logic [COUNT_BITS*LANES-1:0] counts;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane] && force_next) begin
        stream_time = forced_time;
        stream_count = stream_count + COUNT_BITS'($urandom);
        force_next = 0;
        times[lane*TIME_BITS +: TIME_BITS] = stream_time;
        counts[lane*COUNT_BITS +: COUNT_BITS] = stream_count;
      end else if (valid[lane]) begin
        stream_time = stream_time + TIME_BITS'(1 + $urandom % 180);
        stream_count = stream_count + COUNT_BITS'($urandom % 4 == 0 ? $urandom % 5000 : $urandom % 40);
        times[lane*TIME_BITS +: TIME_BITS] = stream_time;
        counts[lane*COUNT_BITS +: COUNT_BITS] = stream_count;
      end else begin
        times[lane*TIME_BITS +: TIME_BITS] = TIME_BITS'({$urandom, $urandom});
        counts[lane*COUNT_BITS +: COUNT_BITS] = COUNT_BITS'($urandom);
      end
    end
    @(negedge clk);
    #(period_ns / 4.0);
    ts_valid_q = valid;
    ts_time_q = times;
    ts_count_q = counts;
    subgate_start = start;
    run_first = first;
    run_end = finish;
    subgate_bin = start ? 8'(bin) : 8'($urandom);
    model_cycle(valid, times, counts, start, first, finish, bin);
  endtask

  task automatic idle_cycles(int count);
    for (int index = 0; index < count; index++) begin
      drive_cycle('0, 1'b0, 1'b0, 1'b0, 0);
    end
  endtask

  // Valid pattern of one cycle in a given traffic style
  function automatic logic [LANES-1:0] pattern(int style, int cycle, int length);
    logic [LANES-1:0] valid;
    valid = '0;
    case (style)
      0: valid = '1;
      1: valid = LANES'($urandom);
      2: valid = (cycle % 15 == 0) ? (LANES'(1) << ($urandom % LANES)) : '0;
      3: valid = (cycle % 2 == 0) ? LANES'(2 ** LANES - 1) : LANES'(1) << ($urandom % LANES);
      4: valid = '0;
      5: valid = (cycle == 0) ? '1 : '0;
      6: valid = (cycle == length - 1) ? '1 : '0;
      7: valid = (cycle > length - 20) ? LANES'($urandom) : '0;
      default: valid = ($urandom % 8 == 0) ? LANES'($urandom) : '0;
    endcase
    return valid;
  endfunction

  // A whole run of sub-gates, each at least 128 cycles long
  task automatic run(int subgates, int style_mix, int step_case, int fixed_length = 0);
    int length;
    int style;
    int bin;
    logic [LANES-1:0] valid;
    bin = int'($urandom % 256);
    for (int subgate = 0; subgate < subgates; subgate++) begin
      length = (fixed_length > 0) ? fixed_length : 128 + int'($urandom % 130);
      style = (style_mix >= 0) ? style_mix : int'($urandom % 9);
      // A jump of the time before the sub-gate, so that its step to the
      // previous reference lands at or near the restart limit
      if (subgate > 1 && step_case > 0 && (model_own || model_previous_valid) && $urandom % 3 == 0) begin
        case ($urandom % 4)
          0: forced_time = model_time + TIME_BITS'((1 << REC_DT_BITS) - 1);
          1: forced_time = model_time + TIME_BITS'(1 << REC_DT_BITS);
          2: forced_time = stream_time + TIME_BITS'({$urandom, $urandom});
          default: forced_time = stream_time + TIME_BITS'($urandom % (1 << 21));
        endcase
        force_next = 1;
        style = 0;
      end
      for (int cycle = 0; cycle < length; cycle++) begin
        valid = pattern(style, cycle, length);
        drive_cycle(valid, cycle == 0, subgate == 0 && cycle == 0, 1'b0, bin);
      end
      bin = (bin + 1) % 256;
    end
    // Final strobe: no timestamp is accepted in its cycle
    drive_cycle('0, 1'b0, 1'b0, 1'b1, 0);
  endtask

  task automatic wait_drained();
    int count;
    count = 0;
    while (busy || expected.size() != 0) begin
      idle_cycles(1);
      count++;
      if (count > 40) begin
        $error("not drained %0d cycles after the final strobe", count);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    errors = 0;
    records_seen = 0;
    restarts_seen = 0;
    empty_seen = 0;
    largest_s0 = 0;
    tick = 0;
    stream_time = 40'hFF_FFF0_0000;
    stream_count = 24'hFF_F000;
    force_next = 0;
    model_running = 0;
    model_index = 0;
    model_previous_valid = 0;
    model_own = 0;
    model_time = '0;
    model_count = '0;
    reset = 1'b1;
    test_enable = 1'b0;
    ts_valid_q = '0;
    ts_time_q = '0;
    ts_count_q = '0;
    subgate_start = 1'b0;
    run_first = 1'b0;
    run_end = 1'b0;
    subgate_bin = '0;
    repeat (3) @(negedge clk);
    if ($isunknown({record_valid, busy})) begin
      $error("control outputs unknown in reset");
      errors++;
    end
    #(period_ns / 4.0);
    reset = 1'b0;
    idle_cycles(3);

    // Full rate across many strobes
    run(12, 0, 0);
    wait_drained();
    idle_cycles(5);

    // Longest sub-gates at full rate, for the widths of every sum
    run(2, 0, 0, SUBGATE_MAX_CYCLES);
    wait_drained();
    idle_cycles(5);

    // Every traffic style, with empty sub-gates and late references
    for (int style = 1; style < 9; style++) begin
      run(5, style, 0);
      wait_drained();
      idle_cycles(int'($urandom % 20));
    end

    // Steps at and around the restart limit, and wrap of time and count
    run(30, -1, 1);
    wait_drained();

    // A run that starts right after the final strobe of the one before
    run(4, 1, 0);
    idle_cycles(1);
    run(4, 0, 0);
    run(3, 6, 0);
    wait_drained();

    // Mixed styles at random
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      run(8, -1, 1);
      wait_drained();
    end

    // Reset in the middle of a sub-gate, then a clean run
    for (int cycle = 0; cycle < 200; cycle++) begin
      drive_cycle('1, cycle == 0, cycle == 0, 1'b0, 7);
    end
    @(negedge clk);
    #(period_ns / 4.0);
    reset = 1'b1;
    ts_valid_q = '0;
    subgate_start = 1'b0;
    run_first = 1'b0;
    run_end = 1'b0;
    repeat (2) @(negedge clk);
    #(period_ns / 4.0);
    reset = 1'b0;
    expected.delete();
    model_running = 0;
    if (record_valid) begin
      $error("record_valid after reset");
      errors++;
    end
    run(5, 0, 0);
    wait_drained();

    idle_cycles(10);
    if (expected.size() != 0) begin
      $error("%0d records missing", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("%0d records checked, %0d with a restart, %0d empty, largest S0 %0d", records_seen, restarts_seen, empty_seen, largest_s0);
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
