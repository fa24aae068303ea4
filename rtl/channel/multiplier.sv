// Shared pipelined multiplier, signed 34 x 34 bits
//
// Operands are registered at the input, the two products with the low and
// high 17 bits of operand B are formed in the second stage and summed in the
// third, so a product leaves three edges after its operands arrive. A tag
// travels beside each product.
module multiplier #(
  parameter int TAG_BITS = 1
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        issue,
  input  logic signed [33:0]          operand_a,
  input  logic signed [33:0]          operand_b,
  input  logic [TAG_BITS-1:0]         issue_tag,

  output logic                        product_valid,
  output logic signed [67:0]          product,
  output logic [TAG_BITS-1:0]         product_tag
);

  logic signed [33:0]   a_q;
  logic signed [33:0]   b_q;
  logic signed [51:0]   low_part;
  logic signed [51:0]   high_part;
  logic [1:0]           valid_pipe;
  logic [TAG_BITS-1:0]  tag_pipe [2];

  // Operands
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // Products with the halves of B, the low half unsigned
  always_ff @(posedge clk) begin
    low_part <= a_q * $signed({1'b0, b_q[16:0]});
    high_part <= a_q * $signed(b_q[33:17]);
  end

  // Sum
  always_ff @(posedge clk) begin
    product <= (68'(high_part) <<< 17) + 68'(low_part);
  end

  // Valid and tag
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      product_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], issue};
      product_valid <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= issue_tag;
    tag_pipe[1] <= tag_pipe[0];
    product_tag <= tag_pipe[1];
  end

endmodule
