// Scan shift through every chain of a layout netlist
//
// The harness files come from scripts/scan_harness.py: scan_chains.svh gives
// the chains and scan_dut.svh the netlist with its other inputs at 0. Each
// chain takes a random pattern on its own clock in shift mode, and every bit
// must leave scan_out exactly its chain length of edges later. The netlist
// starts unknown, so a flop off the chain or a broken scan enable shows as x.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real CLK_PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 256;
  localparam int REPORT_LIMIT = 5;

  logic                clk = 1'b0;
  logic                aclk = 1'b0;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  int errors = 0;

  `include "scan_dut.svh"

  // Shift mode clocks: aclk is clk divided by two, rising with it
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) begin
    aclk <= ~aclk;
  end

  task automatic shift_edge(input int chain, input bit rising);
    if (CHAIN_ON_ACLK[chain]) begin
      if (rising) @(posedge aclk);
      else @(negedge aclk);
    end else begin
      if (rising) @(posedge clk);
      else @(negedge clk);
    end
  endtask

  // One chain: bit k enters before edge k and leaves after edge k + length - 1
  task automatic shift_chain(input int chain);
    int  length = CHAIN_LENGTH[chain];
    bit  sent [$];
    int  chain_errors = 0;
    logic expected;

    shift_edge(chain, 1'b0);
    for (int edge_count = 1; edge_count < length + PATTERN_BITS; edge_count++) begin
      scan_in[chain] = 1'($urandom_range(1));
      sent.push_back(scan_in[chain]);
      shift_edge(chain, 1'b1);
      shift_edge(chain, 1'b0);
      if (edge_count >= length) begin
        expected = sent[edge_count - length] ^ CHAIN_INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          chain_errors++;
          if (chain_errors <= REPORT_LIMIT) begin
            $display("chain %0d: bit %0d left as %b after %0d edges, expected %b",
                     chain, edge_count - length, scan_out[chain], length, expected);
          end
        end
      end
    end

    if (chain_errors == 0) begin
      $display("chain %0d: %0d bits through %0d flops", chain, PATTERN_BITS, length);
    end else begin
      $display("chain %0d: %0d of %0d bits wrong", chain, chain_errors, PATTERN_BITS);
    end
    errors += chain_errors;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int this_chain = chain;
        shift_chain(this_chain);
      join_none
    end
    wait fork;

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d bits wrong", errors);
    end
    $finish;
  end

  // Watchdog at four times the longest chain on the slower clock
  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = (CHAIN_LENGTH[chain] > length) ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  initial begin
    #(CLK_PERIOD_NS * 8.0 * (longest_chain() + PATTERN_BITS));
    $error("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
