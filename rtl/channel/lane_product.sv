// Product of tau and nu in three stages: two part products on the halves of
// nu, their sum over the low word, then the carry into the high part
module lane_product #(
  parameter int A_BITS = 20,
  parameter int B_BITS = 24
) (
  input  logic                      clk,
  input  logic [A_BITS-1:0]         a,
  input  logic [B_BITS-1:0]         b,
  output logic [A_BITS+B_BITS-1:0]  product
);

  localparam int B_LOW = B_BITS / 2;
  localparam int B_HIGH = B_BITS - B_LOW;

  logic [A_BITS+B_HIGH-1:0]  part_high;
  logic [A_BITS+B_LOW-1:0]   part_low;
  logic [A_BITS:0]           middle;
  logic [B_LOW-1:0]          bottom;
  logic [B_HIGH-1:0]         top;

  // Part products
  always_ff @(posedge clk) begin
    part_high <= a * b[B_BITS-1:B_LOW];
    part_low <= a * b[B_LOW-1:0];
  end

  // Overlap of the two parts
  always_ff @(posedge clk) begin
    middle <= (A_BITS+1)'(part_low[A_BITS+B_LOW-1:B_LOW]) + (A_BITS+1)'(part_high[A_BITS-1:0]);
    bottom <= part_low[B_LOW-1:0];
    top <= part_high[A_BITS+B_HIGH-1:A_BITS];
  end

  // Carry into the high part
  always_ff @(posedge clk) begin
    product[A_BITS+B_LOW-1:0] <= {middle[A_BITS-1:0], bottom};
    product[A_BITS+B_BITS-1:A_BITS+B_LOW] <= top + B_HIGH'(middle[A_BITS]);
  end

endmodule
