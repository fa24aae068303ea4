// Divider testbench
//
// Windows go straight into the divider every 128 cycles with numerators and
// denominators of every bit length, normalized as the solver leaves them, S0 from 2 to 2^22 - 1, St over its full
// signed range and K S0 - Sn over its range. Each result is compared with
// the floor definitions in wide integers. Nm, Dn and K S0 - Sn hold until the
// next window, as the window unit and solver keep them. Every period exponent
// from -102 to 96 is taken, the whole range that Nm < 2^102 and Dn < 2^97
// allow, and the t0 dividend reaches its largest magnitude at both signs.
`timescale 1ns / 1ps

module divider_tb;

  import mda_pkg::*;
  import window_pkg::*;

  typedef logic signed [511:0] big_t;

  logic                          clk;
  logic                          reset;
  logic                          start;
  logic [SOLVE_BITS-1:0]         numerator;
  logic [SOLVE_BITS-1:0]         denominator;
  logic [6:0]                    numerator_zeros;
  logic [6:0]                    denominator_zeros;
  logic signed [WIN_S0_BITS-1:0] count_offset;
  logic                          invalid;
  logic [WIN_S0_BITS-1:0]        window_s0;
  logic [WIN_ST_BITS-1:0]        window_st;
  logic [TIME_BITS-1:0]          window_time;
  logic [15:0]                   window_index;
  logic [7:0]                    window_bin;
  logic                          window_restart;
  logic                          window_filling;
  logic                          result_valid;
  logic [15:0]                   result_index;
  logic [7:0]                    result_bin;
  logic [31:0]                   result_freq_mantissa;
  logic [7:0]                    result_freq_exponent;
  logic [31:0]                   result_period_mantissa;
  logic [7:0]                    result_period_exponent;
  logic [TIME_BITS-1:0]          result_t0;
  logic [WIN_S0_BITS-1:0]        result_s0;
  logic [7:0]                    result_flags;
  logic                          busy;

  divider dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .start(start),
    .numerator(numerator),
    .denominator(denominator),
    .numerator_zeros(numerator_zeros),
    .denominator_zeros(denominator_zeros),
    .count_offset(count_offset),
    .invalid(invalid),
    .window_s0(window_s0),
    .window_st(window_st),
    .window_time(window_time),
    .window_index(window_index),
    .window_bin(window_bin),
    .window_restart(window_restart),
    .window_filling(window_filling),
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

  typedef struct {
    logic [15:0]  index;
    logic [31:0]  freq_mantissa;
    logic [7:0]   freq_exponent;
    logic [31:0]  period_mantissa;
    logic [7:0]   period_exponent;
    logic [39:0]  t0;
    logic [21:0]  s0;
    logic [7:0]   flags;
    int           ep;
    longint       start_cycle;
    big_t         nm;
    big_t         dn;
    big_t         s0_value;
    big_t         st;
    big_t         x;
  } expect_t;

  expect_t   expected [$];
  int        errors;
  int        checked;
  longint    cycle;
  longint    latency;
  int        lowest_ef;
  int        highest_ef;
  int        lowest_ep;
  int        highest_ep;
  int        longest_quotient;
  int        longest_dividend;

  // Period exponents around the divider's shift limit at -22, and down to -102
  int        low_exponents [7] = '{-20, -21, -22, -23, -54, -101, -102};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  function automatic big_t random_bits(input int bits);
    big_t v;
    v = 0;
    for (int i = 0; i < 16; i++) begin
      v = (v <<< 32) | big_t'($urandom());
    end
    v = v & ((big_t'(1) <<< bits) - 1);
    if (bits > 0) begin
      v[bits-1] = 1'b1;
    end
    return v;
  endfunction

  // c = floor((K S0 - Sn) mp 2^(Ep - 31))
  function automatic big_t correction(input big_t nm, input big_t dn, input big_t x);
    int ep;
    big_t mp;
    ep = floor_log2(dn, nm);
    mp = mantissa(dn, nm, ep);
    if (ep - 31 >= 0) begin
      return (x * mp) <<< (ep - 31);
    end
    return (x * mp) >>> (31 - ep);
  endfunction

  // One window into the divider
  task automatic window(input big_t nm, input big_t dn, input big_t s0, input big_t st, input big_t x,
                        input bit flag_invalid, input int index);
    expect_t e;
    big_t mf;
    big_t mp;
    big_t c;
    big_t q;
    int ef;
    int ep;

    e.index = 16'(index);
    e.s0 = s0[21:0];
    e.flags = {5'd0, index[0], index[1], flag_invalid};
    e.freq_mantissa = '0;
    e.freq_exponent = '0;
    e.period_mantissa = '0;
    e.period_exponent = '0;
    e.t0 = '0;
    e.ep = 0;
    if (!flag_invalid) begin
      ef = floor_log2(nm, dn);
      ep = floor_log2(dn, nm);
      mf = mantissa(nm, dn, ef);
      mp = mantissa(dn, nm, ep);
      c = correction(nm, dn, x);
      q = floor_div(st + c, s0);
      e.freq_mantissa = mf[31:0];
      e.freq_exponent = 8'(ef);
      e.period_mantissa = mp[31:0];
      e.period_exponent = 8'(ep);
      e.t0 = 40'(big_t'(40'h12_3456_789A) + q);
      e.ep = ep;
      if (ef < lowest_ef) begin
        lowest_ef = ef;
      end
      if (ef > highest_ef) begin
        highest_ef = ef;
      end
      if (ep < lowest_ep) begin
        lowest_ep = ep;
      end
      if (ep > highest_ep) begin
        highest_ep = ep;
      end
      if (bit_length(q < 0 ? -q - 1 : q) > longest_quotient) begin
        longest_quotient = bit_length(q < 0 ? -q - 1 : q);
      end
      if (bit_length(st + c < 0 ? -(st + c) - 1 : st + c) > longest_dividend) begin
        longest_dividend = bit_length(st + c < 0 ? -(st + c) - 1 : st + c);
      end
    end
    e.start_cycle = cycle;
    e.nm = nm;
    e.dn = dn;
    e.s0_value = s0;
    e.st = st;
    e.x = x;
    expected.push_back(e);

    @(negedge clk);
    start = 1'b1;
    // Normalized as the solver leaves them
    numerator_zeros = 7'(nm > 0 ? SOLVE_BITS - bit_length(nm) : 0);
    denominator_zeros = 7'(dn > 0 ? SOLVE_BITS - bit_length(dn) : 0);
    numerator = SOLVE_BITS'(nm <<< numerator_zeros);
    denominator = SOLVE_BITS'(dn <<< denominator_zeros);
    count_offset = x[WIN_S0_BITS-1:0];
    invalid = flag_invalid;
    window_s0 = s0[WIN_S0_BITS-1:0];
    window_st = st[WIN_ST_BITS-1:0];
    window_time = 40'h12_3456_789A;
    window_index = 16'(index);
    window_bin = 8'(index);
    window_restart = index[1];
    window_filling = index[0];
    @(negedge clk);
    start = 1'b0;
    window_s0 = 'x;
    window_st = 'x;
    repeat (126) @(negedge clk);
  endtask

  // Two windows with St + c at a multiple of S0 and one below it, so that c
  // off by one moves t0; St is taken near st_near
  task automatic window_edges(input big_t nm, input big_t dn, input big_t s0, input big_t x, input big_t st_near,
                              inout int index);
    big_t residue;
    big_t st;
    residue = -correction(nm, dn, x) % s0;
    if (residue < 0) begin
      residue = residue + s0;
    end
    st = st_near - ((st_near - residue) % s0);
    if (st > st_near) begin
      st = st - s0;
    end
    window(nm, dn, s0, st, x, 1'b0, index++);
    window(nm, dn, s0, st - 1, x, 1'b0, index++);
  endtask

  always @(posedge clk) begin
    if (!reset && result_valid) begin
      expect_t want;
      want = expected.pop_front();
      latency = cycle - want.start_cycle;
      checked++;
      if (result_index !== want.index || result_s0 !== want.s0 || result_flags !== want.flags
          || result_freq_mantissa !== want.freq_mantissa || result_freq_exponent !== want.freq_exponent
          || result_period_mantissa !== want.period_mantissa
          || result_period_exponent !== want.period_exponent) begin
        $error("window %0d: got %0d f %h %0d p %h %0d s0 %0d flags %b, want f %h %0d p %h %0d s0 %0d flags %b",
               want.index, result_index, result_freq_mantissa, $signed(result_freq_exponent),
               result_period_mantissa, $signed(result_period_exponent), result_s0, result_flags[2:0],
               want.freq_mantissa, $signed(want.freq_exponent), want.period_mantissa,
               $signed(want.period_exponent), want.s0, want.flags[2:0]);
        errors++;
      end
      if (result_t0 !== want.t0) begin
        $error("window %0d: t0 %h, want %h, period exponent %0d (Nm %0d Dn %0d S0 %0d St %0d x %0d)", want.index,
               result_t0, want.t0, want.ep, want.nm, want.dn, want.s0_value, want.st, want.x);
        errors++;
      end
    end
  end

  initial begin
    int seed;
    big_t nm;
    big_t dn;
    big_t s0;
    big_t st;
    big_t x;
    big_t top;
    int index;

    errors = 0;
    checked = 0;
    cycle = 0;
    lowest_ef = 1000;
    highest_ef = -1000;
    lowest_ep = 1000;
    highest_ep = -1000;
    longest_quotient = 0;
    longest_dividend = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset = 1'b1;
    start = 1'b0;
    numerator = '0;
    denominator = '0;
    numerator_zeros = '0;
    denominator_zeros = '0;
    count_offset = '0;
    invalid = 1'b0;
    window_s0 = '0;
    window_st = '0;
    window_time = '0;
    window_index = '0;
    window_bin = '0;
    window_restart = 1'b0;
    window_filling = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    index = 0;

    // Extremes of the exponents and exact powers of two
    window(big_t'(1), (big_t'(1) <<< 97) - 1, big_t'(2), big_t'(0), big_t'(1), 1'b0, index++);
    window((big_t'(1) <<< 102) - 1, big_t'(1), big_t'(3), big_t'(-5), big_t'(-1), 1'b0, index++);
    window(big_t'(1) <<< 50, big_t'(1) <<< 50, big_t'(7), big_t'(100), big_t'(3), 1'b0, index++);
    window(big_t'(1) <<< 80, big_t'(1) <<< 20, big_t'(9), big_t'(-100), big_t'(-4), 1'b0, index++);
    window(big_t'(3), big_t'(2), big_t'(2), -(big_t'(1) <<< 48), big_t'(1), 1'b0, index++);
    window(big_t'(3), big_t'(2), big_t'(2), (big_t'(1) <<< 48) - 1, big_t'(1), 1'b0, index++);
    window(big_t'(5), big_t'(5) <<< 46, big_t'(2), -(big_t'(1) <<< 48), big_t'(1), 1'b0, index++);
    window(big_t'(5), big_t'(5) <<< 46, big_t'(2), (big_t'(1) <<< 48) - 1, big_t'(0), 1'b0, index++);
    window(big_t'(1), big_t'(1), big_t'(4194303), big_t'(12345), big_t'(2097151), 1'b0, index++);
    window(big_t'(1), big_t'(1), big_t'(4194303), big_t'(12345), big_t'(-2097151), 1'b0, index++);

    // t0 quotients of 48 bits
    window(big_t'(1), (big_t'(1) <<< 47) - 1, big_t'(2), -(big_t'(1) <<< 48), big_t'(-1), 1'b0, index++);
    window(big_t'(1), (big_t'(1) <<< 47) - 1, big_t'(2), (big_t'(1) <<< 48) - 1, big_t'(1), 1'b0, index++);
    window(big_t'(3), (big_t'(3) <<< 46) + 1, big_t'(3), -(big_t'(1) <<< 48), big_t'(-1), 1'b0, index++);

    // Period exponent 96 with mp = 2^32 - 1, the largest S0 and K S0 - Sn at
    // both ends: the t0 dividend at its largest, just below S0 2^96
    top = (big_t'(1) <<< 22) - 1;
    window(big_t'(1), (big_t'(1) <<< 97) - 1, top, -(big_t'(1) <<< 48), (top - 1) >>> 1, 1'b0, index++);
    window(big_t'(1), (big_t'(1) <<< 97) - 1, top, (big_t'(1) <<< 48) - 1, (top - 1) >>> 1, 1'b0, index++);
    window(big_t'(1), (big_t'(1) <<< 97) - 1, top, -(big_t'(1) <<< 48), -((top - 1) >>> 1), 1'b0, index++);
    window(big_t'(1), (big_t'(1) <<< 97) - 1, top, (big_t'(1) <<< 48) - 1, -((top - 1) >>> 1), 1'b0, index++);
    window(big_t'(1), (big_t'(1) <<< 97) - 1, top - 1, big_t'(12345), (top - 1) >>> 1, 1'b0, index++);
    window(big_t'(1), (big_t'(1) <<< 97) - 1, top - 1, big_t'(-12345), -((top - 3) >>> 1), 1'b0, index++);
    window_edges(big_t'(1), (big_t'(1) <<< 97) - 1, top, (top - 1) >>> 1, (big_t'(1) <<< 48) - 1, index);
    window_edges(big_t'(1), (big_t'(1) <<< 97) - 1, top, -((top - 1) >>> 1), -(big_t'(1) <<< 47), index);
    window(big_t'(1), big_t'(1) <<< 96, big_t'(3), big_t'(-7), big_t'(-1), 1'b0, index++);
    window(big_t'(1), big_t'(1) <<< 96, big_t'(3), big_t'(7), big_t'(1), 1'b0, index++);
    window(big_t'(5), (big_t'(5) <<< 94) + 3, big_t'(1000001), big_t'(-1), big_t'(500000), 1'b0, index++);

    // Negative exponents with mp near 2^32 and K S0 - Sn near S0 / 2, so that
    // their product is near 2^53: c is 0 or -1 from -22 down, where the
    // divider's shift stops at its limit, and larger above
    foreach (low_exponents[i]) begin
      nm = (big_t'(1) <<< (-low_exponents[i] - 1)) + 1;
      window(nm, big_t'(1), top, -(big_t'(1) <<< 48), -((top - 1) >>> 1), 1'b0, index++);
      window(nm, big_t'(1), top, (big_t'(1) <<< 48) - 1, (top - 1) >>> 1, 1'b0, index++);
      window_edges(nm, big_t'(1), top, -((top - 1) >>> 1), big_t'(1) <<< 47, index);
      window_edges(nm, big_t'(1), top, (top - 1) >>> 1, -(big_t'(1) <<< 47), index);
    end
    window((big_t'(1) <<< 102) - 1, big_t'(1), top, -(big_t'(1) <<< 48) + 1, big_t'(-1), 1'b0, index++);

    // Every period exponent from -102 to 96, with random S0, St and K S0 - Sn
    for (int e = -102; e <= 96; e++) begin
      if (e >= 0) begin
        nm = random_bits(1 + $urandom_range(96 - e));
        top = nm <<< e;
        dn = top + (random_bits(1 + $urandom_range(bit_length(top) - 1)) >>> 1);
        if (dn >= top <<< 1) begin
          dn = (top <<< 1) - 1;
        end
        if (dn >= big_t'(1) <<< 97) begin
          dn = (big_t'(1) <<< 97) - 1;
        end
      end else begin
        dn = random_bits(e > -102 ? 1 + $urandom_range(101 + e) : 1);
        top = dn <<< -e;
        nm = top - (random_bits(1 + $urandom_range(bit_length(top) - 1)) >>> 2);
        if (nm >= big_t'(1) <<< 102) begin
          nm = (big_t'(1) <<< 102) - 1;
        end
      end
      s0 = random_bits(2 + $urandom_range(20));
      st = random_bits(1 + $urandom_range(47));
      if ($urandom_range(1) != 0) begin
        st = -st;
      end
      x = big_t'($urandom_range(32'(s0[21:0]) - 1)) - ((s0 - 1) >>> 1);
      if (floor_log2(dn, nm) != e) begin
        $error("period exponent sweep: Nm %0d Dn %0d give %0d, not %0d", nm, dn, floor_log2(dn, nm), e);
        errors++;
      end
      window(nm, dn, s0, st, x, 1'b0, index++);
      window_edges(nm, dn, s0, x, st >>> 1, index);
    end

    // Invalid windows leave zero fields
    window(big_t'(0), big_t'(1) <<< 60, big_t'(5), big_t'(1), big_t'(0), 1'b1, index++);
    window(big_t'(1) <<< 60, big_t'(0), big_t'(5), big_t'(1), big_t'(0), 1'b1, index++);
    window(big_t'(1) <<< 60, big_t'(1) <<< 50, big_t'(1), big_t'(1), big_t'(0), 1'b1, index++);

    // Every pair of bit lengths in steps, and random ones
    for (int ln = 1; ln <= 102; ln += 7) begin
      for (int ld = 1; ld <= 97; ld += 8) begin
        nm = random_bits(ln);
        dn = random_bits(ld);
        s0 = 2 + big_t'($urandom_range(4194301));
        st = random_bits(1 + $urandom_range(47));
        if ($urandom_range(1) != 0) begin
          st = -st;
        end
        x = big_t'($urandom_range(32'(s0[21:0]) - 1)) - ((s0 - 1) >>> 1);
        window(nm, dn, s0, st, x, 1'b0, index++);
      end
    end

    for (int n = 0; n < 600; n++) begin
      nm = random_bits(1 + $urandom_range(101));
      dn = random_bits(1 + $urandom_range(96));
      s0 = random_bits(2 + $urandom_range(20));
      if (s0 < 2) begin
        s0 = 2;
      end
      st = random_bits(1 + $urandom_range(47));
      if ($urandom_range(1) != 0) begin
        st = -st;
      end
      if (st < -(big_t'(1) <<< 48)) begin
        st = -(big_t'(1) <<< 48);
      end
      x = big_t'($urandom_range(32'(s0[21:0]) - 1)) - ((s0 - 1) >>> 1);
      window(nm, dn, s0, st, x, 1'b0, index++);
    end

    while (expected.size() > 0 || busy) begin
      @(negedge clk);
    end

    $display("divider_tb: %0d windows, frequency exponents %0d to %0d, period exponents %0d to %0d, latency %0d cycles from start to result",
             checked, lowest_ef, highest_ef, lowest_ep, highest_ep, latency);
    $display("divider_tb: t0 dividends up to %0d bits and quotients up to %0d bits, both without sign",
             longest_dividend, longest_quotient);
    if (errors == 0 && lowest_ep == -102 && highest_ep == 96) begin
      $display("divider_tb: PASS");
    end else begin
      $error("divider_tb: FAIL, %0d errors, period exponents %0d to %0d", errors, lowest_ep, highest_ep);
    end
    $finish;
  end

endmodule
