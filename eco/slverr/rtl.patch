--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -5,6 +5,11 @@
 // same edge already sees what that write stored. Commands leave for the clk
 // side as toggles, and the clk side's state comes back as levels that are
 // sampled here on every aclk edge.
+//
+// Release 1.1: a read of an address that holds no register answers SLVERR
+// with data 0, and a write to an address that holds no register or only
+// read-only fields answers SLVERR and changes nothing. Release 1.0 answered
+// OKAY to every access.
 module register_file
   import mda_pkg::*;
 (
@@ -74,6 +79,10 @@
   localparam logic [7:0] VERSION_LANES = 8'(LANES);
   localparam logic [31:0] VERSION_WORD = {24'h4D4441, VERSION_LANES};
 
+  // Responses
+  localparam logic [1:0] RESP_OKAY = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
   // A transfer that meets the end of rst_n waits this many aclk cycles
   localparam logic [2:0] RESET_BLOCK_CYCLES = 3'd4;
 
@@ -89,6 +98,19 @@
     return merged;
   endfunction
 
+  // Addresses that hold a register: the eight global words and words 0 and 1
+  // of each channel page
+  function automatic logic readable(input logic [9:0] address);
+    return address <= ADDR_VERSION || (address[9:4] == ADDR_CHANNEL_PAGE && !address[1]);
+  endfunction
+
+  // Addresses with an RW or W field: CONTROL, SUBGATE_CYCLES, WINDOW_LENGTH,
+  // SWEEP_LENGTH, CH_OFFSET and CH_CONFIG
+  function automatic logic writable(input logic [9:0] address);
+    return address == ADDR_CONTROL || address == ADDR_SUBGATE_CYCLES || address == ADDR_WINDOW_LENGTH
+      || address == ADDR_SWEEP_LENGTH || (address[9:4] == ADDR_CHANNEL_PAGE && !address[1]);
+  endfunction
+
   function automatic logic [31:0] clamp(
     input logic [31:0] value,
     input logic [31:0] low,
@@ -109,8 +131,10 @@
   logic        awready_q;
   logic        wready_q;
   logic        bvalid_q;
+  logic        write_error_q;
   logic        arready_q;
   logic        rvalid_q;
+  logic        read_error_q;
   logic [31:0] rdata_q;
   logic        address_held_q;
   logic [9:0]  address_q;
@@ -393,6 +417,22 @@
     end
   end
 
+  // Each response's kind is set where its transfer is taken and held with
+  // the response through rst_n alone; aresetn clears it, like the valid flags.
+  always_ff @(posedge aclk) begin
+    if (!aresetn) begin
+      write_error_q <= 1'b0;
+      read_error_q <= 1'b0;
+    end else begin
+      if (write_fire) begin
+        write_error_q <= ~writable(write_address);
+      end
+      if (read_take) begin
+        read_error_q <= ~readable(read_address);
+      end
+    end
+  end
+
   always_ff @(posedge aclk) begin
     if (address_take) begin
       address_q <= s_axi_awaddr[11:2];
@@ -449,11 +489,11 @@
   assign s_axi_awready = awready_q;
   assign s_axi_wready = wready_q;
   assign s_axi_bvalid = bvalid_q;
-  assign s_axi_bresp = 2'b00;
+  assign s_axi_bresp = write_error_q ? RESP_SLVERR : RESP_OKAY;
   assign s_axi_arready = arready_q;
   assign s_axi_rvalid = rvalid_q;
   assign s_axi_rdata = rdata_q;
-  assign s_axi_rresp = 2'b00;
+  assign s_axi_rresp = read_error_q ? RESP_SLVERR : RESP_OKAY;
 
   assign start_toggle = start_toggle_q;
   assign stop_toggle = stop_toggle_q;
