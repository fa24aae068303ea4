// Shared pipelined multiplier, signed 34 x 34 bits
//
// Operands are registered at the input, the four 17-bit half products are
// formed in the second stage and summed in the third, so a product leaves
// three edges after its operands arrive. A tag travels beside each product.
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
  logic signed [35:0]   low_low;
  logic signed [35:0]   low_high;
  logic signed [35:0]   high_low;
  logic signed [35:0]   high_high;
  logic [1:0]           valid_pipe;
  logic [TAG_BITS-1:0]  tag_pipe [2];

  logic signed [17:0]   a_low;
  logic signed [17:0]   a_high;
  logic signed [17:0]   b_low;
  logic signed [17:0]   b_high;
  logic signed [67:0]   sum;

  // Halves: low 17 bits unsigned, high 17 bits signed
  assign a_low = $signed({1'b0, a_q[16:0]});
  assign a_high = $signed({a_q[33], a_q[33:17]});
  assign b_low = $signed({1'b0, b_q[16:0]});
  assign b_high = $signed({b_q[33], b_q[33:17]});

  assign sum = (68'(high_high) <<< 34) + ((68'(low_high) + 68'(high_low)) <<< 17) + 68'(low_low);

  // Operands
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // Half products
  always_ff @(posedge clk) begin
    low_low <= a_low * b_low;
    low_high <= a_low * b_high;
    high_low <= a_high * b_low;
    high_high <= a_high * b_high;
  end

  // Sum
  always_ff @(posedge clk) begin
    product <= sum;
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
