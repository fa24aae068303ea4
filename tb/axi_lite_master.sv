`timescale 1ns / 1ps

// AXI4-Lite master and port checks for the core testbench
module axi_lite_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  int unsigned edge_count,
  input  logic        check_enable,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // A handshake that takes longer than this many aclk cycles is reported
  localparam int TIMEOUT = 4000;

  int          errors = 0;
  string       run_name = "";

  // Edges of the last write and read, counted in clk edges
  int unsigned aw_edge;
  int unsigned w_edge;
  int unsigned write_edge;
  int unsigned read_edge;
  event        write_complete;
  int          handshakes_in_blackout = 0;

  // A write or read waiting for its response, and one that aresetn ended
  bit          write_waiting = 1'b0;
  bit          read_waiting = 1'b0;
  bit          write_ended = 1'b0;
  bit          read_ended = 1'b0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  // Outputs change on a clk falling edge, clear of every sampling edge
  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ns %s: AXI %s", $time, run_name, message);
    end
  endtask

  // Write with the address and data issued aw_delay and w_delay cycles after
  // the call, and bready held low for b_hold cycles once bvalid is seen. A
  // delay of -1 drives at once, for a caller that is on a clk falling edge.
  task automatic write_ex(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input int aw_delay, input int w_delay, input int b_hold);
    int wait_cycles;
    fork
      begin
        if (aw_delay >= 0) begin
          repeat (aw_delay) @(posedge aclk);
          @(negedge clk);
        end
        awvalid = 1'b1;
        awaddr = address;
        awprot = 3'b000;
        wait_cycles = 0;
        do begin
          @(posedge aclk);
          wait_cycles++;
        end while (!awready && wait_cycles < TIMEOUT);
        if (!awready) fail($sformatf("write address 0x%03h never accepted", address));
        aw_edge = edge_count;
        @(negedge clk);
        awvalid = 1'b0;
      end
      begin
        int w_cycles;
        if (w_delay >= 0) begin
          repeat (w_delay) @(posedge aclk);
          @(negedge clk);
        end
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
        w_cycles = 0;
        do begin
          @(posedge aclk);
          w_cycles++;
        end while (!wready && w_cycles < TIMEOUT);
        if (!wready) fail($sformatf("write data to 0x%03h never accepted", address));
        w_edge = edge_count;
        @(negedge clk);
        wvalid = 1'b0;
      end
    join
    write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
    write_waiting = 1'b1;
    -> write_complete;

    // Response, unless aresetn ends the write first
    if (b_hold > 0) begin
      wait_cycles = 0;
      while (!bvalid && wait_cycles < TIMEOUT && !write_ended) begin
        @(posedge aclk);
        wait_cycles++;
      end
      repeat (b_hold) @(posedge aclk);
    end
    if (!write_ended) begin
      @(negedge clk);
      bready = 1'b1;
      wait_cycles = 0;
      do begin
        @(posedge aclk);
        wait_cycles++;
      end while (!bvalid && wait_cycles < TIMEOUT && !write_ended);
    end
    write_waiting = 1'b0;
    if (write_ended) begin
      wait (!write_ended);
      return;
    end
    if (!bvalid) fail($sformatf("no write response from 0x%03h", address));
    else if (bresp !== 2'b00) fail($sformatf("write response %0d from 0x%03h", bresp, address));
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    write_ex(address, data, 4'hF, 0, 0, 0);
  endtask

  // Read with rready held low for r_hold cycles once rvalid is seen
  task automatic read_ex(input logic [11:0] address, output logic [31:0] data, input int ar_delay, input int r_hold);
    int wait_cycles;
    if (ar_delay >= 0) begin
      repeat (ar_delay) @(posedge aclk);
      @(negedge clk);
    end
    arvalid = 1'b1;
    araddr = address;
    arprot = 3'b000;
    wait_cycles = 0;
    do begin
      @(posedge aclk);
      wait_cycles++;
    end while (!arready && wait_cycles < TIMEOUT);
    if (!arready) fail($sformatf("read address 0x%03h never accepted", address));
    read_edge = edge_count;
    read_waiting = 1'b1;
    @(negedge clk);
    arvalid = 1'b0;

    // Data, unless aresetn ends the read first
    if (r_hold > 0) begin
      wait_cycles = 0;
      while (!rvalid && wait_cycles < TIMEOUT && !read_ended) begin
        @(posedge aclk);
        wait_cycles++;
      end
      repeat (r_hold) @(posedge aclk);
    end
    if (!read_ended) begin
      @(negedge clk);
      rready = 1'b1;
      wait_cycles = 0;
      do begin
        @(posedge aclk);
        wait_cycles++;
      end while (!rvalid && wait_cycles < TIMEOUT && !read_ended);
    end
    read_waiting = 1'b0;
    if (read_ended) begin
      data = '0;
      wait (!read_ended);
      return;
    end
    if (!rvalid) fail($sformatf("no read data from 0x%03h", address));
    else if (rresp !== 2'b00) fail($sformatf("read response %0d from 0x%03h", rresp, address));
    data = rdata;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    read_ex(address, data, 0, 0);
  endtask

  // Port rules seen at every aclk edge
  logic        clk_reset_seen = 1'b0;
  int          since_clk_reset = 100;
  logic        b_waiting = 1'b0;
  logic [1:0]  b_held;
  logic        r_waiting = 1'b0;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;

  // rst_n belongs to clk, so the port may still take a transfer at the
  // first aclk edge at which rst_n reads low, but at none after it.
  logic        rst_n_last_edge = 1'b1;

  // aresetn ends every transfer: both response valids are low from the edge
  // after the first one that samples it low, and a response comes only for
  // a transfer taken at an edge that sampled it high. rst_n alone keeps a
  // waiting response.
  logic        aresetn_last_edge = 1'b1;
  int          aw_open = 0;
  int          w_open = 0;
  int          ar_open = 0;
  logic        b_stray = 1'b0;
  logic        r_stray = 1'b0;

  always @(posedge aclk) begin
    logic handshake;
    logic write_stray;
    logic read_stray;
    handshake = (awvalid && awready) || (wvalid && wready) || (arvalid && arready);
    write_stray = bvalid === 1'b1 && (aw_open == 0 || w_open == 0);
    read_stray = rvalid === 1'b1 && ar_open == 0;

    if (check_enable) begin
      if (!aresetn || (!rst_n && !rst_n_last_edge)) begin
        if (handshake) fail($sformatf("transfer accepted while a reset is asserted (rst_n %b, aresetn %b)", rst_n, aresetn));
      end else if (rst_n && since_clk_reset < 3) begin
        if (handshake) begin
          handshakes_in_blackout++;
          fail($sformatf("transfer accepted at aclk edge %0d after rst_n ended", since_clk_reset + 2));
        end
      end

      if (!aresetn_last_edge) begin
        if (bvalid !== 1'b0) fail($sformatf("BVALID %b at clk edge %0d, after an aclk edge that sampled aresetn low", bvalid, edge_count));
        if (rvalid !== 1'b0) fail($sformatf("RVALID %b at clk edge %0d, after an aclk edge that sampled aresetn low", rvalid, edge_count));
      end else begin
        if (b_waiting && (bvalid !== 1'b1 || bresp !== b_held)) fail("write response withdrawn or changed before it was taken");
        if (r_waiting && (rvalid !== 1'b1 || rdata !== r_held_data || rresp !== r_held_resp)) begin
          fail("read data withdrawn or changed before it was taken");
        end
      end
      if (write_stray && !b_stray) begin
        fail($sformatf("write response at clk edge %0d without a write taken since aresetn or the last response", edge_count));
      end
      if (read_stray && !r_stray) begin
        fail($sformatf("read response at clk edge %0d without a read taken since aresetn or the last response", edge_count));
      end
      if (aresetn && rst_n && ($isunknown(awready) || $isunknown(wready) || $isunknown(arready) || $isunknown(bvalid) || $isunknown(rvalid))) begin
        fail("unknown handshake output");
      end
    end

    if (!aresetn) begin
      aw_open = 0;
      w_open = 0;
      ar_open = 0;
      if (write_waiting && !(bvalid && bready)) write_ended = 1'b1;
      if (read_waiting && !(rvalid && rready)) read_ended = 1'b1;
    end else begin
      if (awvalid && awready) aw_open++;
      if (wvalid && wready) w_open++;
      if (bvalid === 1'b1 && bready && aw_open > 0 && w_open > 0) begin
        aw_open--;
        w_open--;
      end
      if (arvalid && arready) ar_open++;
      if (rvalid === 1'b1 && rready && ar_open > 0) ar_open--;
    end

    rst_n_last_edge <= rst_n;
    aresetn_last_edge <= aresetn;
    b_stray <= write_stray && !bready;
    r_stray <= read_stray && !rready;
    b_waiting <= bvalid === 1'b1 && !bready;
    b_held <= bresp;
    r_waiting <= rvalid === 1'b1 && !rready;
    r_held_data <= rdata;
    r_held_resp <= rresp;

    // The first edge that samples rst_n high sees -1, so edges 1 to 4 after
    // the reset see -1 to 2.
    if (!rst_n) begin
      since_clk_reset <= -1;
    end else if (since_clk_reset < 100) begin
      since_clk_reset <= since_clk_reset + 1;
    end
  end

  // A transfer that aresetn ended: once the reset is over its ready is held
  // high for a few aclk cycles, so that a response that should not come is
  // taken, and reported above, rather than left to block the port.
  localparam int DROP_WATCH = 8;

  initial begin
    forever begin
      @(posedge aclk);
      if (write_ended || read_ended) begin
        while (!aresetn) @(posedge aclk);
        @(negedge clk);
        if (write_ended) bready = 1'b1;
        if (read_ended) rready = 1'b1;
        repeat (DROP_WATCH) @(posedge aclk);
        @(negedge clk);
        if (write_ended) bready = 1'b0;
        if (read_ended) rready = 1'b0;
        wait (!write_waiting && !read_waiting);
        write_ended = 1'b0;
        read_ended = 1'b0;
      end
    end
  end

endmodule
