// Window pipeline testbench
//
// Records are made from generated timestamps the way the event lanes make
// them, or drawn at random over their full field widths, and fed at spacings
// from 128 cycles up. Every result is compared field by field with an exact
// computation in wide integers that sums each window directly from its
// records at their distances to the newest reference, as the specification
// defines the window sums. With +vectors=FILE the records and results are
// also written out for a comparison with the reference model.
`timescale 1ns / 1ps

module window_pipeline_tb;

  import mda_pkg::*;

  typedef logic signed [511:0] big_t;

  typedef struct {
    logic [REC_S0_BITS-1:0]   s0;
    logic [REC_ST_BITS-1:0]   st;
    logic [REC_STT_BITS-1:0]  stt;
    logic [REC_SN_BITS-1:0]   sn;
    logic [REC_STN_BITS-1:0]  stn;
    logic [REC_DN_BITS-1:0]   dn;
    logic [REC_DT_BITS-1:0]   dt;
    logic [TIME_BITS-1:0]     reference;
    logic [15:0]              index;
    logic [7:0]               bin;
    bit                       first;
    bit                       restart;
  } record_t;

  typedef struct {
    logic [15:0]  index;
    logic [7:0]   bin;
    logic [31:0]  freq_mantissa;
    logic [7:0]   freq_exponent;
    logic [31:0]  period_mantissa;
    logic [7:0]   period_exponent;
    logic [39:0]  t0;
    logic [21:0]  s0;
    logic [7:0]   flags;
    int           period_exponent_value;
  } result_t;

  typedef struct {
    logic [TIME_BITS-1:0]   time_value;
    logic [COUNT_BITS-1:0]  count;
  } stamp_t;

  // DUT ports
  logic                     clk;
  logic                     reset;
  logic                     subgate_start;
  logic                     run_first;
  logic [7:0]               window_length;
  logic                     record_valid;
  logic [15:0]              record_index;
  logic [7:0]               record_bin;
  logic                     record_first;
  logic                     record_restart;
  logic [REC_S0_BITS-1:0]   record_s0;
  logic [REC_ST_BITS-1:0]   record_st;
  logic [REC_STT_BITS-1:0]  record_stt;
  logic [REC_SN_BITS-1:0]   record_sn;
  logic [REC_STN_BITS-1:0]  record_stn;
  logic [REC_DN_BITS-1:0]   record_dn;
  logic [REC_DT_BITS-1:0]   record_dt;
  logic [TIME_BITS-1:0]     record_time;
  logic                     result_valid;
  logic [15:0]              result_index;
  logic [7:0]               result_bin;
  logic [31:0]              result_freq_mantissa;
  logic [7:0]               result_freq_exponent;
  logic [31:0]              result_period_mantissa;
  logic [7:0]               result_period_exponent;
  logic [39:0]              result_t0;
  logic [21:0]              result_s0;
  logic [7:0]               result_flags;
  logic                     busy;

  window_pipeline dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .subgate_start(subgate_start),
    .run_first(run_first),
    .window_length(window_length),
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
    .busy(busy)
  );

  initial begin
    clk = 1'b0;
    forever #3.333 clk = ~clk;
  end

  // Scoreboard
  result_t   expected [$];
  int        errors;
  int        results_seen;
  int        valid_seen;
  int        invalid_seen;
  int        restart_seen;
  int        filling_seen;
  int        negative_numerator_seen;
  int        small_s0_seen;
  int        zero_denominator_seen;
  longint    cycle;
  longint    record_cycles [$];
  longint    latency;
  longint    latency_first;
  int        vectors;
  string     vector_file;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Exact arithmetic
  function automatic big_t mask_of(input int bits);
    return (big_t'(1) <<< bits) - 1;
  endfunction

  function automatic big_t wrap(input big_t value, input int bits);
    return value & mask_of(bits);
  endfunction

  function automatic big_t to_signed(input big_t value, input int bits);
    big_t v;
    v = wrap(value, bits);
    if (v[bits-1]) begin
      v = v - (big_t'(1) <<< bits);
    end
    return v;
  endfunction

  function automatic int bit_length(input big_t value);
    for (int i = 510; i >= 0; i--) begin
      if (value[i]) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  function automatic big_t floor_div(input big_t a, input big_t b);
    big_t q;
    big_t r;
    q = a / b;
    r = a % b;
    if (r != 0 && a < 0) begin
      q = q - 1;
    end
    return q;
  endfunction

  function automatic int floor_log2(input big_t n, input big_t d);
    int e;
    bit below;
    e = bit_length(n) - bit_length(d);
    if (e >= 0) begin
      below = n < (d <<< e);
    end else begin
      below = (n <<< -e) < d;
    end
    return below ? e - 1 : e;
  endfunction

  function automatic big_t mantissa(input big_t n, input big_t d, input int e);
    int shift;
    shift = 31 - e;
    if (shift >= 0) begin
      return (n <<< shift) / d;
    end
    return n / (d <<< -shift);
  endfunction

  function automatic big_t scale(input big_t value, input int shift);
    if (shift >= 0) begin
      return value <<< shift;
    end
    return value >>> -shift;
  endfunction

  // Result of window k of a run, summed record by record
  function automatic result_t golden(ref record_t run [$], input int k, input int w, input int filled);
    big_t s0;
    big_t st;
    big_t stt;
    big_t sn;
    big_t stn;
    big_t d;
    big_t e;
    big_t nm;
    big_t dn;
    big_t nearest;
    big_t c;
    big_t t0;
    int start;
    int ef;
    int ep;
    big_t mf;
    big_t mp;
    bit valid;
    result_t r;

    start = k;
    while (start > 0 && !run[start].restart && !run[start].first && start > k - w + 1) begin
      start--;
    end

    s0 = 0;
    st = 0;
    stt = 0;
    sn = 0;
    stn = 0;
    d = 0;
    e = 0;
    for (int j = k; j >= start; j--) begin
      s0 = s0 + big_t'(run[j].s0);
      st = st + big_t'(run[j].st) - d * big_t'(run[j].s0);
      stt = stt + big_t'(run[j].stt) - 2 * d * big_t'(run[j].st) + d * d * big_t'(run[j].s0);
      sn = sn + big_t'(run[j].sn) - e * big_t'(run[j].s0);
      stn = stn + big_t'(run[j].stn) - e * big_t'(run[j].st) - d * big_t'(run[j].sn)
            + d * e * big_t'(run[j].s0);
      d = d + big_t'(run[j].dt);
      e = e + big_t'(run[j].dn);
    end
    s0 = wrap(s0, WIN_S0_BITS);
    st = to_signed(st, WIN_ST_BITS);
    stt = wrap(stt, WIN_STT_BITS);
    sn = to_signed(sn, WIN_SN_BITS);
    stn = to_signed(stn, WIN_STN_BITS);

    nm = s0 * stn - st * sn;
    dn = s0 * stt - st * st;
    valid = (s0 >= 2) && (dn > 0) && (nm > 0);

    r.index = run[k].index;
    r.bin = run[k].bin;
    r.s0 = s0[21:0];
    r.flags = {5'd0, (filled < w), run[k].restart, !valid};
    r.freq_mantissa = '0;
    r.freq_exponent = '0;
    r.period_mantissa = '0;
    r.period_exponent = '0;
    r.t0 = '0;
    r.period_exponent_value = 0;
    if (s0 < 2) begin
      small_s0_seen++;
    end else if (dn <= 0) begin
      zero_denominator_seen++;
    end else if (nm <= 0) begin
      negative_numerator_seen++;
    end
    if (valid) begin
      ef = floor_log2(nm, dn);
      ep = floor_log2(dn, nm);
      mf = mantissa(nm, dn, ef);
      mp = mantissa(dn, nm, ep);
      nearest = floor_div(2 * sn + s0, 2 * s0);
      c = scale((nearest * s0 - sn) * mp, ep - 31);
      t0 = wrap(big_t'(run[k].reference) + floor_div(st + c, s0), TIME_BITS);
      r.freq_mantissa = mf[31:0];
      r.freq_exponent = 8'(ef);
      r.period_mantissa = mp[31:0];
      r.period_exponent = 8'(ep);
      r.t0 = t0[39:0];
      r.period_exponent_value = ep;
    end
    return r;
  endfunction

  // Result check
  always @(posedge clk) begin
    if (!reset && result_valid) begin
      result_t want;
      if (expected.size() == 0) begin
        $error("result %0d with none expected", result_index);
        errors++;
      end else begin
        want = expected.pop_front();
        latency = cycle - record_cycles.pop_front();
        if (latency_first == 0) begin
          latency_first = latency;
        end else if (latency != latency_first) begin
          $error("latency %0d, earlier %0d", latency, latency_first);
          errors++;
        end
        if (result_index !== want.index || result_bin !== want.bin || result_s0 !== want.s0
            || result_flags !== want.flags || result_freq_mantissa !== want.freq_mantissa
            || result_freq_exponent !== want.freq_exponent
            || result_period_mantissa !== want.period_mantissa
            || result_period_exponent !== want.period_exponent || result_t0 !== want.t0) begin
          $error("result %0d: got f %h e %0d p %h e %0d t0 %h s0 %0d flags %b, want f %h e %0d p %h e %0d t0 %h s0 %0d flags %b",
                 result_index, result_freq_mantissa, $signed(result_freq_exponent), result_period_mantissa,
                 $signed(result_period_exponent), result_t0, result_s0, result_flags[2:0],
                 want.freq_mantissa, $signed(want.freq_exponent), want.period_mantissa,
                 $signed(want.period_exponent), want.t0, want.s0, want.flags[2:0]);
          errors++;
        end
        results_seen++;
        if (result_flags[0]) begin
          invalid_seen++;
        end else begin
          valid_seen++;
        end
        if (result_flags[1]) begin
          restart_seen++;
        end
        if (result_flags[2]) begin
          filling_seen++;
        end
        if (vectors != 0) begin
          $fdisplay(vectors, "result %0d %h %0d %h %0d %h %0d %0d", result_index, result_freq_mantissa,
                    $signed(result_freq_exponent), result_period_mantissa, $signed(result_period_exponent),
                    result_t0, result_s0, result_flags);
        end
      end
    end
  end

  // Sub-gate generators
  stamp_t stamps [$];
  record_t run [$];
  logic [TIME_BITS-1:0] now;
  logic [TIME_BITS-1:0] boundary;
  logic [COUNT_BITS-1:0] count_now;

  // Lane records from timestamps
  bit                     have_reference;
  logic [TIME_BITS-1:0]   reference_time;
  logic [COUNT_BITS-1:0]  reference_count;
  int                     subgate_count;

  function automatic record_t lane_record(ref stamp_t stamps [$]);
    record_t r;
    logic [TIME_BITS-1:0] previous_time;
    logic [COUNT_BITS-1:0] previous_count;
    bit had_reference;
    logic [TAU_BITS-1:0] tau;
    logic [COUNT_BITS-1:0] nu;
    logic [TIME_BITS-1:0] step;

    had_reference = have_reference;
    previous_time = reference_time;
    previous_count = reference_count;
    r.dt = '0;
    r.dn = '0;
    r.restart = 1'b0;
    r.first = (subgate_count == 0);
    if (stamps.size() > 0) begin
      reference_time = stamps[0].time_value;
      reference_count = stamps[0].count;
      have_reference = 1'b1;
      if (had_reference) begin
        step = reference_time - previous_time;
        r.dt = step[REC_DT_BITS-1:0];
        r.dn = reference_count - previous_count;
        r.restart = !r.first && (step >= (40'd1 << REC_DT_BITS));
      end
    end
    r.s0 = '0;
    r.st = '0;
    r.stt = '0;
    r.sn = '0;
    r.stn = '0;
    foreach (stamps[i]) begin
      tau = TAU_BITS'(stamps[i].time_value - reference_time);
      nu = stamps[i].count - reference_count;
      r.s0 = r.s0 + 1'b1;
      r.st = r.st + REC_ST_BITS'(tau);
      r.stt = r.stt + REC_STT_BITS'(tau) * REC_STT_BITS'(tau);
      r.sn = r.sn + REC_SN_BITS'(nu);
      r.stn = r.stn + REC_STN_BITS'(tau) * REC_STN_BITS'(nu);
    end
    r.reference = have_reference ? reference_time : '0;
    r.index = 16'(subgate_count);
    r.bin = 8'(subgate_count);
    subgate_count++;
    return r;
  endfunction

  // Run player
  task automatic play_run(input string name, input int w, ref record_t run [$], input int extra_spacing);
    int filled;
    result_t r;

    $display("run %s: W = %0d, %0d records", name, w, run.size());
    if (vectors != 0) begin
      $fdisplay(vectors, "run %s %0d", name, w);
    end

    @(negedge clk);
    subgate_start = 1'b1;
    run_first = 1'b1;
    window_length = 8'(w);
    @(negedge clk);
    subgate_start = 1'b0;
    run_first = 1'b0;
    // W is taken at run start only
    window_length = 8'(w == 1 ? 128 : w - 1);
    repeat (130) @(negedge clk);

    filled = 0;
    foreach (run[k]) begin
      if (run[k].restart || k == 0) begin
        filled = 1;
      end else if (filled < w) begin
        filled++;
      end
      r = golden(run, k, w, filled);
      expected.push_back(r);
      if (vectors != 0) begin
        $fdisplay(vectors, "record %0d %h %h %h %h %h %h %h %h %0d %0d", run[k].index, run[k].s0, run[k].st,
                  run[k].stt, run[k].sn, run[k].stn, run[k].dn, run[k].dt, run[k].reference, run[k].first,
                  run[k].restart);
      end

      record_valid = 1'b1;
      record_index = run[k].index;
      record_bin = run[k].bin;
      record_first = run[k].first;
      record_restart = run[k].restart;
      record_s0 = run[k].s0;
      record_st = run[k].st;
      record_stt = run[k].stt;
      record_sn = run[k].sn;
      record_stn = run[k].stn;
      record_dn = run[k].dn;
      record_dt = run[k].dt;
      record_time = run[k].reference;
      record_cycles.push_back(cycle);
      @(negedge clk);
      record_valid = 1'b0;
      record_index = 'x;
      record_s0 = 'x;
      record_st = 'x;
      record_stt = 'x;
      record_sn = 'x;
      record_stn = 'x;
      record_dn = 'x;
      record_dt = 'x;
      record_time = 'x;
      repeat (127 + (extra_spacing > 0 ? $urandom_range(extra_spacing) : 0)) @(negedge clk);
    end

    while (expected.size() > 0 || busy) begin
      @(negedge clk);
    end
  endtask


  task automatic begin_run(input logic [TIME_BITS-1:0] start_time, input logic [COUNT_BITS-1:0] start_count);
    run.delete();
    have_reference = 1'b0;
    reference_time = '0;
    reference_count = '0;
    subgate_count = 0;
    now = start_time;
    boundary = start_time;
    count_now = start_count;
  endtask

  // One sub-gate of G cycles with an event every spacing LSB
  task automatic steady_subgate(input int g, input int spacing, input int count_step, input int jitter);
    stamp_t s;
    stamps.delete();
    while (TIME_BITS'(now - boundary) < TIME_BITS'(g * 256)) begin
      s.time_value = now + TIME_BITS'(jitter > 0 ? $urandom_range(jitter) : 0);
      s.count = count_now;
      stamps.push_back(s);
      now = now + TIME_BITS'(spacing);
      count_now = count_now + COUNT_BITS'(count_step);
    end
    boundary = boundary + TIME_BITS'(g * 256);
    run.push_back(lane_record(stamps));
  endtask

  // Three events every cycle, at 0, 85 and 170 LSB into it
  task automatic full_rate_subgate(input int g);
    stamp_t s;
    stamps.delete();
    for (int c = 0; c < g; c++) begin
      for (int lane = 0; lane < 3; lane++) begin
        s.time_value = boundary + TIME_BITS'(c * 256 + lane * 85);
        s.count = count_now;
        stamps.push_back(s);
        count_now = count_now + 1'b1;
      end
    end
    boundary = boundary + TIME_BITS'(g * 256);
    now = boundary;
    run.push_back(lane_record(stamps));
  endtask

  task automatic empty_subgate(input int g);
    stamps.delete();
    boundary = boundary + TIME_BITS'(g * 256);
    now = boundary;
    run.push_back(lane_record(stamps));
  endtask

  // Time that passes between two records, as if the sub-gates were not seen
  task automatic skip_time(input logic [TIME_BITS-1:0] gap);
    boundary = boundary + gap;
    now = now + gap;
  endtask

  task automatic listed_subgate(ref stamp_t list [$]);
    run.push_back(lane_record(list));
  endtask

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  task automatic random_records(input int n, input int restart_chance, input bit few_events);
    record_t r;
    run.delete();
    for (int k = 0; k < n; k++) begin
      r.s0 = 15'($urandom());
      r.st = 34'(random64());
      r.stt = 54'(random64());
      r.sn = 38'(random64());
      r.stn = 58'(random64());
      // One timestamp in a quarter of the sub-gates, far apart
      if (few_events) begin
        logic [TAU_BITS-1:0] tau;
        logic [COUNT_BITS-1:0] nu;
        tau = TAU_BITS'($urandom());
        nu = COUNT_BITS'($urandom());
        r.s0 = 15'($urandom_range(3) == 0);
        r.st = r.s0 != 0 ? 34'(tau) : '0;
        r.stt = r.s0 != 0 ? 54'(tau) * 54'(tau) : '0;
        r.sn = r.s0 != 0 ? 38'(nu) : '0;
        r.stn = r.s0 != 0 ? 58'(tau) * 58'(nu) : '0;
      end
      r.dn = 24'($urandom());
      r.dt = 26'($urandom());
      r.reference = 40'(random64());
      r.index = 16'(k);
      r.bin = 8'($urandom());
      r.first = (k == 0);
      r.restart = (k != 0) && ($urandom_range(99) < restart_chance);
      if (r.first) begin
        r.dt = '0;
        r.dn = '0;
      end
      run.push_back(r);
    end
  endtask

  // Window sums after the input stops, inside the window unit
  task automatic check_zero_sums(input string name);
    if (dut.u_window.sum_s0 !== '0 || dut.u_window.sum_st !== '0 || dut.u_window.sum_sn !== '0
        || dut.u_window.sum_stt !== '0 || dut.u_window.sum_stn !== '0) begin
      $error("%s: window sums not back to zero: S0 %0d St %h Sn %h Stt %h Stn %h", name,
             dut.u_window.sum_s0, dut.u_window.sum_st, dut.u_window.sum_sn, dut.u_window.sum_stt,
             dut.u_window.sum_stn);
      errors++;
    end else begin
      $display("%s: window sums back to exactly zero", name);
    end
  endtask

  initial begin
    int seed;
    stamp_t s;
    stamp_t list [$];

    errors = 0;
    cycle = 0;
    latency_first = 0;
    vectors = 0;
    if ($value$plusargs("vectors=%s", vector_file)) begin
      vectors = $fopen(vector_file, "w");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset = 1'b1;
    subgate_start = 1'b0;
    run_first = 1'b0;
    window_length = 8'd1;
    record_valid = 1'b0;
    record_index = '0;
    record_bin = '0;
    record_first = 1'b0;
    record_restart = 1'b0;
    record_s0 = '0;
    record_st = '0;
    record_stt = '0;
    record_sn = '0;
    record_stn = '0;
    record_dn = '0;
    record_dt = '0;
    record_time = '0;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // Three events a cycle 85 LSB apart at G = 128, W = 1, 2, 3 and 128
    begin_run(40'h00_1000_0000, 24'h000100);
    for (int k = 0; k < 12; k++) begin
      full_rate_subgate(128);
    end
    play_run("full rate W=1", 1, run, 0);

    begin_run(40'h00_1000_0000, 24'h000100);
    for (int k = 0; k < 12; k++) begin
      full_rate_subgate(128);
    end
    play_run("full rate W=2", 2, run, 0);
    if (run[1].st != 34'd6274944 || run[1].dt != 26'd32768) begin
      $error("full rate W=2: record St %0d dt %0d", run[1].st, run[1].dt);
      errors++;
    end

    begin_run(40'hFF_FFFF_8000, 24'hFFFF00);
    for (int k = 0; k < 20; k++) begin
      steady_subgate(128, 85 + (k % 3), 1, 40);
    end
    play_run("steady W=3 across the time and count wrap", 3, run, 20);

    begin_run(40'hFF_FFF0_0000, 24'h123456);
    for (int k = 0; k < 300; k++) begin
      steady_subgate(128, 97, 1, 60);
    end
    for (int k = 0; k < 128; k++) begin
      empty_subgate(128);
    end
    play_run("steady W=128 then 128 empty sub-gates", 128, run, 0);
    check_zero_sums("W=128 after the input stops");

    // One event a sub-gate, references a full sub-gate apart
    for (int w = 1; w <= 3; w++) begin
      begin_run(40'(random64()), 24'($urandom()));
      for (int k = 0; k < 24; k++) begin
        list.delete();
        s.time_value = now;
        s.count = count_now;
        list.push_back(s);
        now = now + 40'd4096 * 256;
        count_now = count_now + 24'd37;
        listed_subgate(list);
      end
      play_run($sformatf("one event a sub-gate W=%0d", w), w, run, 50);
    end

    begin_run(40'h00_0000_1000, 24'h000000);
    for (int k = 0; k < 40; k++) begin
      list.delete();
      s.time_value = now + 40'd100;
      s.count = count_now;
      list.push_back(s);
      s.time_value = now + 40'd900;
      s.count = count_now + 24'd3;
      list.push_back(s);
      now = now + 40'd4096 * 256;
      count_now = count_now + 24'd500;
      listed_subgate(list);
    end
    play_run("two events a sub-gate W=8", 8, run, 0);

    // Empty sub-gates between busy ones, and a run that starts empty
    begin_run(40'h12_3456_7890, 24'h00ABCD);
    empty_subgate(256);
    empty_subgate(256);
    for (int k = 0; k < 60; k++) begin
      if ($urandom_range(3) == 0) begin
        empty_subgate(256);
      end else begin
        steady_subgate(256, 300 + $urandom_range(200), 1 + $urandom_range(2), 100);
      end
    end
    play_run("sparse with empty sub-gates W=5", 5, run, 100);

    // Restart on a time step of 2^26 LSB or more
    begin_run(40'h00_2000_0000, 24'h000010);
    for (int k = 0; k < 50; k++) begin
      if (k == 12 || k == 30) begin
        skip_time(40'h400_0000);
      end else if (k == 20) begin
        for (int j = 0; j < 70; j++) begin
          empty_subgate(4096);
        end
      end
      steady_subgate(128, 150, 1, 30);
    end
    play_run("restarts W=4", 4, run, 0);

    // Invalid windows: one event, equal times, falling and constant counts
    begin_run(40'h00_3000_0000, 24'h000500);
    for (int k = 0; k < 30; k++) begin
      list.delete();
      case (k % 5)
        0: begin
          s.time_value = now;
          s.count = count_now;
          list.push_back(s);
        end
        1: begin
          s.time_value = now;
          s.count = count_now;
          list.push_back(s);
          s.count = count_now + 24'd5;
          list.push_back(s);
        end
        2: begin
          for (int j = 0; j < 30; j++) begin
            s.time_value = now + 40'(j * 170);
            s.count = count_now - 24'(j);
            list.push_back(s);
          end
        end
        3: begin
          for (int j = 0; j < 30; j++) begin
            s.time_value = now + 40'(j * 170);
            s.count = count_now;
            list.push_back(s);
          end
        end
        default: begin
          for (int j = 0; j < 30; j++) begin
            s.time_value = now + 40'(j * 170);
            s.count = count_now + 24'(j);
            list.push_back(s);
          end
        end
      endcase
      now = now + 40'd128 * 256;
      count_now = count_now + 24'd40;
      listed_subgate(list);
    end
    play_run("invalid windows W=1", 1, run, 0);

    begin_run(40'h00_3000_0000, 24'h000500);
    for (int k = 0; k < 30; k++) begin
      steady_subgate(128, 120, -1, 50);
    end
    play_run("falling counts W=3", 3, run, 0);

    // S0 = 1 with Nm and Dn both positive, which only fields that no timestamps
    // give can do: invalid by S0 alone
    random_records(6, 0, 1'b0);
    foreach (run[k]) begin
      run[k].s0 = 15'(k % 2);
      run[k].st = 34'(k);
      run[k].stt = 54'(5 + k * k);
      run[k].sn = '0;
      run[k].stn = 58'(3 + k);
    end
    play_run("S0 = 1 with positive Nm and Dn W=1", 1, run, 0);

    // Noisy counts at random W
    for (int n = 0; n < 4; n++) begin
      int w;
      w = 1 + $urandom_range(20);
      begin_run(40'(random64()), 24'($urandom()));
      for (int k = 0; k < 40; k++) begin
        steady_subgate(128 + $urandom_range(512), 200 + $urandom_range(3000), $urandom_range(3), 150);
      end
      play_run($sformatf("noisy counts W=%0d", w), w, run, 300);
    end

    // Records drawn over their full field widths
    for (int n = 0; n < 3; n++) begin
      random_records(200, 5, 1'b0);
      play_run($sformatf("random fields W=%0d", 1 + n * 63), 1 + n * 63, run, 0);
    end

    // A few events with large St and Sn, for long t0 and K quotients
    random_records(300, 0, 1'b1);
    play_run("random fields with few events W=40", 40, run, 0);

    // Reset while a window is in progress, then a clean run
    begin_run(40'h00_5000_0000, 24'h000000);
    for (int k = 0; k < 6; k++) begin
      steady_subgate(4096, 85, 1, 0);
    end
    @(negedge clk);
    subgate_start = 1'b1;
    run_first = 1'b1;
    window_length = 8'd3;
    @(negedge clk);
    subgate_start = 1'b0;
    run_first = 1'b0;
    // The results of the first three records leave before the reset.
    for (int k = 0; k < 4; k++) begin
      if (k < 3) begin
        expected.push_back(golden(run, k, 3, k + 1));
        record_cycles.push_back(cycle);
      end
      record_valid = 1'b1;
      record_index = run[k].index;
      record_bin = run[k].bin;
      record_first = run[k].first;
      record_restart = run[k].restart;
      record_s0 = run[k].s0;
      record_st = run[k].st;
      record_stt = run[k].stt;
      record_sn = run[k].sn;
      record_stn = run[k].stn;
      record_dn = run[k].dn;
      record_dt = run[k].dt;
      record_time = run[k].reference;
      @(negedge clk);
      record_valid = 1'b0;
      repeat (k == 3 ? 40 : 200) @(negedge clk);
    end
    reset = 1'b1;
    repeat (10) @(negedge clk);
    reset = 1'b0;
    if (busy) begin
      $error("busy after reset");
      errors++;
    end
    play_run("after a reset in mid window W=3", 3, run, 0);

    if (vectors != 0) begin
      $fclose(vectors);
    end

    $display("window_pipeline_tb: %0d results, %0d valid, %0d invalid (S0 < 2: %0d, Dn <= 0: %0d, Nm <= 0: %0d), %0d restarted, %0d filling, latency %0d cycles",
             results_seen, valid_seen, invalid_seen, small_s0_seen, zero_denominator_seen,
             negative_numerator_seen, restart_seen, filling_seen, latency_first);
    if (errors == 0) begin
      $display("window_pipeline_tb: PASS");
    end else begin
      $error("window_pipeline_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
