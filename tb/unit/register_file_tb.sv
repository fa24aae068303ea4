// Register file, command crossing and sequencer testbench
//
// The aclk and clk control path of the top, wired as in mda_top, with the
// four partition register stages as the observed outputs. An AXI4-Lite
// master drives the register file, a monitor logs every command that reaches
// a partition by the edge at which the partition samples it, and each test
// checks those edges against the interface specification.
`timescale 1ns / 1ps

module register_file_tb;

  import mda_pkg::*;

  // Clocks: aclk rises on every other clk rising edge, in the same step
  logic clk;
  logic aclk;
  int   edge_count;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    edge_count = 0;
    forever begin
      #3.334;
      edge_count = edge_count + 1;
      aclk = ~aclk;
      clk = 1'b1;
      #3.333;
      clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #5ms;
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Stimulus, driven 1 ns after the edge that starts it
  logic        rst_n;
  logic        aresetn;
  logic        awvalid;
  logic [11:0] awaddr;
  logic        wvalid;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bready;
  logic        arvalid;
  logic [11:0] araddr;
  logic        rready;
  logic        dropped_event;
  logic        restarted_event;
  logic        subgate_record_done;
  logic        table_record_done;

  // Observed
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Control path of the top
  logic         clock_reset_q;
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
  logic [15:0]  subgate_index;
  logic [12:0]  command_pulses;
  logic         aclock_reset;
  logic         aclock_reset_done;
  logic         rejected;
  logic         strobe;
  logic         run;
  logic [7:0]   bin;
  logic         clear;
  logic         dump;
  logic         rewrite_after_reset;
  logic         run_start;
  logic         window_hold;
  logic         partition_rst_n [4];
  logic         ctl_strobe [4];
  logic         ctl_run [4];
  logic [7:0]   ctl_bin [4];
  logic         ctl_clear [4];
  logic         ctl_dump [4];
  logic         cfg_wr [4];
  logic [3:0]   cfg_addr [4];
  logic [31:0]  cfg_data [4];

  always_ff @(posedge clk) begin
    clock_reset_q <= ~rst_n;
  end

  register_file u_registers (
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .clock_reset_pin(~rst_n),
    .clock_reset_held(clock_reset_held),
    .running(running_status),
    .clearing(clearing_status),
    .dumping(dumping_status),
    .dropped_held(events_held[0]),
    .restarted_held(events_held[1]),
    .rejected_held(events_held[2]),
    .drop_total(32'h0D0D0D0D),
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

  command_crossing #(
    .COMMANDS(13),
    .EVENTS(3)
  ) u_crossing (
    .clk(clk),
    .clock_reset(clock_reset_q),
    .aresetn(aresetn),
    .command_toggles({config_toggle, offset_toggle, window_toggle, dump_toggle, clear_toggle, stop_toggle, start_toggle}),
    .command_pulses(command_pulses),
    .events({rejected, restarted_event, dropped_event}),
    .events_held(events_held),
    .aclock_reset(aclock_reset),
    .aclock_reset_done(aclock_reset_done),
    .clock_reset_held(clock_reset_held)
  );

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

  // Checks
  int errors;
  int branch_completed;

  task automatic fail(input string message);
    errors++;
    $error("%0t ns edge %0d: %s", $realtime, edge_count, message);
  endtask

  task automatic expect_equal(input longint actual, input longint expected, input string what);
    if (actual != expected) begin
      fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
    end
  endtask

  // Partition-side log: the edge at which each partition samples its inputs
  int  strobe_edges [$];
  bit  strobe_runs [$];
  int  strobe_bins [$];
  int  clear_edges [$];
  int  dump_edges [$];
  int  cfg_count [4][3];
  logic [31:0] cfg_last [4][3];
  int  cfg_edge [4][3];
  int  reset_edges_seen;

  always @(posedge clk) begin
    if (partition_rst_n[0] === 1'b1) begin
      if (ctl_strobe[0]) begin
        strobe_edges.push_back(edge_count);
        strobe_runs.push_back(ctl_run[0]);
        strobe_bins.push_back(ctl_bin[0]);
      end
      if (ctl_clear[0]) begin
        clear_edges.push_back(edge_count);
      end
      if (ctl_dump[0]) begin
        dump_edges.push_back(edge_count);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (partition_rst_n[c] === 1'b1 && cfg_wr[c] && cfg_addr[c] < 4'd3) begin
        cfg_count[c][cfg_addr[c]]++;
        cfg_last[c][cfg_addr[c]] = cfg_data[c];
        cfg_edge[c][cfg_addr[c]] = edge_count;
      end
      if (ctl_strobe[c] !== ctl_strobe[0] || ctl_run[c] !== ctl_run[0] || ctl_clear[c] !== ctl_clear[0] || ctl_dump[c] !== ctl_dump[0]) begin
        fail($sformatf("partition %0d controls differ from partition 0", c));
      end
    end
  end

  task automatic clear_log();
    strobe_edges.delete();
    strobe_runs.delete();
    strobe_bins.delete();
    clear_edges.delete();
    dump_edges.delete();
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 3; a++) begin
        cfg_count[c][a] = 0;
      end
    end
  endtask

  // Handshake edges
  int aw_edge;
  int w_edge;
  int ar_edge;

  always @(posedge aclk) begin
    if (awvalid && awready) begin
      aw_edge = edge_count;
    end
    if (wvalid && wready) begin
      w_edge = edge_count;
    end
    if (arvalid && arready) begin
      ar_edge = edge_count;
    end
  end

  // AXI4-Lite master
  task automatic wait_aclk(input int cycles);
    repeat (cycles) @(posedge aclk);
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target) begin
      @(posedge clk);
    end
  endtask

  task automatic drive_address(input logic [11:0] address, input int delay);
    wait_aclk(delay);
    awvalid <= #1 1'b1;
    awaddr <= #1 address;
    do begin
      @(posedge aclk);
    end while (!awready);
    awvalid <= #1 1'b0;
  endtask

  task automatic drive_data(input logic [31:0] data, input logic [3:0] strobe_bits, input int delay);
    wait_aclk(delay);
    wvalid <= #1 1'b1;
    wdata <= #1 data;
    wstrb <= #1 strobe_bits;
    do begin
      @(posedge aclk);
    end while (!wready);
    wvalid <= #1 1'b0;
  endtask

  task automatic wait_response(input int delay);
    wait_aclk(delay);
    bready <= #1 1'b1;
    do begin
      @(posedge aclk);
    end while (!bvalid);
    bready <= #1 1'b0;
  endtask

  // One write, address and data after their own delays. Returns the edge at
  // which the write completed.
  task automatic write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                            input int address_delay, input int data_delay, output int completed);
    fork
      drive_address(address, address_delay);
      drive_data(data, strobe_bits, data_delay);
    join
    completed = (aw_edge > w_edge) ? aw_edge : w_edge;
    wait_response(0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int completed;
    write_full(address, data, 4'hF, 0, 0, completed);
  endtask

  // A write whose last handshake lands on the given edge, which must be an
  // aclk edge with the slave idle
  task automatic write_at(input int target, input logic [11:0] address, input logic [31:0] data);
    int completed;
    wait_edge(target - 2);
    if (!aclk) begin
      fail("write_at: target is not an aclk edge");
    end
    write_full(address, data, 4'hF, 0, 0, completed);
    expect_equal(completed, target, "write completion edge");
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    arvalid <= #1 1'b1;
    araddr <= #1 address;
    do begin
      @(posedge aclk);
    end while (!arready);
    arvalid <= #1 1'b0;
    rready <= #1 1'b1;
    do begin
      @(posedge aclk);
    end while (!rvalid);
    data = rdata;
    rready <= #1 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    expect_equal(data, expected, what);
  endtask

  // clk-side events: a one-cycle pulse launched at the given edge
  task automatic pulse_dropped_at(input int target);
    wait_edge(target);
    dropped_event <= #1 1'b1;
    @(posedge clk);
    dropped_event <= #1 1'b0;
  endtask

  task automatic records_done(input int count);
    repeat (count) begin
      @(posedge clk);
      subgate_record_done <= #1 1'b1;
      @(posedge clk);
      subgate_record_done <= #1 1'b0;
    end
  endtask

  task automatic tables_done(input int count);
    repeat (count) begin
      @(posedge clk);
      table_record_done <= #1 1'b1;
      @(posedge clk);
      table_record_done <= #1 1'b0;
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((running_status || clearing_status || dumping_status) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("core did not become idle");
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic clear_status();
    logic [31:0] data;
    read(12'h004, data);
  endtask

  // The edge at which the clk-side flag fell: the first edge that samples it
  // low, less one
  task automatic wait_fall_clearing(output int fall_edge);
    do begin
      @(posedge clk);
    end while (clearing_status);
    fall_edge = edge_count - 1;
  endtask

  task automatic wait_fall_dumping(output int fall_edge);
    do begin
      @(posedge clk);
    end while (dumping_status);
    fall_edge = edge_count - 1;
  endtask

  task automatic wait_fall_draining(output int fall_edge);
    do begin
      @(posedge clk);
    end while (u_sequencer.draining_q);
    fall_edge = edge_count - 1;
  endtask

  // Stop the run, if any, and account for its records once it drains
  task automatic stop_and_drain();
    int guard;
    write(12'h000, 32'h0);
    guard = 0;
    while (running_status && !u_sequencer.draining_q && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    while (u_sequencer.draining_q) begin
      records_done(1);
    end
    wait_idle();
  endtask

  task automatic wait_fall_running(output int fall_edge);
    do begin
      @(posedge clk);
    end while (running_status);
    fall_edge = edge_count - 1;
  endtask

  task automatic power_up();
    rst_n <= #1 1'b0;
    aresetn <= #1 1'b0;
    repeat (6) @(posedge clk);
    @(posedge aclk);
    rst_n <= #1 1'b1;
    aresetn <= #1 1'b1;
    wait_idle();
  endtask

  // Tests
  task automatic test_reset_values();
    logic [31:0] data;
    expect_read(12'h000, 32'd0, "CONTROL after reset");
    read(12'h004, data);
    expect_equal(data, 32'h0000_0800, "STATUS after power-up: CLK_RESET only");
    expect_read(12'h004, 32'd0, "STATUS after the read cleared CLK_RESET");
    expect_read(12'h008, 32'd128, "SUBGATE_CYCLES reset");
    expect_read(12'h00C, 32'd1, "WINDOW_LENGTH reset");
    expect_read(12'h010, 32'd256, "SWEEP_LENGTH reset");
    expect_read(12'h014, 32'h0D0D0D0D, "DROP_TOTAL passes the clk-side count");
    expect_read(12'h018, 32'd0, "SUBGATE_INDEX reset");
    expect_read(12'h01C, {24'h4D4441, 8'(LANES)}, "VERSION");
    for (int c = 0; c < 4; c++) begin
      expect_read(12'h100 + 12'(16 * c), 32'd0, "CH_OFFSET reset");
      expect_read(12'h104 + 12'(16 * c), 32'(((1 << LANES) - 1) << 8), "CH_CONFIG reset");
    end
    expect_read(12'h020, 32'd0, "unmapped address reads 0");
    expect_read(12'h108 + 12'h0F0, 32'd0, "unmapped channel address reads 0");
    // Power-up clear and the configuration rewrite after it
    expect_equal(clear_edges.size(), 1, "clear after power-up");
    for (int c = 0; c < 4; c++) begin
      expect_equal(cfg_count[c][0] >= 1, 1, "offset rewrite after power-up");
      expect_equal(cfg_count[c][1] >= 1, 1, "config rewrite after power-up");
      expect_equal(cfg_count[c][2] >= 1, 1, "window rewrite after power-up");
      expect_equal(cfg_last[c][1], 32'(((1 << LANES) - 1) << 8), "config word after power-up");
      expect_equal(cfg_last[c][2], 1, "window word after power-up");
    end
    expect_equal(strobe_edges.size(), 0, "no strobe after power-up");
    expect_equal(dump_edges.size(), 0, "no dump after power-up");
  endtask

  task automatic test_registers();
    int completed;
    // Clamps
    write(12'h008, 32'd5);
    expect_read(12'h008, 32'd128, "SUBGATE_CYCLES clamped low");
    write(12'h008, 32'd100000);
    expect_read(12'h008, 32'd4096, "SUBGATE_CYCLES clamped high");
    write(12'h008, 32'd1000);
    expect_read(12'h008, 32'd1000, "SUBGATE_CYCLES written");
    write(12'h00C, 32'd0);
    expect_read(12'h00C, 32'd1, "WINDOW_LENGTH clamped low");
    write(12'h00C, 32'd300);
    expect_read(12'h00C, 32'd128, "WINDOW_LENGTH clamped high");
    write(12'h010, 32'd0);
    expect_read(12'h010, 32'd1, "SWEEP_LENGTH clamped low");
    write(12'h010, 32'd1000);
    expect_read(12'h010, 32'd256, "SWEEP_LENGTH clamped high");
    // Byte strobes
    write(12'h110, 32'h1122_3344);
    write_full(12'h110, 32'hAABB_CCDD, 4'b0101, 0, 0, completed);
    expect_read(12'h110, 32'h11BB_33DD, "CH_OFFSET byte strobes");
    write_full(12'h008, 32'h0000_0F00, 4'b0010, 0, 0, completed);
    expect_read(12'h008, 32'd4072, "SUBGATE_CYCLES byte strobe merge: 0xF00 | 0xE8");
    // Read-only registers ignore writes
    write(12'h01C, 32'd0);
    expect_read(12'h01C, {24'h4D4441, 8'(LANES)}, "VERSION ignores writes");
    write(12'h004, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'd0, "STATUS ignores writes");
    // Enable bits at and above LANES read 0
    write(12'h134, 32'hFFFF_FFFF);
    expect_read(12'h134, 32'(((1 << LANES) - 1) << 8) | 32'h1F, "CH_CONFIG keeps its fields");
    // Address and data in either order and together
    write_full(12'h120, 32'h0000_0A0A, 4'hF, 3, 0, completed);
    expect_equal(completed, aw_edge, "data first: write completes with the address");
    expect_read(12'h120, 32'h0000_0A0A, "data before address");
    write_full(12'h120, 32'h0000_0B0B, 4'hF, 0, 4, completed);
    expect_equal(completed, w_edge, "address first: write completes with the data");
    expect_read(12'h120, 32'h0000_0B0B, "address before data");
    write_full(12'h120, 32'h0000_0C0C, 4'hF, 2, 2, completed);
    expect_read(12'h120, 32'h0000_0C0C, "address and data together");
    // Configuration words reach their partition once each
    repeat (8) @(posedge clk);
    expect_equal(cfg_last[2][0], 32'h0000_0C0C, "CH_OFFSET 2 at partition 2");
    expect_equal(cfg_last[1][0], 32'h11BB_33DD, "CH_OFFSET 1 at partition 1");
    expect_equal(cfg_last[3][1], 32'(((1 << LANES) - 1) << 8) | 32'h1F, "CH_CONFIG 3 at partition 3");
    expect_equal(cfg_last[0][2], 128, "WINDOW_LENGTH at every partition");
    expect_equal(cfg_last[3][2], 128, "WINDOW_LENGTH at every partition");
    write(12'h008, 32'd128);
  endtask

  // A write and a read taken on the same aclk edge: the read sees the write
  task automatic test_same_edge();
    int target;
    logic [31:0] data;
    for (int order = 0; order < 3; order++) begin
      target = edge_count + 8;
      if ((target % 2) == 0) begin
        target++;
      end
      wait_edge(target - 2);
      fork
        begin
          write_full(12'h00C, 32'd40 + 32'(order), 4'hF, 0, 0, branch_completed);
          expect_equal(branch_completed, target, "write edge of the same-edge pair");
        end
        begin
          read(12'h00C, data);
          expect_equal(ar_edge, target, "read edge of the same-edge pair");
          expect_equal(data, 32'd40 + 32'(order), "read in the write's cycle returns the new value");
        end
      join
    end
    // The same for CONTROL.RUN, and a read of another register unaffected
    target = edge_count + 8;
    if ((target % 2) == 0) begin
      target++;
    end
    wait_edge(target - 2);
    fork
      begin
        write_full(12'h000, 32'd1, 4'hF, 0, 0, branch_completed);
      end
      begin
        read(12'h000, data);
        expect_equal(data, 32'd1, "CONTROL read in the RUN write's cycle");
      end
    join
    stop_and_drain();
  endtask

  // Read-to-clear against an event in every cycle around the read
  task automatic test_read_to_clear();
    logic [31:0] first;
    logic [31:0] second;
    int target;
    for (int offset = -5; offset <= 3; offset++) begin
      clear_status();
      repeat (4) @(posedge aclk);
      target = edge_count + 10;
      if ((target % 2) == 0) begin
        target++;
      end
      fork
        pulse_dropped_at(target + offset);
        begin
          wait_edge(target - 2);
          read(12'h004, first);
          expect_equal(ar_edge, target, "status read edge");
        end
      join
      repeat (6) @(posedge aclk);
      read(12'h004, second);
      if (first[8] + second[8] != 1) begin
        fail($sformatf("event %0d edges from the read: reported %0d times", offset, first[8] + second[8]));
      end
    end
    // Two bits: only the one returned is cleared
    clear_status();
    restarted_event <= #1 1'b1;
    @(posedge clk);
    restarted_event <= #1 1'b0;
    repeat (4) @(posedge aclk);
    read(12'h004, first);
    expect_equal(first[9], 1, "RESTARTED returned");
    dropped_event <= #1 1'b1;
    @(posedge clk);
    dropped_event <= #1 1'b0;
    repeat (4) @(posedge aclk);
    read(12'h004, second);
    expect_equal(second[9:8], 2'b01, "a later DROPPED is kept, the returned RESTARTED cleared");
  endtask

  // Start, boundaries and stop at the edges that the specification gives
  task automatic run_and_stop(input int cycles, input int length, input int stop_subgate, input int stop_shift);
    int start_edge;
    int stop_edge;
    int b0;
    int k;
    int final_index;
    int fall_edge;
    write(12'h008, 32'(cycles));
    write(12'h010, 32'(length));
    clear_log();
    start_edge = edge_count + 8;
    if ((start_edge % 2) == 0) begin
      start_edge++;
    end
    write_at(start_edge, 12'h000, 32'd1);
    b0 = start_edge + 5;
    // Stop so that e_s + 5 lands stop_shift edges before boundary stop_subgate
    stop_edge = b0 + stop_subgate * cycles - 5 - stop_shift;
    if ((stop_edge % 2) == 0) begin
      stop_edge--;
    end
    write_at(stop_edge, 12'h000, 32'd0);
    k = 0;
    while (b0 + k * cycles < stop_edge + 5) begin
      k++;
    end
    wait_edge(b0 + k * cycles + 4);
    expect_equal(strobe_edges.size(), k + 1, "strobes of the run");
    for (int i = 0; i < strobe_edges.size() && i <= k; i++) begin
      expect_equal(strobe_edges[i], b0 + i * cycles, $sformatf("edge of strobe %0d", i));
      expect_equal(strobe_runs[i], i < k, $sformatf("run with strobe %0d", i));
      if (i < k) begin
        expect_equal(strobe_bins[i], i % length, $sformatf("bin of strobe %0d", i));
      end
    end
    expect_read(12'h018, 32'(k), "SUBGATE_INDEX after the run is the next index");
    // Drain until every record is accounted for
    expect_equal(running_status, 1, "RUNNING during the drain");
    records_done(k - 1);
    repeat (10) @(posedge clk);
    expect_equal(running_status, 1, "RUNNING while one record is missing");
    fork
      records_done(1);
      wait_fall_running(fall_edge);
    join
    final_index = k;
    expect_equal(subgate_index, final_index, "SUBGATE_INDEX stays after the drain");
    repeat (4) @(posedge clk);
  endtask

  task automatic test_runs();
    // Stop three edges before the boundary would be due: the run ends there
    run_and_stop(128, 256, 3, 0);
    // Stop one aclk cycle too late for that boundary: the next one
    run_and_stop(128, 256, 3, -2);
    // Odd G puts boundaries on both clock phases
    run_and_stop(129, 3, 5, 0);
    run_and_stop(129, 3, 5, -1);
    run_and_stop(129, 2, 4, -2);
  endtask

  // The drain ends within 1,024 cycles of the final boundary without records
  task automatic test_drain_limit();
    int start_edge;
    int fall_edge;
    int final_edge;
    clear_log();
    write(12'h008, 32'd128);
    start_edge = edge_count + 8;
    if ((start_edge % 2) == 0) begin
      start_edge++;
    end
    write_at(start_edge, 12'h000, 32'd1);
    write_at(start_edge + 100, 12'h000, 32'd0);
    wait_fall_running(fall_edge);
    final_edge = strobe_edges[strobe_edges.size() - 1];
    if (fall_edge - final_edge > 1022 || fall_edge - final_edge < 1000) begin
      fail($sformatf("drain limit: RUNNING fell %0d edges after the final boundary", fall_edge - final_edge));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic test_commands_that_meet();
    int start_edge;
    int fall_edge;
    logic [31:0] data;
    // RUN with CLEAR in one write: the clear first, then b_0 five edges after
    // the first edge after it ends
    clear_status();
    clear_log();
    write(12'h000, 32'h3);
    wait_fall_clearing(fall_edge);
    expect_equal(clear_edges.size(), 1, "clear of RUN|CLEAR");
    wait_edge(fall_edge + 8);
    expect_equal(strobe_edges.size() >= 1, 1, "run after the clear");
    if (strobe_edges.size() >= 1) begin
      expect_equal(strobe_edges[0], fall_edge + 6, "b_0 after the clear");
    end
    // CLEAR and DUMP while running: rejected
    write(12'h000, 32'h3);
    read(12'h004, data);
    expect_equal(data[10], 1, "CLEAR while running is rejected");
    write(12'h000, 32'h5);
    read(12'h004, data);
    expect_equal(data[10], 1, "DUMP while running is rejected");
    expect_equal(clear_edges.size(), 1, "no clear from a rejected command");
    expect_equal(dump_edges.size(), 0, "no dump from a rejected command");
    // RUN set while draining: the new run starts after the drain
    write(12'h000, 32'h0);
    while (!u_sequencer.draining_q) begin
      @(posedge clk);
    end
    write(12'h000, 32'h1);
    clear_log();
    fork
      begin
        repeat (8) records_done(1);
      end
      wait_fall_draining(fall_edge);
    join
    expect_equal(running_status, 1, "RUNNING stays up between the drain and the next run");
    wait_edge(fall_edge + 8);
    expect_equal(strobe_edges.size(), 1, "run after the drain");
    if (strobe_edges.size() >= 1) begin
      expect_equal(strobe_edges[0], fall_edge + 6, "b_0 after the drain");
      expect_equal(strobe_runs[0], 1, "first strobe after the drain runs");
    end
    stop_and_drain();
    // CLEAR and DUMP in one write: rejected, nothing done
    clear_status();
    clear_log();
    write(12'h000, 32'h6);
    read(12'h004, data);
    expect_equal(data[10], 1, "CLEAR and DUMP together are rejected");
    repeat (20) @(posedge clk);
    expect_equal(clear_edges.size() + dump_edges.size(), 0, "nothing done for CLEAR|DUMP");
    // DUMP, then CLEAR and RUN during it: rejected, and the run waits
    clear_status();
    write(12'h000, 32'h4);
    write(12'h000, 32'h2);
    read(12'h004, data);
    expect_equal(data[2], 1, "DUMPING");
    expect_equal(data[10], 1, "CLEAR while dumping is rejected");
    write(12'h000, 32'h1);
    tables_done(7);
    repeat (20) @(posedge clk);
    expect_equal(strobe_edges.size(), 0, "run waits for the dump");
    fork
      tables_done(1);
      wait_fall_dumping(fall_edge);
    join
    wait_edge(fall_edge + 8);
    expect_equal(dump_edges.size(), 1, "one dump");
    expect_equal(strobe_edges.size(), 1, "run after the dump");
    if (strobe_edges.size() >= 1) begin
      expect_equal(strobe_edges[0], fall_edge + 6, "b_0 after the dump");
    end
    stop_and_drain();
    // RUN set and cleared while a clear is in progress: the run is withdrawn
    clear_status();
    clear_log();
    write(12'h000, 32'h2);
    write(12'h000, 32'h1);
    write(12'h000, 32'h0);
    wait_idle();
    repeat (20) @(posedge clk);
    expect_equal(strobe_edges.size(), 0, "a withdrawn start makes no strobe");
    read(12'h004, data);
    expect_equal(data[10], 1, "a withdrawn start sets REJECTED");
    // Writing G, L and W during a run changes the next run only
    clear_log();
    write(12'h008, 32'd128);
    write(12'h000, 32'h1);
    write(12'h008, 32'd200);
    write(12'h00C, 32'd7);
    start_edge = edge_count;
    wait_edge(start_edge + 300);
    expect_equal(strobe_edges[2] - strobe_edges[1], 128, "G written in a run waits for the next run");
    expect_equal(cfg_last[0][2] != 7, 1, "W is not sent during a run");
    stop_and_drain();
    expect_equal(cfg_last[0][2], 7, "W is sent after the run");
    write(12'h008, 32'd128);
  endtask

  // A stop close to the b_0 of a start that waited for a clear: the run is
  // withdrawn when b_0 is already at or after e_s + 5, else it ends at b_1
  task automatic test_stop_near_deferred_start();
    int write_edge;
    int fall_edge;
    int clear_length;
    int stop_edge;
    int b0;
    logic [31:0] data;
    // Measure the clear once
    clear_log();
    write_edge = edge_count + 8;
    if ((write_edge % 2) == 0) begin
      write_edge++;
    end
    write_at(write_edge, 12'h000, 32'h2);
    wait_fall_clearing(fall_edge);
    clear_length = fall_edge - write_edge;
    wait_idle();
    for (int offset = -7; offset <= 5; offset += 2) begin
      clear_status();
      clear_log();
      write_edge = edge_count + 8;
      if ((write_edge % 2) == 0) begin
        write_edge++;
      end
      write_at(write_edge, 12'h000, 32'h3);
      b0 = write_edge + clear_length + 6;
      stop_edge = write_edge + clear_length + offset;
      write_at(stop_edge, 12'h000, 32'h0);
      wait_edge(b0 + 140);
      if (b0 >= stop_edge + 5) begin
        expect_equal(strobe_edges.size(), 0, $sformatf("stop %0d edges from the clear's end: withdrawn", offset));
        read(12'h004, data);
        expect_equal(data[10], 1, "a withdrawn start sets REJECTED");
      end else begin
        expect_equal(strobe_edges.size(), 2, $sformatf("stop %0d edges from the clear's end: one sub-gate", offset));
        if (strobe_edges.size() == 2) begin
          expect_equal(strobe_edges[0], b0, "b_0 of the waiting start");
          expect_equal(strobe_runs[1], 0, "final strobe at b_1");
        end
      end
      while (u_sequencer.draining_q) begin
        records_done(1);
      end
      wait_idle();
    end
    // The same after a dump, whose end the bench places on an aclk edge
    for (int offset = -6; offset <= 6; offset += 2) begin
      int dump_end;
      clear_status();
      clear_log();
      write_edge = edge_count + 8;
      if ((write_edge % 2) == 0) begin
        write_edge++;
      end
      write_at(write_edge, 12'h000, 32'h5);
      tables_done(7);
      dump_end = write_edge + 80;
      b0 = dump_end + 6;
      stop_edge = dump_end + offset;
      fork
        begin
          wait_edge(dump_end - 1);
          table_record_done <= #1 1'b1;
          @(posedge clk);
          table_record_done <= #1 1'b0;
        end
        write_at(stop_edge, 12'h000, 32'h0);
      join
      wait_edge(b0 + 140);
      if (b0 >= stop_edge + 5) begin
        expect_equal(strobe_edges.size(), 0, $sformatf("stop %0d edges from the dump's end: withdrawn", offset));
      end else begin
        expect_equal(strobe_edges.size(), 2, $sformatf("stop %0d edges from the dump's end: one sub-gate", offset));
        if (strobe_edges.size() == 2) begin
          expect_equal(strobe_edges[0], b0, "b_0 of the start after the dump");
          expect_equal(strobe_runs[1], 0, "final strobe at b_1");
        end
      end
      while (u_sequencer.draining_q) begin
        records_done(1);
      end
      wait_idle();
    end
  endtask

  // rst_n alone, in mid-run, with a response pending and an access in the
  // first aclk cycle after the reset ends
  task automatic test_clock_reset();
    logic [31:0] data;
    int end_edge;
    int completed;
    write(12'h00C, 32'd9);
    write(12'h104, 32'h0000_0103);
    write(12'h000, 32'h1);
    repeat (300) @(posedge clk);
    // A write whose response the host has not taken yet
    fork
      begin
        drive_address(12'h108, 0);
      end
      begin
        drive_data(32'h55, 4'hF, 0);
      end
    join
    @(posedge clk);
    rst_n <= #1 1'b0;
    repeat (10) @(posedge clk);
    clear_log();
    expect_equal(bvalid, 1, "a pending response stays valid during rst_n");
    expect_equal(awready | wready | arready, 0, "no transfer taken during rst_n");
    wait_response(0);
    @(posedge clk);
    rst_n <= #1 1'b1;
    end_edge = edge_count + 1;
    // An access in the first aclk cycle after the reset ends
    @(posedge aclk);
    write_full(12'h130, 32'h77, 4'hF, 0, 0, completed);
    if (completed - end_edge < 8) begin
      fail($sformatf("write taken %0d edges after rst_n ended", completed - end_edge));
    end
    expect_read(12'h130, 32'h77, "write in the first cycle after rst_n");
    read(12'h004, data);
    expect_equal(data[11], 1, "CLK_RESET after rst_n");
    expect_equal(data[1], 1, "CLEARING after rst_n");
    expect_read(12'h000, 32'd0, "rst_n cleared RUN");
    expect_read(12'h00C, 32'd9, "other registers keep their values");
    wait_idle();
    expect_equal(clear_edges.size(), 1, "one clear after rst_n");
    expect_equal(dump_edges.size(), 0, "no dump after rst_n");
    expect_equal(strobe_edges.size(), 0, "no strobe after rst_n");
    expect_equal(cfg_last[0][1], 32'h0000_0103, "config rewritten after rst_n");
    expect_equal(cfg_last[0][2], 32'd9, "window rewritten after rst_n");
    expect_equal(cfg_last[3][0], 32'h77, "offset written after rst_n");
  endtask

  // aresetn alone, in mid-run
  task automatic test_aclock_reset();
    logic [31:0] data;
    int completed;
    int last_strobe;
    write(12'h008, 32'd200);
    write(12'h100, 32'h1234);
    write(12'h00C, 32'd5);
    write(12'h000, 32'h1);
    repeat (300) @(posedge clk);
    clear_log();
    @(posedge aclk);
    aresetn <= #1 1'b0;
    @(posedge aclk);
    aresetn <= #1 1'b1;
    // An access in the first aclk cycle after aresetn
    write_full(12'h110, 32'hABCD, 4'hF, 0, 0, completed);
    expect_read(12'h110, 32'hABCD, "write in the first cycle after aresetn");
    expect_read(12'h000, 32'd0, "aresetn clears RUN");
    expect_read(12'h008, 32'd128, "aresetn resets SUBGATE_CYCLES");
    expect_read(12'h100, 32'd0, "aresetn resets CH_OFFSET");
    read(12'h004, data);
    expect_equal(data[11], 1, "CLK_RESET reads 1 after aresetn");
    expect_equal(data[0], 1, "the run drains after aresetn");
    repeat (400) @(posedge clk);
    expect_equal(strobe_edges.size(), 1, "the run ends at its next boundary");
    if (strobe_edges.size() >= 1) begin
      expect_equal(strobe_runs[0], 0, "that boundary is the final strobe");
    end
    expect_equal(cfg_last[0][0], 0, "offset rewritten with its reset value");
    expect_equal(cfg_last[1][0], 32'hABCD, "new offset after aresetn");
    while (u_sequencer.draining_q) begin
      records_done(1);
    end
    wait_idle();
    expect_equal(cfg_last[2][2], 1, "window rewritten after the drain");
    last_strobe = strobe_edges.size();
    repeat (300) @(posedge clk);
    expect_equal(strobe_edges.size(), last_strobe, "no start after aresetn");
  endtask

  // Each command, then each reset alone a few aclk edges later: the command
  // acts at most once, and nothing acts after the reset that nobody issued
  task automatic test_command_then_reset();
    logic [31:0] data;
    logic [31:0] command_word [3];
    int release_edge;
    int after;
    command_word[0] = 32'h2;
    command_word[1] = 32'h1;
    command_word[2] = 32'h4;
    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
      for (int command = 0; command < 3; command++) begin
        for (int delay = 0; delay < 4; delay++) begin
          clear_log();
          fork
            begin
              write_full(12'h000, command_word[command], 4'hF, 0, 0, branch_completed);
            end
            begin
              @(posedge aclk);
              repeat (delay) @(posedge aclk);
              if (reset_kind == 0) begin
                rst_n <= #1 1'b0;
                repeat (2) @(posedge clk);
                rst_n <= #1 1'b1;
                release_edge = edge_count + 1;
              end else begin
                aresetn <= #1 1'b0;
                @(posedge aclk);
                aresetn <= #1 1'b1;
                release_edge = edge_count + 2;
              end
            end
          join
          repeat (8) @(posedge clk);
          if (dumping_status) begin
            tables_done(8);
          end
          if (running_status) begin
            stop_and_drain();
          end
          wait_idle();
          repeat (20) @(posedge clk);
          after = 0;
          foreach (clear_edges[i]) begin
            if (clear_edges[i] > release_edge + 2) begin
              after++;
            end
          end
          expect_equal(after, (reset_kind == 0) ? 1 : 0, $sformatf("clears after reset %0d, command %0d, delay %0d", reset_kind, command, delay));
          expect_equal(clear_edges.size() <= after + (command == 0), 1, "a clear at most once");
          after = 0;
          foreach (dump_edges[i]) begin
            if (dump_edges[i] > release_edge + 2) begin
              after++;
            end
          end
          expect_equal(after, 0, $sformatf("dumps after reset %0d, command %0d, delay %0d", reset_kind, command, delay));
          expect_equal(dump_edges.size() <= (command == 2), 1, "a dump at most once");
          after = 0;
          foreach (strobe_edges[i]) begin
            if (strobe_edges[i] > release_edge + 4 && strobe_runs[i]) begin
              after++;
            end
          end
          expect_equal(after, 0, $sformatf("running strobes after reset %0d, command %0d, delay %0d", reset_kind, command, delay));
          read(12'h000, data);
          expect_equal(data, 0, "RUN is 0 after the reset");
          clear_status();
        end
      end
    end
    // A start still ahead of b_0 when aresetn comes is withdrawn
    clear_log();
    fork
      begin
        int completed;
        write_full(12'h000, 32'h1, 4'hF, 0, 0, completed);
      end
      begin
        @(posedge aclk);
        aresetn <= #1 1'b0;
        @(posedge aclk);
        aresetn <= #1 1'b1;
      end
    join
    repeat (600) @(posedge clk);
    expect_equal(strobe_edges.size(), 0, "a start just before aresetn makes no strobe");
    expect_equal(running_status, 0, "no run after aresetn");
  endtask

  // Writes in flight: a write that meets the start of rst_n, RUN behind a
  // clear held in the clear after rst_n, and W written before a run that
  // waits for a drain
  task automatic test_writes_in_flight();
    int base;
    int seen_edge;
    int completed;
    int fall_edge;
    int first_strobe;
    logic [31:0] data;
    // rst_n first sampled from four clk edges before the edge that would
    // take the write up to that edge. The write must not be taken once the
    // ready flops were set with rst_n low, and a write taken must act.
    for (int lead = 0; lead < 4; lead++) begin
      write(12'h120, 32'h5000_0000 + 32'(lead));
      @(posedge aclk);
      base = edge_count;
      seen_edge = base + 4 - lead;
      fork
        write_full(12'h120, 32'hA000_0000 + 32'(lead), 4'hF, 1, 1, completed);
        begin
          wait_edge(seen_edge - 1);
          rst_n <= #1 1'b0;
          repeat (4) @(posedge clk);
          rst_n <= #1 1'b1;
        end
      join
      if (completed > seen_edge + 1 && completed < seen_edge + 4) begin
        fail($sformatf("write taken at edge %0d, in rst_n first seen at edge %0d", completed, seen_edge));
      end
      if (completed > seen_edge + 1 && lead < 2) begin
        fail($sformatf("write with rst_n %0d edges ahead was not taken before it", lead));
      end
      wait_idle();
      expect_read(12'h120, 32'hA000_0000 + 32'(lead), $sformatf("write meets rst_n %0d edges ahead", lead));
    end
    clear_status();
    // RUN behind CLEAR, both written in the clear after rst_n: RUNNING stays
    // 0 until the run starts after the second clear
    clear_log();
    rst_n <= #1 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= #1 1'b1;
    repeat (20) @(posedge aclk);
    write(12'h000, 32'h2);
    write(12'h000, 32'h1);
    do begin
      @(posedge clk);
      if (running_status && (clearing_status || u_sequencer.clear_pending_q)) begin
        fail("RUNNING while the run waits behind the clears");
      end
    end while (clearing_status || u_sequencer.clear_pending_q);
    expect_equal(clear_edges.size(), 2, "the clear after rst_n and the clear written in it");
    stop_and_drain();
    // W written in the last sub-gate, then RUN cleared and set again: the
    // run keeps its W, and the next one starts with the new W
    write(12'h00C, 32'd3);
    write(12'h008, 32'd128);
    write(12'h000, 32'h1);
    repeat (300) @(posedge clk);
    clear_log();
    write(12'h00C, 32'd6);
    write(12'h000, 32'h0);
    write(12'h000, 32'h1);
    while (!u_sequencer.draining_q) begin
      @(posedge clk);
    end
    expect_equal(cfg_count[0][2], 0, "W held during the run");
    fork
      begin
        repeat (8) records_done(1);
      end
      wait_fall_draining(fall_edge);
    join
    wait_edge(fall_edge + 8);
    first_strobe = -1;
    foreach (strobe_edges[i]) begin
      if (strobe_edges[i] > fall_edge && first_strobe < 0) begin
        first_strobe = strobe_edges[i];
      end
    end
    expect_equal(first_strobe, fall_edge + 6, "b_0 after the drain");
    for (int c = 0; c < 4; c++) begin
      expect_equal(cfg_last[c][2], 6, "W of the run after the drain");
      expect_equal(cfg_count[c][2] == 1 && cfg_edge[c][2] > fall_edge && cfg_edge[c][2] < first_strobe, 1, "W sent between the drain and b_0");
    end
    stop_and_drain();
  endtask

  // Random traffic on both channels with random handshake delays, checked
  // against a register model
  task automatic test_random_traffic();
    logic [31:0] model [4];
    logic [31:0] data;
    int completed;
    for (int c = 0; c < 4; c++) begin
      model[c] = 32'h0;
      write(12'h100 + 12'(16 * c), 32'h0);
    end
    for (int i = 0; i < 60; i++) begin
      int c;
      int r;
      logic [31:0] value;
      c = $urandom_range(0, 3);
      r = $urandom_range(0, 3);
      value = $urandom;
      fork
        begin
          write_full(12'h100 + 12'(16 * c), value, 4'hF, $urandom_range(0, 3), $urandom_range(0, 3), completed);
        end
        begin
          wait_aclk($urandom_range(0, 3));
          read(12'h100 + 12'(16 * r), data);
        end
      join
      model[c] = value;
      expect_read(12'h100 + 12'(16 * c), model[c], "random write read back");
      if (r != c) begin
        expect_equal(data, model[r], "random read of another channel");
      end
    end
    repeat (10) @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      expect_equal(cfg_last[c][0], model[c], "partition holds the last offset");
    end
  endtask

  // Tests run one after the other, each in its own process
  int phase;

  initial begin
    phase = 0;
    errors = 0;
    awvalid = 1'b0;
    awaddr = 12'd0;
    wvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = 12'd0;
    rready = 1'b0;
    dropped_event = 1'b0;
    restarted_event = 1'b0;
    subgate_record_done = 1'b0;
    table_record_done = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    clear_log();
    power_up();
    phase = 1;
  end

  initial begin
    wait (phase == 1);
    $display("%0.1f us: test_reset_values", $realtime / 1000.0);
    test_reset_values();
    phase = 2;
  end

  initial begin
    wait (phase == 2);
    $display("%0.1f us: test_registers", $realtime / 1000.0);
    test_registers();
    phase = 3;
  end

  initial begin
    wait (phase == 3);
    $display("%0.1f us: test_same_edge", $realtime / 1000.0);
    test_same_edge();
    phase = 4;
  end

  initial begin
    wait (phase == 4);
    $display("%0.1f us: test_read_to_clear", $realtime / 1000.0);
    test_read_to_clear();
    phase = 5;
  end

  initial begin
    wait (phase == 5);
    $display("%0.1f us: test_runs", $realtime / 1000.0);
    test_runs();
    phase = 6;
  end

  initial begin
    wait (phase == 6);
    $display("%0.1f us: test_drain_limit", $realtime / 1000.0);
    test_drain_limit();
    phase = 7;
  end

  initial begin
    wait (phase == 7);
    $display("%0.1f us: test_commands_that_meet", $realtime / 1000.0);
    test_commands_that_meet();
    phase = 8;
  end

  initial begin
    wait (phase == 8);
    $display("%0.1f us: test_stop_near_deferred_start", $realtime / 1000.0);
    test_stop_near_deferred_start();
    phase = 9;
  end

  initial begin
    wait (phase == 9);
    $display("%0.1f us: test_clock_reset", $realtime / 1000.0);
    test_clock_reset();
    phase = 10;
  end

  initial begin
    wait (phase == 10);
    $display("%0.1f us: test_aclock_reset", $realtime / 1000.0);
    test_aclock_reset();
    phase = 11;
  end

  initial begin
    wait (phase == 11);
    $display("%0.1f us: test_command_then_reset", $realtime / 1000.0);
    test_command_then_reset();
    phase = 12;
  end

  initial begin
    wait (phase == 12);
    $display("%0.1f us: test_random_traffic", $realtime / 1000.0);
    test_random_traffic();
    phase = 13;
  end

  initial begin
    wait (phase == 13);
    $display("%0.1f us: test_writes_in_flight", $realtime / 1000.0);
    test_writes_in_flight();
    phase = 14;
  end

  initial begin
    wait (phase == 14);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
