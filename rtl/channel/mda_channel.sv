// Olivenite-MDA channel partition
//
// The input stage registers every port, decodes the sequencer's controls and
// holds the configuration. The event lanes turn each sub-gate's timestamps into
// a record, the window pipeline turns records into results, and the histogram
// and minimum/maximum tables collect statistics over runs. The result port
// sends own results and table dumps towards the top and forwards the outer
// neighbour's records.
module mda_channel
  import mda_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              ts_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts_count,

  input  logic                          ctl_strobe,
  input  logic [7:0]                    ctl_bin,
  input  logic                          ctl_run,
  input  logic                          ctl_clear,
  input  logic                          ctl_dump,

  input  logic                          cfg_wr,
  input  logic [3:0]                    cfg_addr,
  input  logic [31:0]                   cfg_data,

  input  logic                          res_in_valid,
  output logic                          res_in_ready,
  input  logic                          res_in_last,
  input  logic [63:0]                   res_in_data,

  output logic                          res_out_valid,
  input  logic                          res_out_ready,
  output logic                          res_out_last,
  output logic [63:0]                   res_out_data,

  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);


  logic                         reset;
  logic                         test_enable;

  logic                         strobe;
  logic [7:0]                   strobe_bin;
  logic                         run;
  logic                         clear;
  logic                         dump;
  logic                         config_write;
  logic [3:0]                   config_address;
  logic [31:0]                  config_data;

  logic                         accept;
  logic [LANES-1:0]             ts_valid_q;
  logic [TIME_BITS*LANES-1:0]   ts_time_q;
  logic [COUNT_BITS*LANES-1:0]  ts_count_q;
  logic                         subgate_start;
  logic                         run_first;
  logic                         run_end;
  logic [7:0]                   subgate_bin;
  logic                         clear_start;
  logic                         dump_start;
  logic                         dump_active;

  logic [31:0]                  hist_offset;
  logic [4:0]                   hist_shift;
  logic [LANES-1:0]             lane_enable;
  logic [7:0]                   window_length;

  logic                         record_valid;
  logic [15:0]                  record_index;
  logic [7:0]                   record_bin;
  logic                         record_first;
  logic                         record_restart;
  logic [REC_S0_BITS-1:0]       record_s0;
  logic [REC_ST_BITS-1:0]       record_st;
  logic [REC_STT_BITS-1:0]      record_stt;
  logic [REC_SN_BITS-1:0]       record_sn;
  logic [REC_STN_BITS-1:0]      record_stn;
  logic [REC_DN_BITS-1:0]       record_dn;
  logic [REC_DT_BITS-1:0]       record_dt;
  logic [TIME_BITS-1:0]         record_time;

  logic                         result_valid;
  logic [15:0]                  result_index;
  logic [7:0]                   result_bin;
  logic [31:0]                  result_freq_mantissa;
  logic [7:0]                   result_freq_exponent;
  logic [31:0]                  result_period_mantissa;
  logic [7:0]                   result_period_exponent;
  logic [39:0]                  result_t0;
  logic [21:0]                  result_s0;
  logic [7:0]                   result_flags;

  logic                         hist_read_valid;
  logic [7:0]                   hist_read_bin;
  logic                         hist_read_data_valid;
  logic [33:0]                  hist_read_data;
  logic                         minmax_read_valid;
  logic [7:0]                   minmax_read_bin;
  logic                         minmax_read_data_valid;
  logic [63:0]                  minmax_read_data;

  logic                         lanes_busy;
  logic                         hist_busy;
  logic                         hist_clear_busy;
  logic                         window_busy;
  logic                         minmax_busy;
  logic                         minmax_clear_busy;
  logic                         results_busy;

  // Scan enable drives the clock gates' test pins directly, because a register
  // on it would be shifted with the chains.
  assign test_enable = scan_en;
  assign scan_out = '0;

  // Input stage
  channel_input u_input (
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
    .reset(reset),
    .strobe(strobe),
    .strobe_bin(strobe_bin),
    .run(run),
    .clear(clear),
    .dump(dump),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .accept(accept),
    .lane_enable(lane_enable),
    .ts_valid_q(ts_valid_q),
    .ts_time_q(ts_time_q),
    .ts_count_q(ts_count_q)
  );

  channel_config u_config (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .hist_offset(hist_offset),
    .hist_shift(hist_shift),
    .lane_enable(lane_enable),
    .window_length(window_length)
  );

  channel_control u_control (
    .clk(clk),
    .reset(reset),
    .strobe(strobe),
    .strobe_bin(strobe_bin),
    .run(run),
    .clear(clear),
    .dump(dump),
    .work_busy(lanes_busy | hist_busy | window_busy | minmax_busy | results_busy),
    .clear_busy(hist_clear_busy | minmax_clear_busy),
    .dump_active(dump_active),
    .accept(accept),
    .subgate_start(subgate_start),
    .run_first(run_first),
    .run_end(run_end),
    .subgate_bin(subgate_bin),
    .clear_start(clear_start),
    .dump_start(dump_start)
  );

  // Event lanes
  event_lanes u_lanes (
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
    .busy(lanes_busy)
  );

  // Histogram
  histogram_unit u_histogram (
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
    .clear_busy(hist_clear_busy),
    .hist_read_valid(hist_read_valid),
    .hist_read_bin(hist_read_bin),
    .hist_read_data_valid(hist_read_data_valid),
    .hist_read_data(hist_read_data),
    .busy(hist_busy)
  );

  // Window, solver and divider
  window_pipeline u_window (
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
    .busy(window_busy)
  );

  // Minimum and maximum
  minmax_table u_minmax (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .result_valid(result_valid),
    .result_bin(result_bin),
    .result_freq_mantissa(result_freq_mantissa),
    .result_freq_exponent(result_freq_exponent),
    .result_flags(result_flags),
    .clear_start(clear_start),
    .clear_busy(minmax_clear_busy),
    .minmax_read_valid(minmax_read_valid),
    .minmax_read_bin(minmax_read_bin),
    .minmax_read_data_valid(minmax_read_data_valid),
    .minmax_read_data(minmax_read_data),
    .busy(minmax_busy)
  );

  // Result port
  result_port u_result (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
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
    .busy(results_busy)
  );

endmodule
