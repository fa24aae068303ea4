// Window pipeline of one channel: window update, solve and divide
//
// A record starts the window update, whose program on the shared multiplier
// also forms the solver's Nm and Dn. The solve stage finds the rounded mean
// count and hands the window to the divider, which works on it while the next
// record is taken. Each of the three stages is done within 128 cycles, the
// shortest record spacing.
module window_pipeline
  import mda_pkg::*;
  import window_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  input  logic                        subgate_start,
  input  logic                        run_first,
  input  logic [7:0]                  window_length,

  input  logic                        record_valid,
  input  logic [15:0]                 record_index,
  input  logic [7:0]                  record_bin,
  input  logic                        record_first,
  input  logic                        record_restart,
  input  logic [REC_S0_BITS-1:0]      record_s0,
  input  logic [REC_ST_BITS-1:0]      record_st,
  input  logic [REC_STT_BITS-1:0]     record_stt,
  input  logic [REC_SN_BITS-1:0]      record_sn,
  input  logic [REC_STN_BITS-1:0]     record_stn,
  input  logic [REC_DN_BITS-1:0]      record_dn,
  input  logic [REC_DT_BITS-1:0]      record_dt,
  input  logic [TIME_BITS-1:0]        record_time,

  output logic                        result_valid,
  output logic [15:0]                 result_index,
  output logic [7:0]                  result_bin,
  output logic [31:0]                 result_freq_mantissa,
  output logic [7:0]                  result_freq_exponent,
  output logic [31:0]                 result_period_mantissa,
  output logic [7:0]                  result_period_exponent,
  output logic [TIME_BITS-1:0]        result_t0,
  output logic [WIN_S0_BITS-1:0]      result_s0,
  output logic [7:0]                  result_flags,

  output logic                        busy
);

  logic [WIN_S0_BITS-1:0]           window_s0;
  logic [WIN_ST_BITS-1:0]           window_st;
  logic [WIN_SN_BITS-1:0]           window_sn;
  logic [TIME_BITS-1:0]             window_time;
  logic [15:0]                      window_index;
  logic [7:0]                       window_bin;
  logic                             window_restart;
  logic                             window_filling;
  logic                             solve_start;
  logic                             window_busy;

  logic                             solve_done;
  logic [SOLVE_BITS-1:0]            numerator;
  logic [SOLVE_BITS-1:0]            denominator;
  logic [6:0]                       numerator_zeros;
  logic [6:0]                       denominator_zeros;
  logic signed [WIN_S0_BITS-1:0]    count_offset;
  logic                             invalid;
  logic                             solver_busy;
  logic                             divider_busy;

  window_update u_window (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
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
    .window_s0(window_s0),
    .window_st(window_st),
    .window_sn(window_sn),
    .window_time(window_time),
    .window_index(window_index),
    .window_bin(window_bin),
    .window_restart(window_restart),
    .window_filling(window_filling),
    .solve_start(solve_start),
    .numerator(numerator),
    .denominator(denominator),
    .numerator_zeros(numerator_zeros),
    .denominator_zeros(denominator_zeros),
    .invalid(invalid),
    .busy(window_busy)
  );

  solver u_solver (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .solve_start(solve_start),
    .window_s0(window_s0),
    .window_sn(window_sn),
    .solve_done(solve_done),
    .count_offset(count_offset),
    .busy(solver_busy)
  );

  divider u_divider (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .start(solve_done),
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
    .busy(divider_busy)
  );

  assign busy = window_busy | solver_busy | divider_busy | result_valid;

endmodule
