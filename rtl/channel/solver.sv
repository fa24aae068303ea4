// Solve stage: rounded mean count and the hand-off to the divider
//
// Nm and Dn are summed by the window unit's program on the shared multiplier.
// This stage starts when Sn and S0 are final, finds K S0 - Sn with its own
// divider while the program goes on, and hands the window to the divider when
// that is done. Nm and Dn are complete and normalized 14 steps before then.
module solver
  import mda_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          solve_start,
  input  logic [WIN_S0_BITS-1:0]        window_s0,
  input  logic [WIN_SN_BITS-1:0]        window_sn,

  output logic                          solve_done,
  output logic signed [WIN_S0_BITS-1:0] count_offset,

  output logic                          busy
);

  logic solver_clk;

  // Clock
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | solve_start | busy),
    .test_enable(test_enable),
    .gated_clk(solver_clk)
  );

  // Rounded mean count
  solver_divider u_divider (
    .clk(solver_clk),
    .reset(reset),
    .start(solve_start),
    .s0(window_s0),
    .sn(window_sn),
    .done(solve_done),
    .offset(count_offset)
  );

  always_ff @(posedge solver_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (solve_start) begin
      busy <= 1'b1;
    end else if (solve_done) begin
      busy <= 1'b0;
    end
  end

endmodule
