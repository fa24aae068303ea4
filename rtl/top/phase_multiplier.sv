// Pipelined signed 40 x unsigned 32 multiplier
//
// The multiplier is split into four bytes. The first stage forms the four
// 40 x 8 products and the second adds them, so neither stage holds more than
// one multiplier row tree or one 72-bit sum.
module phase_multiplier (
  input  logic               clk,
  input  logic signed [39:0] multiplicand,
  input  logic [31:0]        multiplier,
  output logic signed [71:0] product
);

  logic signed [47:0] partial_d [4];
  logic signed [47:0] partial_q [4];
  logic signed [71:0] extended [4];
  logic signed [71:0] sum;
  logic signed [71:0] product_q;

  // Partial products
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      partial_d[i] = multiplicand * $signed({1'b0, multiplier[8*i +: 8]});
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial_d;
  end

  // Sum of the shifted partial products
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      extended[i] = {{24{partial_q[i][47]}}, partial_q[i]};
    end
  end

  assign sum = extended[0] + (extended[1] <<< 8) + (extended[2] <<< 16) + (extended[3] <<< 24);

  always_ff @(posedge clk) begin
    product_q <= sum;
  end

  assign product = product_q;

endmodule
