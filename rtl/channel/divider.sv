// Divider: frequency, period and t0 of one window
//
// Nm and Dn come from the window unit with their leading one at bit 103 and
// stay there until step 33 of its next record, well after the frequency
// division, so they are read in place and not copied. A restoring divider
// takes 33 quotient bits of Dn/Nm (period) and then 33 of Nm/Dn (frequency).
// The t0 quotient is (St + c)/S0, where c = floor((K S0 - Sn) mp 2^(Ep-31)).
// The product (K S0 - Sn) mp is built by shift and add from the period's
// quotient bits as they come, one cycle behind, and is scaled, added to St
// and made positive during the frequency division. A second divider, as wide
// as S0, then takes the 96 bits of the t0 quotient, two a cycle.
module divider
  import mda_pkg::*;
  import window_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          start,
  input  logic [SOLVE_BITS-1:0]         numerator,
  input  logic [SOLVE_BITS-1:0]         denominator,
  input  logic [6:0]                    numerator_zeros,
  input  logic [6:0]                    denominator_zeros,
  input  logic signed [WIN_S0_BITS-1:0] count_offset,
  input  logic                          invalid,
  input  logic [WIN_S0_BITS-1:0]        window_s0,
  input  logic [WIN_ST_BITS-1:0]        window_st,
  input  logic [TIME_BITS-1:0]          window_time,
  input  logic [15:0]                   window_index,
  input  logic [7:0]                    window_bin,
  input  logic                          window_restart,
  input  logic                          window_filling,

  output logic                          result_valid,
  output logic [15:0]                   result_index,
  output logic [7:0]                    result_bin,
  output logic [31:0]                   result_freq_mantissa,
  output logic [7:0]                    result_freq_exponent,
  output logic [31:0]                   result_period_mantissa,
  output logic [7:0]                    result_period_exponent,
  output logic [TIME_BITS-1:0]          result_t0,
  output logic [WIN_S0_BITS-1:0]        result_s0,
  output logic [7:0]                    result_flags,

  output logic                          busy
);

  localparam int REMAINDER_BITS = SOLVE_BITS + 1;
  localparam int RATIO_STEPS = 33;

  // Dn < 2^97 and Nm >= 1, so Ep <= 96, and |K S0 - Sn| <= S0 / 2. Then
  // |St + c| < S0 2^96: the t0 dividend fits 119 bits with its sign, and its
  // bits above 95 are below S0, so they start the division as its remainder.
  localparam int FITTED_STEPS = 48;
  localparam int FITTED_QUOTIENT_BITS = 2 * FITTED_STEPS;
  localparam int FITTED_BITS = 119;
  localparam int CORRECTION_SHIFT = 65;
  localparam int CORRECTION_LIMIT = FITTED_BITS - 1;

  typedef enum logic [2:0] {
    IDLE,
    PERIOD,
    FREQUENCY,
    FITTED,
    FINISH
  } phase_t;

  // Steps towards the t0 dividend, during the frequency division
  typedef enum logic [2:0] {
    LAST_BIT,
    SCALE,
    SHIFT,
    ADD,
    MAGNITUDE,
    READY
  } prepare_t;

  logic                           divider_clk;
  phase_t                         phase;
  prepare_t                       prepare;
  logic [5:0]                     count;
  logic                           last_ratio;
  logic                           last_fitted;

  // Divisor: Nm, then Dn
  logic [SOLVE_BITS-1:0]          divisor;
  logic                           use_numerator;
  logic [6:0]                     numerator_shift;
  logic [6:0]                     denominator_shift;
  logic signed [7:0]              ratio_exponent;

  // Restoring step
  logic [REMAINDER_BITS-1:0]      remainder;
  logic [31:0]                    quotient;
  logic [REMAINDER_BITS:0]        difference;
  logic                           quotient_bit;
  logic [SOLVE_BITS-1:0]          kept;
  logic [32:0]                    ratio;

  // Window of this result
  logic [WIN_ST_BITS-1:0]         st;
  logic [TIME_BITS-1:0]           reference;
  logic                           window_invalid;
  logic                           period_top;

  // t0
  logic signed [FITTED_BITS-1:0]  fitted;
  logic                           fitted_negative;
  logic                           accumulate;
  logic signed [FITTED_BITS-1:0]  sum;
  logic [7:0]                     correction_amount;
  logic [6:0]                     correction_left;
  logic [TIME_BITS-1:0]           fitted_offset;

  // t0 quotient step
  logic [WIN_S0_BITS+1:0]         s0_triple;
  logic [WIN_S0_BITS-1:0]         fitted_remainder;
  logic [WIN_S0_BITS+1:0]         fitted_partial;
  logic [WIN_S0_BITS+2:0]         less_one;
  logic [WIN_S0_BITS+2:0]         less_two;
  logic [WIN_S0_BITS+2:0]         less_three;
  logic [1:0]                     fitted_digit;
  logic [WIN_S0_BITS-1:0]         fitted_kept;

  // Clock
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | start | busy | result_valid),
    .test_enable(test_enable),
    .gated_clk(divider_clk)
  );

  assign busy = (phase != IDLE);
  assign last_ratio = (count == 6'(RATIO_STEPS - 1));
  assign last_fitted = (count == 6'(FITTED_STEPS - 1));

  // Restoring step
  assign divisor = use_numerator ? numerator : denominator;
  assign difference = {1'b0, remainder} - (REMAINDER_BITS + 1)'(divisor);
  assign quotient_bit = ~difference[REMAINDER_BITS];
  assign kept = quotient_bit ? difference[SOLVE_BITS-1:0] : remainder[SOLVE_BITS-1:0];
  assign ratio = {quotient, quotient_bit};

  // t0 quotient step: two dividend bits against S0, 2 S0 and 3 S0 at once
  assign fitted_partial = {fitted_remainder, fitted[FITTED_QUOTIENT_BITS-1 -: 2]};
  assign less_one = {1'b0, fitted_partial} - (WIN_S0_BITS + 3)'(result_s0);
  assign less_two = {1'b0, fitted_partial} - (WIN_S0_BITS + 3)'({result_s0, 1'b0});
  assign less_three = {1'b0, fitted_partial} - (WIN_S0_BITS + 3)'(s0_triple);

  always_comb begin
    if (!less_three[WIN_S0_BITS+2]) begin
      fitted_digit = 2'd3;
      fitted_kept = less_three[WIN_S0_BITS-1:0];
    end else if (!less_two[WIN_S0_BITS+2]) begin
      fitted_digit = 2'd2;
      fitted_kept = less_two[WIN_S0_BITS-1:0];
    end else if (!less_one[WIN_S0_BITS+2]) begin
      fitted_digit = 2'd1;
      fitted_kept = less_one[WIN_S0_BITS-1:0];
    end else begin
      fitted_digit = 2'd0;
      fitted_kept = fitted_partial[WIN_S0_BITS-1:0];
    end
  end

  // Exponent of the ratio that the last 33 bits belong to
  assign ratio_exponent = (phase == PERIOD)
                          ? $signed({1'b0, numerator_shift}) - $signed({1'b0, denominator_shift})
                          : $signed({1'b0, denominator_shift}) - $signed({1'b0, numerator_shift});

  // c = (K S0 - Sn) mp 2^65 >>> (96 - Ep), with Ep at most 96
  assign correction_amount = 8'd96 - result_period_exponent;

  // One adder: 2 fitted + bit x while mp comes in, then fitted + St
  assign accumulate = (phase == PERIOD) | (prepare == LAST_BIT);
  assign sum = (accumulate ? (fitted <<< 1) : fitted)
               + (accumulate ? (quotient[0] ? FITTED_BITS'(count_offset) : '0) : FITTED_BITS'($signed(st)));
  assign fitted_offset = fitted_negative ? ~fitted[TIME_BITS-1:0] : fitted[TIME_BITS-1:0];

  // Phase
  always_ff @(posedge divider_clk) begin
    if (reset) begin
      phase <= IDLE;
      result_valid <= 1'b0;
    end else begin
      result_valid <= (phase == FINISH);
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PERIOD;
          end
        end
        PERIOD: begin
          if (last_ratio) begin
            phase <= FREQUENCY;
          end
        end
        FREQUENCY: begin
          if (last_ratio) begin
            phase <= FITTED;
          end
        end
        FITTED: begin
          if (last_fitted) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Divisor selects in registers of their own, off the phase decode
  always_ff @(posedge divider_clk) begin
    if (reset) begin
      use_numerator <= 1'b0;
    end else begin
      use_numerator <= (phase == IDLE) ? start : (phase == PERIOD) & ~last_ratio;
    end
  end

  always_ff @(posedge divider_clk) begin
    if (phase == IDLE || (phase == PERIOD && last_ratio) || (phase == FREQUENCY && last_ratio)) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // Operands and the restoring step
  always_ff @(posedge divider_clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          remainder <= REMAINDER_BITS'(denominator);
          quotient <= '0;
          numerator_shift <= numerator_zeros;
          denominator_shift <= denominator_zeros;
        end
      end
      PERIOD: begin
        remainder <= last_ratio ? REMAINDER_BITS'(numerator) : {kept, 1'b0};
        quotient <= {quotient[30:0], quotient_bit};
      end
      FREQUENCY: begin
        remainder <= {kept, 1'b0};
        quotient <= {quotient[30:0], quotient_bit};
        if (last_ratio) begin
          fitted_remainder <= fitted[FITTED_BITS-2:FITTED_QUOTIENT_BITS];
        end
      end
      FITTED: begin
        fitted_remainder <= fitted_kept;
      end
      default: begin
      end
    endcase
  end

  // Mantissas and exponents
  always_ff @(posedge divider_clk) begin
    if (phase == PERIOD && last_ratio) begin
      period_top <= quotient[31];
      result_period_mantissa <= quotient[31] ? ratio[32:1] : ratio[31:0];
      result_period_exponent <= quotient[31] ? ratio_exponent : ratio_exponent - 8'sd1;
    end else if (phase == FINISH && window_invalid) begin
      result_period_mantissa <= '0;
      result_period_exponent <= '0;
    end

    if (phase == FREQUENCY && last_ratio) begin
      result_freq_mantissa <= quotient[31] ? ratio[32:1] : ratio[31:0];
      result_freq_exponent <= quotient[31] ? ratio_exponent : ratio_exponent - 8'sd1;
    end else if (phase == FINISH && window_invalid) begin
      result_freq_mantissa <= '0;
      result_freq_exponent <= '0;
    end
  end

  // (K S0 - Sn) mp by shift and add, then c, St + c and its magnitude
  // The quotient bit enters one cycle late, from the quotient register. The
  // 33rd bit counts only when the first was 0, since mp then starts at bit 2.
  always_ff @(posedge divider_clk) begin
    case (phase)
      IDLE: begin
        fitted <= '0;
        prepare <= LAST_BIT;
      end
      PERIOD: begin
        fitted <= sum;
      end
      FREQUENCY: begin
        case (prepare)
          LAST_BIT: begin
            if (!period_top) begin
              fitted <= sum;
            end
            prepare <= SCALE;
          end
          SCALE: begin
            fitted <= fitted <<< CORRECTION_SHIFT;
            correction_left <= (correction_amount > 8'(CORRECTION_LIMIT)) ? 7'(CORRECTION_LIMIT) : correction_amount[6:0];
            prepare <= SHIFT;
          end
          SHIFT: begin
            if (correction_left >= 7'd8) begin
              fitted <= fitted >>> 8;
              correction_left <= correction_left - 7'd8;
            end else if (correction_left != 7'd0) begin
              fitted <= fitted >>> 1;
              correction_left <= correction_left - 7'd1;
            end else begin
              prepare <= ADD;
            end
          end
          ADD: begin
            fitted <= sum;
            prepare <= MAGNITUDE;
          end
          MAGNITUDE: begin
            fitted <= fitted ^ {FITTED_BITS{fitted[FITTED_BITS-1]}};
            fitted_negative <= fitted[FITTED_BITS-1];
            prepare <= READY;
          end
          default: begin
          end
        endcase
      end
      FITTED: begin
        fitted[FITTED_QUOTIENT_BITS-1:0] <= {fitted[FITTED_QUOTIENT_BITS-3:0], fitted_digit};
      end
      default: begin
      end
    endcase
  end

  // Window of this result
  always_ff @(posedge divider_clk) begin
    if (phase == IDLE && start) begin
      st <= window_st;
      reference <= window_time;
      window_invalid <= invalid;
      result_index <= window_index;
      result_bin <= window_bin;
      result_s0 <= window_s0;
      s0_triple <= (WIN_S0_BITS + 2)'({window_s0, 1'b0}) + (WIN_S0_BITS + 2)'(window_s0);
      result_flags <= {5'd0, window_filling, window_restart, invalid};
    end
  end

  always_ff @(posedge divider_clk) begin
    if (phase == FINISH) begin
      result_t0 <= window_invalid ? '0 : reference + fitted_offset;
    end
  end

  `MDA_FIRST_RESET(clk, reset)

  // The longest preparation takes 25 of the 33 cycles.
  prepared : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(phase == FREQUENCY && last_ratio && prepare != READY))
    else $error("divider: t0 dividend not ready");

  // Inputs read in place must hold while they are in use.
  numerator_held : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
                                    (phase == PERIOD) |-> ($stable(numerator) && $stable(count_offset)))
    else $error("divider: Nm or K S0 - Sn changed during the period division");

  denominator_held : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) (phase == FREQUENCY) |-> $stable(denominator))
    else $error("divider: Dn changed during the frequency division");

  one_window : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(start && busy))
    else $error("divider: window while the previous one is in progress");

endmodule
