// Olivenite-MDA core top
module mda_top
  import mda_pkg::*;
(
  input  logic                          clk,
  input  logic                          aclk,
  input  logic                          rst_n,
  input  logic                          aresetn,

  input  logic [LANES-1:0]              ts0_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts0_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts0_count,
  input  logic [LANES-1:0]              ts1_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts1_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts1_count,
  input  logic [LANES-1:0]              ts2_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts2_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts2_count,
  input  logic [LANES-1:0]              ts3_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts3_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts3_count,

  output logic                          res_valid,
  input  logic                          res_ready,
  output logic                          res_last,
  output logic [63:0]                   res_data,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic [2:0]                    s_axi_awprot,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic [2:0]                    s_axi_arprot,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [19:0]                   scan_in,
  output logic [19:0]                   scan_out
);

  // Registered rst_n. The top runs on the first stage, and every partition
  // gets a second stage of its own, so all four see the same latency.
  logic clock_reset_q;

  always_ff @(posedge clk) begin
    clock_reset_q <= ~rst_n;
  end

  // The partitions enter and leave reset two edges after the top: their
  // stage here and their input register each add one. The result receivers
  // stay in reset for those two edges more, so that they take no word that
  // a partition launched before its own reset began, and leave reset at the
  // edge at which the partitions do.
  logic [1:0] receiver_reset_q;
  logic       receiver_reset;

  always_ff @(posedge clk) begin
    receiver_reset_q <= {receiver_reset_q[0], clock_reset_q};
  end

  assign receiver_reset = clock_reset_q | (|receiver_reset_q);

  // Register file on aclk
  logic         start_toggle;
  logic         stop_toggle;
  logic         clear_toggle;
  logic         dump_toggle;
  logic         window_toggle;
  logic [3:0]   offset_toggle;
  logic [3:0]   config_toggle;
  logic [12:0]  subgate_cycles;
  logic [7:0]   window_length;
  logic [8:0]   sweep_length;
  logic [127:0] channel_offset;
  logic [127:0] channel_config;
  logic         clock_reset_held;
  logic         running_status;
  logic         clearing_status;
  logic         dumping_status;
  logic [2:0]   events_held;
  logic [31:0]  drop_total;
  logic [15:0]  subgate_index;

  register_file u_registers (
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .clock_reset_pin(~rst_n),
    .clock_reset_held(clock_reset_held),
    .running(running_status),
    .clearing(clearing_status),
    .dumping(dumping_status),
    .dropped_held(events_held[0]),
    .restarted_held(events_held[1]),
    .rejected_held(events_held[2]),
    .drop_total(drop_total),
    .subgate_index(subgate_index),
    .start_toggle(start_toggle),
    .stop_toggle(stop_toggle),
    .clear_toggle(clear_toggle),
    .dump_toggle(dump_toggle),
    .window_toggle(window_toggle),
    .offset_toggle(offset_toggle),
    .config_toggle(config_toggle),
    .subgate_cycles(subgate_cycles),
    .window_length(window_length),
    .sweep_length(sweep_length),
    .channel_offset(channel_offset),
    .channel_config(channel_config)
  );

  // Crossing to clk
  logic [12:0] command_pulses;
  logic [2:0]  events;
  logic        aclock_reset;
  logic        aclock_reset_done;
  logic        dropped;
  logic        restarted;
  logic        rejected;

  assign events = {rejected, restarted, dropped};

  command_crossing #(
    .COMMANDS(13),
    .EVENTS(3)
  ) u_crossing (
    .clk(clk),
    .clock_reset(clock_reset_q),
    .aresetn(aresetn),
    .command_toggles({config_toggle, offset_toggle, window_toggle, dump_toggle, clear_toggle, stop_toggle, start_toggle}),
    .command_pulses(command_pulses),
    .events(events),
    .events_held(events_held),
    .aclock_reset(aclock_reset),
    .aclock_reset_done(aclock_reset_done),
    .clock_reset_held(clock_reset_held)
  );

  // Sequencer
  logic       strobe;
  logic       run;
  logic [7:0] bin;
  logic       clear;
  logic       dump;
  logic       rewrite_after_reset;
  logic       run_start;
  logic       window_hold;
  logic       subgate_record_done;
  logic       table_record_done;

  subgate_sequencer u_sequencer (
    .clk(clk),
    .reset(clock_reset_q),
    .aclock_reset(aclock_reset),
    .start_command(command_pulses[0]),
    .stop_command(command_pulses[1]),
    .clear_command(command_pulses[2]),
    .dump_command(command_pulses[3]),
    .subgate_cycles(subgate_cycles),
    .sweep_length(sweep_length),
    .subgate_record_done(subgate_record_done),
    .table_record_done(table_record_done),
    .strobe(strobe),
    .run(run),
    .bin(bin),
    .clear(clear),
    .dump(dump),
    .rewrite(rewrite_after_reset),
    .run_start(run_start),
    .window_hold(window_hold),
    .running_status(running_status),
    .clearing_status(clearing_status),
    .dumping_status(dumping_status),
    .rejected(rejected),
    .subgate_index(subgate_index)
  );

  // One register stage towards each partition
  logic        partition_rst_n [4];
  logic        ctl_strobe [4];
  logic        ctl_run [4];
  logic [7:0]  ctl_bin [4];
  logic        ctl_clear [4];
  logic        ctl_dump [4];
  logic        cfg_wr [4];
  logic [3:0]  cfg_addr [4];
  logic [31:0] cfg_data [4];

  for (genvar c = 0; c < 4; c++) begin : g_stage
    partition_stage u_stage (
      .clk(clk),
      .reset(clock_reset_q),
      .reset_n_in(~clock_reset_q),
      .strobe(strobe),
      .run(run),
      .bin(bin),
      .clear(clear),
      .dump(dump),
      .offset_written(command_pulses[5 + c]),
      .config_written(command_pulses[9 + c]),
      .window_written(command_pulses[4]),
      .rewrite(rewrite_after_reset | aclock_reset_done),
      .window_hold(window_hold),
      .offset(channel_offset[32*c +: 32]),
      .config_word(channel_config[32*c +: 32]),
      .window_length(window_length),
      .partition_rst_n(partition_rst_n[c]),
      .ctl_strobe(ctl_strobe[c]),
      .ctl_run(ctl_run[c]),
      .ctl_bin(ctl_bin[c]),
      .ctl_clear(ctl_clear[c]),
      .ctl_dump(ctl_dump[c]),
      .cfg_wr(cfg_wr[c]),
      .cfg_addr(cfg_addr[c]),
      .cfg_data(cfg_data[c])
    );
  end

  // Partitions. Results of u_ch0 pass through u_ch1 to the west input, those
  // of u_ch3 through u_ch2 to the east input.
  logic        hop_valid [4];
  logic        hop_last [4];
  logic [63:0] hop_data [4];
  logic        inner_ready [4];
  logic [3:0]  partition_scan_out [4];
  logic        west_ready;
  logic        east_ready;

  mda_channel u_ch0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .ts_valid(ts0_valid),
    .ts_time(ts0_time),
    .ts_count(ts0_count),
    .ctl_strobe(ctl_strobe[0]),
    .ctl_bin(ctl_bin[0]),
    .ctl_run(ctl_run[0]),
    .ctl_clear(ctl_clear[0]),
    .ctl_dump(ctl_dump[0]),
    .cfg_wr(cfg_wr[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .res_in_valid(1'b0),
    .res_in_ready(inner_ready[0]),
    .res_in_last(1'b0),
    .res_in_data(64'd0),
    .res_out_valid(hop_valid[0]),
    .res_out_ready(inner_ready[1]),
    .res_out_last(hop_last[0]),
    .res_out_data(hop_data[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(partition_scan_out[0])
  );

  mda_channel u_ch1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .ts_valid(ts1_valid),
    .ts_time(ts1_time),
    .ts_count(ts1_count),
    .ctl_strobe(ctl_strobe[1]),
    .ctl_bin(ctl_bin[1]),
    .ctl_run(ctl_run[1]),
    .ctl_clear(ctl_clear[1]),
    .ctl_dump(ctl_dump[1]),
    .cfg_wr(cfg_wr[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .res_in_valid(hop_valid[0]),
    .res_in_ready(inner_ready[1]),
    .res_in_last(hop_last[0]),
    .res_in_data(hop_data[0]),
    .res_out_valid(hop_valid[1]),
    .res_out_ready(west_ready),
    .res_out_last(hop_last[1]),
    .res_out_data(hop_data[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(partition_scan_out[1])
  );

  mda_channel u_ch2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .ts_valid(ts2_valid),
    .ts_time(ts2_time),
    .ts_count(ts2_count),
    .ctl_strobe(ctl_strobe[2]),
    .ctl_bin(ctl_bin[2]),
    .ctl_run(ctl_run[2]),
    .ctl_clear(ctl_clear[2]),
    .ctl_dump(ctl_dump[2]),
    .cfg_wr(cfg_wr[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .res_in_valid(hop_valid[3]),
    .res_in_ready(inner_ready[2]),
    .res_in_last(hop_last[3]),
    .res_in_data(hop_data[3]),
    .res_out_valid(hop_valid[2]),
    .res_out_ready(east_ready),
    .res_out_last(hop_last[2]),
    .res_out_data(hop_data[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(partition_scan_out[2])
  );

  mda_channel u_ch3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .ts_valid(ts3_valid),
    .ts_time(ts3_time),
    .ts_count(ts3_count),
    .ctl_strobe(ctl_strobe[3]),
    .ctl_bin(ctl_bin[3]),
    .ctl_run(ctl_run[3]),
    .ctl_clear(ctl_clear[3]),
    .ctl_dump(ctl_dump[3]),
    .cfg_wr(cfg_wr[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .res_in_valid(1'b0),
    .res_in_ready(inner_ready[3]),
    .res_in_last(1'b0),
    .res_in_data(64'd0),
    .res_out_valid(hop_valid[3]),
    .res_out_ready(inner_ready[2]),
    .res_out_last(hop_last[3]),
    .res_out_data(hop_data[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(partition_scan_out[3])
  );

  // Merge inputs
  logic        west_valid;
  logic        west_last;
  logic [63:0] west_data;
  logic        west_pop;
  logic        east_valid;
  logic        east_last;
  logic [63:0] east_data;
  logic        east_pop;

  result_receiver u_west (
    .clk(clk),
    .reset(receiver_reset),
    .in_valid(hop_valid[1]),
    .in_last(hop_last[1]),
    .in_data(hop_data[1]),
    .in_ready(west_ready),
    .head_valid(west_valid),
    .head_last(west_last),
    .head_data(west_data),
    .pop(west_pop)
  );

  result_receiver u_east (
    .clk(clk),
    .reset(receiver_reset),
    .in_valid(hop_valid[2]),
    .in_last(hop_last[2]),
    .in_data(hop_data[2]),
    .in_ready(east_ready),
    .head_valid(east_valid),
    .head_last(east_last),
    .head_data(east_data),
    .pop(east_pop)
  );

  // Merge and phase difference
  logic [9:0]  buffer_free;
  logic        buffer_write;
  logic [63:0] buffer_data;

  result_merge u_merge (
    .clk(clk),
    .reset(clock_reset_q),
    .test_enable(scan_en),
    .run_start(run_start),
    .aclock_reset(aclock_reset),
    .west_valid(west_valid),
    .west_last(west_last),
    .west_data(west_data),
    .west_pop(west_pop),
    .east_valid(east_valid),
    .east_last(east_last),
    .east_data(east_data),
    .east_pop(east_pop),
    .buffer_free(buffer_free),
    .buffer_write(buffer_write),
    .buffer_data(buffer_data),
    .subgate_record_done(subgate_record_done),
    .table_record_done(table_record_done),
    .dropped(dropped),
    .restarted(restarted),
    .drop_total(drop_total)
  );

  // Readout buffer and result port
  readout_buffer u_readout (
    .clk(clk),
    .reset(clock_reset_q),
    .write_valid(buffer_write),
    .write_data(buffer_data),
    .free_words(buffer_free),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data)
  );

  // The chains are stitched in layout
  assign scan_out = 20'd0;

endmodule
