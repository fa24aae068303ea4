// Enable rate of every clock gate, bound into the clock gate wrapper
module gate_activity (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      enabled++;
    end
  end

  final $display("GATE %m %0d %0d", enabled, cycles);

endmodule

bind clock_gate gate_activity u_activity (
  .clk(clk),
  .enable(enable)
);
