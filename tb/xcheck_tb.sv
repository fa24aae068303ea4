// Unknown control outputs of the core after reset, in a four-state simulator
//
// Every flop and SRAM word starts unknown. Both resets are applied together,
// then a run with timestamps on every channel goes through its results, the
// drain and a status read. From the first cycle after the resets every
// handshake output of the top and every hop output of the partitions must be
// 0 or 1.
`timescale 1ns / 1ps

module xcheck_tb;
  import mda_pkg::*;

  localparam real CLK_PERIOD_NS = 6.666;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1600;
  localparam int DRAIN_CYCLES = 1200;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;

  logic                          clk = 1'b0;
  logic                          aclk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          aresetn = 1'b0;

  logic [LANES-1:0]              ts_valid [4];
  logic [TIME_BITS*LANES-1:0]    ts_time [4];
  logic [COUNT_BITS*LANES-1:0]   ts_count [4];

  logic                          res_valid;
  logic                          res_last;
  logic [63:0]                   res_data;

  logic                          awvalid = 1'b0;
  logic                          awready;
  logic [11:0]                   awaddr = '0;
  logic                          wvalid = 1'b0;
  logic                          wready;
  logic [31:0]                   wdata = '0;
  logic                          bvalid;
  logic                          bready = 1'b0;
  logic [1:0]                    bresp;
  logic                          arvalid = 1'b0;
  logic                          arready;
  logic [11:0]                   araddr = '0;
  logic                          rvalid;
  logic                          rready = 1'b0;
  logic [31:0]                   rdata;
  logic [1:0]                    rresp;
  logic [19:0]                   scan_out;

  bit  timestamps_on = 1'b0;
  bit  checking = 1'b0;
  int  unknowns = 0;
  int  results = 0;

  mda_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .ts0_valid(ts_valid[0]),
    .ts0_time(ts_time[0]),
    .ts0_count(ts_count[0]),
    .ts1_valid(ts_valid[1]),
    .ts1_time(ts_time[1]),
    .ts1_count(ts_count[1]),
    .ts2_valid(ts_valid[2]),
    .ts2_time(ts_time[2]),
    .ts2_count(ts_count[2]),
    .ts3_valid(ts_valid[3]),
    .ts3_time(ts_time[3]),
    .ts3_count(ts_count[3]),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_last(res_last),
    .res_data(res_data),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Clocks: aclk rises with every other clk rising edge, in the same process
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Control outputs
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("%t: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("res_valid", res_valid);
      expect_known("res_last", res_last);
      expect_known("s_axi_awready", awready);
      expect_known("s_axi_wready", wready);
      expect_known("s_axi_bvalid", bvalid);
      expect_known("s_axi_arready", arready);
      expect_known("s_axi_rvalid", rvalid);
      expect_known("u_ch0.res_in_ready", dut.u_ch0.res_in_ready);
      expect_known("u_ch0.res_out_valid", dut.u_ch0.res_out_valid);
      expect_known("u_ch1.res_in_ready", dut.u_ch1.res_in_ready);
      expect_known("u_ch1.res_out_valid", dut.u_ch1.res_out_valid);
      expect_known("u_ch2.res_in_ready", dut.u_ch2.res_in_ready);
      expect_known("u_ch2.res_out_valid", dut.u_ch2.res_out_valid);
      expect_known("u_ch3.res_in_ready", dut.u_ch3.res_in_ready);
      expect_known("u_ch3.res_out_valid", dut.u_ch3.res_out_valid);
      if (res_valid === 1'b1 && res_last === 1'b1) begin
        results++;
      end
    end
  end

  // Timestamps: one a cycle on lane 0 of every channel, channels a little apart
  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      ts_valid[channel] = '0;
      ts_time[channel] = '0;
      ts_count[channel] = '0;
    end
    forever begin
      @(negedge clk);
      for (int channel = 0; channel < 4; channel++) begin
        ts_valid[channel] = LANES'(timestamps_on);
        ts_time[channel][TIME_BITS-1:0] += TIME_BITS'(300 + channel);
        ts_count[channel][COUNT_BITS-1:0] += COUNT_BITS'(1);
      end
    end
  end

  // Register access on aclk. Signals change on the falling edge, and a
  // handshake is taken from the values just after it, which the next rising
  // edge samples.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;

    @(negedge aclk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    for (int cycle = 0; awvalid || wvalid; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) $fatal(1, "XCHECK FAIL: write of 0x%h not taken", address);
      #1;
      address_taken = awvalid && (awready === 1'b1);
      data_taken = wvalid && (wready === 1'b1);
      @(negedge aclk);
      awvalid = awvalid && !address_taken;
      wvalid = wvalid && !data_taken;
    end

    bready = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) $fatal(1, "XCHECK FAIL: no response to the write of 0x%h", address);
      #1;
      if (bvalid === 1'b1) break;
      @(negedge aclk);
    end
    @(negedge aclk);
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge aclk);
    arvalid = 1'b1;
    araddr = address;
    for (int cycle = 0; ; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) $fatal(1, "XCHECK FAIL: read of 0x%h not taken", address);
      #1;
      if (arready === 1'b1) break;
      @(negedge aclk);
    end
    @(negedge aclk);
    arvalid = 1'b0;

    rready = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) $fatal(1, "XCHECK FAIL: no data for the read of 0x%h", address);
      #1;
      if (rvalid === 1'b1) break;
      @(negedge aclk);
    end
    data = rdata;
    @(negedge aclk);
    rready = 1'b0;
  endtask

  initial begin
    logic [31:0] status;

    // Both resets together, released on a clk falling edge after an aclk rise
    repeat (RESET_CYCLES) @(posedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    // Table clear after the reset, then a run with the shortest sub-gate
    repeat (300) @(posedge clk);
    timestamps_on = 1'b1;
    write_register(12'h000, 32'h1);
    repeat (RUN_CYCLES) @(posedge clk);
    write_register(12'h000, 32'h0);
    repeat (DRAIN_CYCLES) @(posedge clk);
    timestamps_on = 1'b0;
    read_register(12'h004, status);
    repeat (20) @(posedge clk);

    $display("status 0x%h, %0d records seen", status, results);
    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", unknowns);
    end else if (results == 0) begin
      $error("XCHECK FAIL: no record left the core");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD_NS * (RUN_CYCLES + DRAIN_CYCLES + 4000));
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
