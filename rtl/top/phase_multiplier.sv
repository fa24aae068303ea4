// Pipelined signed 40 x unsigned 32 multiplier
//
// The multiplier is cut into eight nibbles. The first stage forms the eight
// 40 x 4 products, the second adds them in pairs into the four byte
// products, and the third adds those, so no stage holds more than a short
// row tree or one carry chain.
module phase_multiplier (
  input  logic               clk,
  input  logic signed [39:0] multiplicand,
  input  logic [31:0]        multiplier,
  output logic signed [71:0] product
);

  logic signed [43:0] nibble_d [8];
  logic signed [43:0] nibble_q [8];
  logic signed [47:0] byte_d [4];
  logic signed [47:0] byte_q [4];
  logic signed [71:0] extended [4];
  logic signed [71:0] sum;
  logic signed [71:0] product_q;

  // Nibble products
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nibble_d[i] = multiplicand * $signed({1'b0, multiplier[4*i +: 4]});
    end
  end

  always_ff @(posedge clk) begin
    nibble_q <= nibble_d;
  end

  // Byte products
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_d[i] = {{4{nibble_q[2*i][43]}}, nibble_q[2*i]} + {nibble_q[2*i+1], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    byte_q <= byte_d;
  end

  // Sum of the shifted byte products
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      extended[i] = {{24{byte_q[i][47]}}, byte_q[i]};
    end
  end

  assign sum = extended[0] + (extended[1] <<< 8) + (extended[2] <<< 16) + (extended[3] <<< 24);

  always_ff @(posedge clk) begin
    product_q <= sum;
  end

  assign product = product_q;

endmodule
