// SRAM accesses on the workload, counted at the macros' pins
`timescale 1ns/1ps

module sram_port_count (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  // Rising edges by the enables on that edge, indexed {men, wen, ren}; an
  // unknown enable counts in its own bin so that no edge is lost
  longint unsigned edges [8];
  longint unsigned unknown_edges;

  initial begin
    foreach (edges[state])
      edges[state] = 0;
    unknown_edges = 0;
  end

  always @(posedge clk)
    if ($isunknown({men, wen, ren}))
      unknown_edges++;
    else
      edges[{men, wen, ren}]++;

  function automatic void print(string port);
    string line;
    line = $sformatf("SRAM_EDGES %m %s %0.3f %0d", port, $realtime, unknown_edges);
    for (int state = 0; state < 8; state++)
      line = {line, $sformatf(" %0d", edges[state])};
    $display("%s", line);
  endfunction

endmodule

module sram_1p_count (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  sram_port_count u_port_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));

  final begin
    u_port_a.print("A");
  end

endmodule

module sram_2p_count (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN
);

  sram_port_count u_port_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
  sram_port_count u_port_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));

  final begin
    u_port_a.print("A");
    u_port_b.print("B");
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_1p_count u_access_count (.*);
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_2p_count u_access_count (.*);

