// Phase differences of the six channel pairs
//
// A start pulse issues the pairs (0, 1), (0, 2), (0, 3), (1, 2), (1, 3) and
// (2, 3) on six consecutive cycles into one pipeline: the time difference,
// the three stages of the shared multiplier and the shift by the frequency
// exponent. The data stages run on a gated clock that is open only while a
// pair is in flight.
module phase_pipeline (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         start,
  input  logic [159:0] t0,
  input  logic [127:0] mantissa,
  input  logic [31:0]  exponent,
  input  logic [3:0]   valid,

  output logic [191:0] phase,
  output logic         done
);

  localparam logic [2:0] LAST_PAIR = 3'd5;

  // Issue and stage valids, on the free-running clock
  logic       issuing_q;
  logic [2:0] pair_q;
  logic [4:1] stage_valid_q;
  logic       done_q;
  logic       gate_enable;
  logic       gated_clk;

  // Data stages, on the gated clock
  logic signed [39:0] difference_q;
  logic [31:0]        mantissa_q;
  logic [7:0]         exponent_q [3:1];
  logic               both_valid_q [4:1];
  logic [2:0]         pair_tag_q [4:1];
  logic [6:0]         window_q;
  logic               saturate_q;
  logic               vanish_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing_q <= 1'b0;
      pair_q <= 3'd0;
      stage_valid_q <= 4'b0000;
      done_q <= 1'b0;
    end else begin
      if (start) begin
        issuing_q <= 1'b1;
        pair_q <= 3'd0;
      end else if (issuing_q) begin
        issuing_q <= pair_q != LAST_PAIR;
        pair_q <= pair_q + 3'd1;
      end
      stage_valid_q <= {stage_valid_q[3:1], issuing_q};
      done_q <= stage_valid_q[4] & (pair_tag_q[4] == LAST_PAIR);
    end
  end

  assign gate_enable = issuing_q | (|stage_valid_q) | reset;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Operands of the pair being issued
  logic [1:0]         first;
  logic [1:0]         second;
  logic signed [39:0] difference;
  logic [31:0]        first_mantissa;
  logic [7:0]         first_exponent;
  logic               both_valid;

  always_comb begin
    case (pair_q)
      3'd0: begin
        first = 2'd0;
        second = 2'd1;
      end
      3'd1: begin
        first = 2'd0;
        second = 2'd2;
      end
      3'd2: begin
        first = 2'd0;
        second = 2'd3;
      end
      3'd3: begin
        first = 2'd1;
        second = 2'd2;
      end
      3'd4: begin
        first = 2'd1;
        second = 2'd3;
      end
      default: begin
        first = 2'd2;
        second = 2'd3;
      end
    endcase
  end

  assign difference = t0[40*first +: 40] - t0[40*second +: 40];
  assign first_mantissa = mantissa[32*first +: 32];
  assign first_exponent = exponent[8*first +: 8];
  assign both_valid = valid[first] & valid[second];

  // Stage 1: time difference, taken as signed
  always_ff @(posedge gated_clk) begin
    difference_q <= difference;
    mantissa_q <= first_mantissa;
    exponent_q[1] <= first_exponent;
    both_valid_q[1] <= both_valid;
    pair_tag_q[1] <= pair_q;
    for (int s = 2; s <= 3; s++) begin
      exponent_q[s] <= exponent_q[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      both_valid_q[s] <= both_valid_q[s-1];
      pair_tag_q[s] <= pair_tag_q[s-1];
    end
  end

  // Stages 2 to 4: P = d mf
  logic signed [71:0] product;

  phase_multiplier u_multiplier (
    .clk(gated_clk),
    .multiplicand(difference_q),
    .multiplier(mantissa_q),
    .product(product)
  );

  // floor(P 2^(Ef + 1)) mod 2^32 is P shifted right by -(Ef + 1). From 71
  // on only the sign is left, and from -32 down only zeros. The shift is
  // decoded beside the last multiplier stage.
  logic signed [9:0]   shift_right;
  logic signed [103:0] widened;
  logic [31:0]         fraction;

  assign shift_right = -($signed({{2{exponent_q[3][7]}}, exponent_q[3]}) + 10'sd1);

  always_ff @(posedge gated_clk) begin
    window_q <= 7'(shift_right + 10'sd32);
    saturate_q <= shift_right >= 10'sd71;
    vanish_q <= shift_right <= -10'sd32;
  end

  // Stage 5: the shift
  assign widened = {product, 32'd0};

  always_comb begin
    if (saturate_q) begin
      fraction = {32{product[71]}};
    end else if (vanish_q) begin
      fraction = 32'd0;
    end else begin
      fraction = 32'(widened >>> window_q);
    end
  end

  logic [31:0] phase_q [6];

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 6; p++) begin
      if (stage_valid_q[4] && pair_tag_q[4] == 3'(p)) begin
        phase_q[p] <= both_valid_q[4] ? fraction : 32'd0;
      end
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_phase
    assign phase[32*p +: 32] = phase_q[p];
  end

  assign done = done_q;

endmodule
