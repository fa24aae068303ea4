--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -33,6 +33,9 @@
   // A handshake that takes longer than this many aclk cycles is reported
   localparam int TIMEOUT = 4000;
 
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
   int          errors = 0;
   string       run_name = "";
 
@@ -41,6 +44,8 @@
   int unsigned w_edge;
   int unsigned write_edge;
   int unsigned read_edge;
+  int unsigned b_edge;
+  int unsigned r_edge;
   event        write_complete;
   int          handshakes_in_blackout = 0;
 
@@ -76,7 +81,7 @@
   // the call, and bready held low for b_hold cycles once bvalid is seen. A
   // delay of -1 drives at once, for a caller that is on a clk falling edge.
   task automatic write_ex(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                          input int aw_delay, input int w_delay, input int b_hold);
+                          input int aw_delay, input int w_delay, input int b_hold, input logic [1:0] response = OKAY);
     int wait_cycles;
     fork
       begin
@@ -144,8 +149,9 @@
       wait (!write_ended);
       return;
     end
+    b_edge = edge_count;
     if (!bvalid) fail($sformatf("no write response from 0x%03h", address));
-    else if (bresp !== 2'b00) fail($sformatf("write response %0d from 0x%03h", bresp, address));
+    else if (bresp !== response) fail($sformatf("write response %0d from 0x%03h, expected %0d", bresp, address, response));
     @(negedge clk);
     bready = 1'b0;
   endtask
@@ -155,7 +161,8 @@
   endtask
 
   // Read with rready held low for r_hold cycles once rvalid is seen
-  task automatic read_ex(input logic [11:0] address, output logic [31:0] data, input int ar_delay, input int r_hold);
+  task automatic read_ex(input logic [11:0] address, output logic [31:0] data, input int ar_delay, input int r_hold,
+                         input logic [1:0] response = OKAY);
     int wait_cycles;
     if (ar_delay >= 0) begin
       repeat (ar_delay) @(posedge aclk);
@@ -199,8 +206,9 @@
       wait (!read_ended);
       return;
     end
+    r_edge = edge_count;
     if (!rvalid) fail($sformatf("no read data from 0x%03h", address));
-    else if (rresp !== 2'b00) fail($sformatf("read response %0d from 0x%03h", rresp, address));
+    else if (rresp !== response) fail($sformatf("read response %0d from 0x%03h, expected %0d", rresp, address, response));
     data = rdata;
     @(negedge clk);
     rready = 1'b0;
@@ -270,6 +278,11 @@
       if (aresetn && rst_n && ($isunknown(awready) || $isunknown(wready) || $isunknown(arready) || $isunknown(bvalid) || $isunknown(rvalid))) begin
         fail("unknown handshake output");
       end
+
+      // Only OKAY and SLVERR, and an error read carries no data
+      if (bvalid === 1'b1 && bresp !== OKAY && bresp !== SLVERR) fail($sformatf("write response %b", bresp));
+      if (rvalid === 1'b1 && rresp !== OKAY && rresp !== SLVERR) fail($sformatf("read response %b", rresp));
+      if (rvalid === 1'b1 && rresp === SLVERR && rdata !== '0) fail($sformatf("read data %08h with SLVERR", rdata));
     end
 
     if (!aresetn) begin
--- a/tb/mda_top_tb.sv
+++ b/tb/mda_top_tb.sv
@@ -32,6 +32,9 @@
   localparam int CLK_RESET = 11;
   localparam logic [31:0] RC_MASK = 32'h0000_0F00;
 
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
   localparam int MAX_EXPECT = 4096;
   localparam int MAX_RECORDS = 1024;
   localparam int TABLE_WORDS = 257;
@@ -49,6 +52,19 @@
     return 32'h1F | ((32'h1 << LANES) - 1) << 8;
   endfunction
 
+  // Addresses that hold a register, and those with an RW or W field
+  function automatic bit mapped(input logic [11:0] address);
+    if (address < 12'h020) return 1'b1;
+    return address >= 12'h100 && address < 12'h140 && address[3:2] < 2'd2;
+  endfunction
+
+  function automatic bit writable(input logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    if (word == STATUS || word == DROP_TOTAL || word == SUBGATE_INDEX || word == VERSION) return 1'b0;
+    return mapped(address);
+  endfunction
+
   // Clocks: aclk rises on every odd clk edge, both from one process so
   // that no clock lags the other by a delta cycle.
   real         period_ns;
@@ -324,6 +340,26 @@
     reg_read(STATUS, status);
   endtask
 
+  // Accesses that must answer SLVERR, reads with data 0
+  task automatic write_error(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int delay = 0);
+    u_axi.write_ex(address, data, strobe, delay, delay, 0, SLVERR);
+  endtask
+
+  task automatic read_error(input logic [11:0] address, input int delay = 0);
+    logic [31:0] data;
+    u_axi.read_ex(address, data, delay, 0, SLVERR);
+    if (data !== 32'h0) fail($sformatf("read of 0x%03h without a register gives %08h", address, data));
+  endtask
+
+  // Clk edges from the last write or read being taken to its response
+  function automatic int write_latency();
+    return int'(u_axi.b_edge - u_axi.write_edge);
+  endfunction
+
+  function automatic int read_latency();
+    return int'(u_axi.r_edge - u_axi.read_edge);
+  endfunction
+
   // Reads STATUS until its RC bits are clear, then forgets what was seen
   task automatic clear_rc();
     logic [31:0] status;
@@ -1239,14 +1275,14 @@
     reg_expect(SUBGATE_CYCLES, 32'h0000_0FC8, "G upper byte alone");
 
     // Addresses without a register
-    reg_write(12'h020, 32'hFFFF_FFFF);
-    reg_write(12'h0FC, 32'hFFFF_FFFF);
-    reg_write(12'h144, 32'hFFFF_FFFF);
-    reg_write(12'hFFC, 32'hFFFF_FFFF);
-    reg_expect(12'h020, 32'h0, "unmapped 0x020");
-    reg_expect(12'h0FC, 32'h0, "unmapped 0x0FC");
-    reg_expect(12'h144, 32'h0, "unmapped 0x144");
-    reg_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
+    write_error(12'h020, 32'hFFFF_FFFF, 4'hF);
+    write_error(12'h0FC, 32'hFFFF_FFFF, 4'hF);
+    write_error(12'h144, 32'hFFFF_FFFF, 4'hF);
+    write_error(12'hFFC, 32'hFFFF_FFFF, 4'hF);
+    read_error(12'h020);
+    read_error(12'h0FC);
+    read_error(12'h144);
+    read_error(12'hFFC);
     reg_expect(12'h00E, 32'd128, "W at a byte address inside its word");
     reg_expect(SUBGATE_CYCLES, 32'h0000_0FC8, "G after unmapped writes");
     reg_expect(ch_offset(1), 32'h55BB_33DD, "CH_OFFSET after unmapped writes");
@@ -2282,6 +2318,369 @@
     run_name = test_name;
   endtask
 
+  // Register values that a stray write of all ones or of zeros would change
+  localparam logic [31:0] HELD_G = 32'd200;
+  localparam logic [31:0] HELD_W = 32'd3;
+  localparam logic [31:0] HELD_L = 32'd17;
+
+  function automatic logic [31:0] held_offset(input int c);
+    return 32'h1357_9BD0 + 32'(c);
+  endfunction
+
+  function automatic logic [31:0] held_config(input int c);
+    return (32'(c + 3) | 32'h100) & config_mask();
+  endfunction
+
+  task automatic write_held_registers();
+    reg_write(SUBGATE_CYCLES, HELD_G);
+    reg_write(WINDOW_LENGTH, HELD_W);
+    reg_write(SWEEP_LENGTH, HELD_L);
+    for (int c = 0; c < 4; c++) begin
+      reg_write(ch_offset(c), held_offset(c));
+      reg_write(ch_config(c), held_config(c));
+    end
+  endtask
+
+  task automatic check_held_registers(input logic [31:0] control, input string what);
+    reg_expect(CONTROL, control, what);
+    reg_expect(SUBGATE_CYCLES, HELD_G, what);
+    reg_expect(WINDOW_LENGTH, HELD_W, what);
+    reg_expect(SWEEP_LENGTH, HELD_L, what);
+    for (int c = 0; c < 4; c++) begin
+      reg_expect(ch_offset(c), held_offset(c), what);
+      reg_expect(ch_config(c), held_config(c), what);
+    end
+  endtask
+
+  // Value read at a mapped address other than STATUS while the core is idle
+  // with the held values, SUBGATE_INDEX at index and DROP_TOTAL at total
+  function automatic logic [31:0] held_value(input logic [11:0] address, input logic [31:0] index, input logic [31:0] total);
+    case ({address[11:2], 2'b00})
+      CONTROL: return 32'h0;
+      SUBGATE_CYCLES: return HELD_G;
+      WINDOW_LENGTH: return HELD_W;
+      SWEEP_LENGTH: return HELD_L;
+      DROP_TOTAL: return total;
+      SUBGATE_INDEX: return index;
+      VERSION: return {24'h4D4441, 8'(LANES)};
+      default: return address[2] ? held_config(int'(address[5:4])) : held_offset(int'(address[5:4]));
+    endcase
+  endfunction
+
+  // A write of all ones and a read at one address, each answered as the
+  // register map says and as late as the reference accesses
+  task automatic sweep_access(input logic [11:0] address, input logic [31:0] index, input logic [31:0] total,
+                              input int write_cycles, input int read_cycles);
+    if (writable(address)) reg_write(address, held_value(address, index, total));
+    else write_error(address, 32'hFFFF_FFFF, 4'hF);
+    if (write_latency() != write_cycles) begin
+      fail($sformatf("write of 0x%03h answered %0d clk cycles after it was taken, others after %0d", address, write_latency(), write_cycles));
+    end
+    if ({address[11:2], 2'b00} == STATUS) return;
+    if (mapped(address)) reg_expect(address, held_value(address, index, total), "read among error accesses");
+    else read_error(address);
+    if (read_latency() != read_cycles) begin
+      fail($sformatf("read of 0x%03h answered %0d clk cycles after it was taken, others after %0d", address, read_latency(), read_cycles));
+    end
+  endtask
+
+  // 21. Error responses: every word of the address space, errors back to
+  // back with accesses that answer OKAY, byte strobes, and errors in a run
+  task automatic test_error_responses();
+    logic [11:0] unaligned [8];
+    logic [11:0] error_address [10];
+    logic [31:0] index;
+    logic [31:0] total;
+    logic [31:0] status;
+    logic [31:0] data;
+    int write_cycles;
+    int read_cycles;
+    int mark;
+    unaligned = '{12'h006, 12'h016, 12'h01B, 12'h01F, 12'h023, 12'h0FE, 12'h109, 12'hFFF};
+
+    // Every word in turn, with REJECTED set before: no error access may
+    // change a register or clear the RC bit. The held values are written
+    // again on the way, so errors and OKAY accesses alternate at each edge
+    // of the map.
+    run_name = {test_name, "/address space"};
+    write_held_registers();
+    write_cycles = write_latency();
+    reg_read(SUBGATE_INDEX, index);
+    read_cycles = read_latency();
+    reg_read(DROP_TOTAL, total);
+    clear_rc();
+    reg_write(CONTROL, CLEAR | DUMP);
+    for (int word = 0; word < 1024; word++) begin
+      sweep_access(12'(4 * word), index, total, write_cycles, read_cycles);
+    end
+    for (int i = 0; i < 8; i++) begin
+      sweep_access(unaligned[i], index, total, write_cycles, read_cycles);
+    end
+    read_status(status);
+    if ((status & (RC_MASK | 32'h7)) != (32'h1 << REJECTED)) begin
+      fail($sformatf("STATUS %08h after the error accesses, expected REJECTED alone", status));
+    end
+    read_status(status);
+    if (status[REJECTED]) fail("REJECTED still set after a read returned it");
+    check_held_registers(32'h0, "registers after the error accesses");
+    reg_expect(SUBGATE_INDEX, index, "SUBGATE_INDEX after the error accesses");
+    reg_expect(DROP_TOTAL, total, "DROP_TOTAL after the error accesses");
+    check_silence(300, "after the error accesses");
+
+    // Writes and reads at once, each stream alternating errors and OKAY
+    // accesses with no idle aclk cycle between them
+    run_name = {test_name, "/errors back to back"};
+    fork
+      begin
+        for (int c = 0; c < 4; c++) begin
+          write_error(ch_offset(c) + 12'h8, 32'hFFFF_FFFF, 4'hF);
+          reg_write(ch_offset(c), ~held_offset(c));
+          write_error(ch_offset(c) + 12'hC, 32'h0, 4'hF);
+          reg_write(ch_config(c), held_config(c) ^ 32'h1);
+          write_error(STATUS, 32'hFFFF_FFFF, 4'hF);
+          write_error(12'h0FC - 12'(4 * c), 32'h0, 4'hF);
+        end
+      end
+      begin
+        for (int c = 0; c < 4; c++) begin
+          read_error(ch_offset(c) + 12'h8);
+          reg_expect(SUBGATE_CYCLES, HELD_G, "read between errors");
+          read_error(12'hFFC - 12'(16 * c));
+          reg_expect(VERSION, {24'h4D4441, 8'(LANES)}, "read between errors");
+          read_error(ch_offset(c) + 12'hC);
+          reg_expect(WINDOW_LENGTH, HELD_W, "read between errors");
+        end
+      end
+    join
+    for (int c = 0; c < 4; c++) begin
+      reg_expect(ch_offset(c), ~held_offset(c), "CH_OFFSET written between errors");
+      reg_expect(ch_config(c), (held_config(c) ^ 32'h1) & config_mask(), "CH_CONFIG written between errors");
+    end
+    write_held_registers();
+
+    // An error write with a read of the register beside it, and a write of
+    // that register with an error read, each pair taken on one edge
+    for (int c = 0; c < 4; c++) begin
+      fork
+        write_error(ch_config(c) + 12'h4, 32'hFFFF_FFFF, 4'hF);
+        reg_read(ch_config(c), data);
+      join
+      if (u_axi.read_edge != u_axi.write_edge) fail("an error write and a read were not taken on one edge");
+      if (data != held_config(c)) fail($sformatf("CH_CONFIG %0d reads %08h with an error write beside it", c, data));
+      fork
+        reg_write(ch_config(c), held_config(c) ^ 32'h2);
+        read_error(ch_config(c) + 12'h4);
+      join
+      if (u_axi.read_edge != u_axi.write_edge) fail("a write and an error read were not taken on one edge");
+      reg_expect(ch_config(c), (held_config(c) ^ 32'h2) & config_mask(), "CH_CONFIG written with an error read");
+    end
+    write_held_registers();
+
+    // Byte strobes: errors whatever the strobes, and OKAY at a writable
+    // address with some or none set
+    run_name = {test_name, "/errors and byte strobes"};
+    clear_rc();
+    reg_write(CONTROL, CLEAR | DUMP);
+    write_error(STATUS, 32'hFFFF_FFFF, 4'b0000);
+    write_error(STATUS, 32'hFFFF_FFFF, 4'b0010);
+    write_error(STATUS, 32'h0, 4'b0010);
+    write_error(VERSION, 32'h0, 4'b1000);
+    write_error(ch_offset(2) + 12'h8, 32'hFFFF_FFFF, 4'b0000);
+    write_error(12'hFFC, 32'hFFFF_FFFF, 4'b0101);
+    read_status(status);
+    if (!status[REJECTED]) fail($sformatf("STATUS %08h: a write of STATUS cleared REJECTED", status));
+    u_axi.write_ex(ch_offset(2), 32'hFFFF_FFFF, 4'b0000, 0, 0, 0, OKAY);
+    reg_expect(ch_offset(2), held_offset(2), "byte strobes 0000");
+    u_axi.write_ex(ch_offset(2), 32'hAABB_CCDD, 4'b0110, 0, 0, 0, OKAY);
+    data = held_offset(2);
+    reg_expect(ch_offset(2), {data[31:24], 16'hBBCC, data[7:0]}, "byte strobes 0110");
+    u_axi.write_ex(ch_config(1), 32'h0000_0005, 4'b0001, 0, 0, 0, OKAY);
+    data = held_config(1);
+    reg_expect(ch_config(1), {data[31:8], 8'h05} & config_mask(), "byte strobes 0001");
+    u_axi.write_ex(SWEEP_LENGTH, 32'h0, 4'b0000, 0, 0, 0, OKAY);
+    reg_expect(SWEEP_LENGTH, HELD_L, "byte strobes 0000");
+    u_axi.write_ex(CONTROL, RUN, 4'b0000, 0, 0, 0, OKAY);
+    reg_expect(CONTROL, 32'h0, "RUN with byte strobes 0000");
+    check_silence(300, "after RUN with byte strobes 0000");
+    write_held_registers();
+
+    // Zeros written to every kind of error address in a run, without
+    // timestamps: the run goes on and keeps its registers
+    run_name = {test_name, "/errors in a run"};
+    error_address = '{STATUS, DROP_TOTAL, SUBGATE_INDEX, VERSION, 12'h020, 12'h0FC, 12'h108, 12'h13C, 12'h140, 12'hFFC};
+    stimulus_halt(0);
+    active_L = int'(HELD_L);
+    clear_rc();
+    mark = u_mon.count;
+    reg_write(CONTROL, RUN);
+    wait_cycles(3 * int'(HELD_G));
+    reg_read(SUBGATE_INDEX, index);
+    if (index == 0) fail("SUBGATE_INDEX still 0 three sub-gates into a run");
+    for (int i = 0; i < 10; i++) write_error(error_address[i], 32'h0, 4'hF);
+    for (int c = 0; c < 4; c++) write_error(ch_offset(c) + 12'h8, 32'h0, 4'hF);
+    read_status(status);
+    if (!status[RUNNING]) fail($sformatf("STATUS %08h: the run stopped after error writes of zeros", status));
+    reg_read(SUBGATE_INDEX, data);
+    if (data < index) fail($sformatf("SUBGATE_INDEX went from %0d to %0d across an error write of zeros", index, data));
+    reg_expect(DROP_TOTAL, 32'h0, "DROP_TOTAL after an error write of zeros");
+    check_held_registers(RUN, "registers after error writes of zeros in a run");
+    reg_write(CONTROL, 32'h0);
+    wait_idle(3000, "run with error writes");
+    wait_cycles(300);
+    parse_stream(mark, u_mon.count, 0);
+    if (sg_n < 3) fail($sformatf("%0d sub-gate records from a run of over 3 sub-gates", sg_n));
+    for (int i = 0; i < sg_n && i < MAX_RECORDS; i++) begin
+      if (int'(subgate_index(sg_word[i])) != i) fail($sformatf("record %0d carries index %0d", i, subgate_index(sg_word[i])));
+    end
+    if (rc_seen[REJECTED]) fail("REJECTED set by error writes in a run");
+    run_name = test_name;
+  endtask
+
+  // 22. Error responses at the resets: an error access in the first cycle
+  // after each reset ends, an error write that meets the start of rst_n,
+  // and an error response held across each reset
+  task automatic test_reset_errors();
+    int unsigned release_edge;
+    logic [31:0] data;
+    logic [31:0] status;
+    write_held_registers();
+
+    // rst_n, released on either phase of aclk: the error read leaves
+    // CLK_RESET for the STATUS read after it
+    run_name = {test_name, "/error access after rst_n"};
+    for (int phase = 0; phase < 2; phase++) begin
+      @(posedge aclk);
+      fork
+        pulse_rst_n(3 + phase);
+        begin
+          wait (rst_n == 1'b0);
+          wait (rst_n == 1'b1);
+          release_edge = edge_count;
+          fork
+            read_error(ch_offset(phase) + 12'hC, -1);
+            write_error(phase == 0 ? STATUS : 12'h0FC, 32'hFFFF_FFFF, 4'hF, -1);
+          join
+          if (aclk_edges(release_edge, u_axi.read_edge) != 6) begin
+            fail($sformatf("error read presented as rst_n ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.read_edge)));
+          end
+          if (aclk_edges(release_edge, u_axi.write_edge) != 6) begin
+            fail($sformatf("error write presented as rst_n ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.write_edge)));
+          end
+        end
+      join
+      read_status(status);
+      if (!status[CLK_RESET]) fail($sformatf("STATUS %08h after rst_n and an error read and write", status));
+      wait_idle(4000, "clear after rst_n");
+    end
+    check_held_registers(32'h0, "registers after error accesses at rst_n");
+
+    // aresetn: taken at the second aclk edge, registers at reset values
+    run_name = {test_name, "/error access after aresetn"};
+    fork
+      pulse_aresetn(2);
+      begin
+        wait (aresetn == 1'b0);
+        wait (aresetn == 1'b1);
+        release_edge = edge_count;
+        fork
+          read_error(12'hFFC, -1);
+          write_error(ch_config(3) + 12'h4, 32'hFFFF_FFFF, 4'hF, -1);
+        join
+      end
+    join
+    if (aclk_edges(release_edge, u_axi.read_edge) != 2) begin
+      fail($sformatf("error read presented as aresetn ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.read_edge)));
+    end
+    if (aclk_edges(release_edge, u_axi.write_edge) != 2) begin
+      fail($sformatf("error write presented as aresetn ended taken at aclk edge %0d after it", aclk_edges(release_edge, u_axi.write_edge)));
+    end
+    check_default_registers("registers after aresetn and error accesses");
+
+    // Both resets ended on one edge: rst_n sets the time
+    run_name = {test_name, "/error access after both resets"};
+    write_held_registers();
+    @(posedge aclk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    aresetn = 1'b0;
+    repeat (8) @(posedge clk);
+    @(posedge aclk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    aresetn = 1'b1;
+    release_edge = edge_count;
+    fork
+      read_error(12'h020, -1);
+      write_error(SUBGATE_INDEX, 32'hFFFF_FFFF, 4'hF, -1);
+    join
+    if (aclk_edges(release_edge, u_axi.read_edge) != 6) begin
+      fail($sformatf("error read presented as both resets ended taken at aclk edge %0d after them", aclk_edges(release_edge, u_axi.read_edge)));
+    end
+    if (aclk_edges(release_edge, u_axi.write_edge) != 6) begin
+      fail($sformatf("error write presented as both resets ended taken at aclk edge %0d after them", aclk_edges(release_edge, u_axi.write_edge)));
+    end
+    read_status(status);
+    if (!status[CLK_RESET]) fail($sformatf("STATUS %08h after both resets and an error read and write", status));
+    wait_idle(4000, "clear after both resets");
+    check_default_registers("registers after both resets and error accesses");
+    reg_expect(SUBGATE_INDEX, 32'h0, "SUBGATE_INDEX after both resets and an error write");
+
+    // An error write that meets the start of rst_n, presented and timed as
+    // in run 13: it is answered SLVERR and changes nothing, and a write of
+    // STATUS leaves CLK_RESET set
+    run_name = {test_name, "/error write meets rst_n"};
+    write_held_registers();
+    for (int r = 1; r <= 6; r++) begin
+      rc_seen = '0;
+      @(posedge aclk);
+      fork
+        begin
+          repeat (3) @(negedge clk);
+          write_error(r % 2 == 1 ? STATUS : ch_offset(1) + 12'h8, 32'hFFFF_FFFF, 4'hF, -1);
+        end
+        begin
+          repeat (r) @(negedge clk);
+          rst_n = 1'b0;
+          repeat (4) @(posedge clk);
+          @(negedge clk);
+          rst_n = 1'b1;
+        end
+      join
+      wait_idle(4000, "clear after rst_n");
+      if (!rc_seen[CLK_RESET]) fail($sformatf("CLK_RESET not seen after an error write %0d clk cycles from rst_n", r - 3));
+      check_held_registers(32'h0, "registers after an error write that meets rst_n");
+    end
+
+    // An error response waits for bready across rst_n, then aresetn. The
+    // port's checks hold its kind and data steady through rst_n until it is
+    // taken, and see it dropped by aresetn with no response after it.
+    run_name = {test_name, "/error response across resets"};
+    for (int kind = 0; kind < 2; kind++) begin
+      fork
+        u_axi.write_ex(12'h0FC, 32'hFFFF_FFFF, 4'hF, 0, 0, 12, SLVERR);
+        begin
+          wait (bvalid === 1'b1);
+          if (kind == 0) pulse_rst_n(4);
+          else pulse_aresetn(2);
+        end
+      join
+      fork
+        begin
+          u_axi.read_ex(12'h0FC, data, 0, 12, SLVERR);
+          if (data !== 32'h0) fail($sformatf("error read held across a reset gives %08h", data));
+        end
+        begin
+          wait (rvalid === 1'b1);
+          if (kind == 0) pulse_rst_n(4);
+          else pulse_aresetn(2);
+        end
+      join
+      wait_idle(4000, "clear after a held error response");
+    end
+    rc_seen = '0;
+    run_name = test_name;
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
@@ -2300,6 +2699,7 @@
       "resets": begin
         test_resets();
         test_reset_access();
+        test_reset_errors();
         test_short_clk_reset();
         test_held_responses();
       end
@@ -2316,7 +2716,10 @@
         test_drops();
         test_dump_stall();
       end
-      "invalid": test_invalid();
+      "invalid": begin
+        test_invalid();
+        test_error_responses();
+      end
       "ranges": test_ranges();
       "flat_counts": test_flat_counts();
       default: fail($sformatf("no run named %s", test_name));
