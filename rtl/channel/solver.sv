// Solver: numerator, denominator and validity of the window's fit
//
// Nm = S0 Stn - St Sn and Dn = S0 Stt - St St are summed from the thirteen
// products that the window program sends on the shared multiplier, in 104
// bits, which holds both exactly. Meanwhile the solver's own divider finds
// K S0 - Sn for the rounded mean count. The window is invalid for S0 < 2 or
// when Nm or Dn is not positive.
module solver
  import mda_pkg::*;
  import window_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          solve_start,
  input  logic [WIN_S0_BITS-1:0]        window_s0,
  input  logic [WIN_SN_BITS-1:0]        window_sn,

  input  logic                          product_valid,
  input  logic signed [PRODUCT_BITS-1:0] product,
  input  product_tag_t                  product_tag,

  output logic                          solve_done,
  output logic [SOLVE_BITS-1:0]         numerator,
  output logic [SOLVE_BITS-1:0]         denominator,
  output logic signed [WIN_S0_BITS-1:0] count_offset,
  output logic                          invalid,

  output logic                          busy
);

  logic                     solver_clk;
  logic                     own_target;
  logic [SOLVE_BITS-1:0]    addend;
  logic [SOLVE_BITS-1:0]    aligned;
  logic [SOLVE_BITS-1:0]    current;
  logic [SOLVE_BITS-1:0]    updated;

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

  // Nm and Dn
  assign own_target = (product_tag.target == TARGET_NM) | (product_tag.target == TARGET_DN);
  assign addend = SOLVE_BITS'(product);

  always_comb begin
    case (product_tag.shift)
      SHIFT_32: aligned = addend << 32;
      SHIFT_33: aligned = addend << 33;
      SHIFT_64: aligned = addend << 64;
      default: aligned = addend;
    endcase
  end

  assign current = (product_tag.target == TARGET_NM) ? numerator : denominator;
  assign updated = current + (product_tag.negate ? ~aligned : aligned) + SOLVE_BITS'(product_tag.negate);

  always_ff @(posedge solver_clk) begin
    if (solve_start) begin
      numerator <= '0;
      denominator <= '0;
    end else if (product_valid && own_target) begin
      if (product_tag.target == TARGET_NM) begin
        numerator <= updated;
      end else begin
        denominator <= updated;
      end
    end
  end

  // Validity
  assign invalid = (window_s0 < WIN_S0_BITS'(2)) | numerator[SOLVE_BITS-1] | (numerator == '0)
                   | denominator[SOLVE_BITS-1] | (denominator == '0);

  // The last product lands at step 45 and the divider ends 56 steps after
  // step 17, so both are in before solve_done.
  always_ff @(posedge solver_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (solve_start) begin
      busy <= 1'b1;
    end else if (solve_done) begin
      busy <= 1'b0;
    end
  end

  no_late_product : assert property (@(posedge clk) disable iff (reset) !(product_valid && own_target && !busy))
    else $error("solver: product outside the solve");

endmodule
