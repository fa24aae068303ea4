// Product of tau and nu in three stages: four part products, the two inner
// ones added, then the final sum
module lane_product #(
  parameter int A_BITS = 20,
  parameter int B_BITS = 24
) (
  input  logic                        clk,
  input  logic [A_BITS-1:0]           a,
  input  logic [B_BITS-1:0]           b,
  output logic [A_BITS+B_BITS-1:0]    product
);

  localparam int A_LOW = A_BITS / 2;
  localparam int A_HIGH = A_BITS - A_LOW;
  localparam int B_LOW = B_BITS / 2;
  localparam int B_HIGH = B_BITS - B_LOW;
  localparam int INNER_SHIFT = B_LOW - A_LOW;
  localparam int INNER_BITS = A_HIGH + B_LOW + INNER_SHIFT + 1;
  localparam int WIDTH = A_BITS + B_BITS;

  logic [A_HIGH+B_HIGH-1:0]  part_high;
  logic [A_HIGH+B_LOW-1:0]   part_high_low;
  logic [A_LOW+B_HIGH-1:0]   part_low_high;
  logic [A_LOW+B_LOW-1:0]    part_low;
  logic [WIDTH-1:0]          outer;
  logic [INNER_BITS-1:0]     inner;

  // Part products
  always_ff @(posedge clk) begin
    part_high <= a[A_BITS-1:A_LOW] * b[B_BITS-1:B_LOW];
    part_high_low <= a[A_BITS-1:A_LOW] * b[B_LOW-1:0];
    part_low_high <= a[A_LOW-1:0] * b[B_BITS-1:B_LOW];
    part_low <= a[A_LOW-1:0] * b[B_LOW-1:0];
  end

  // The outer products do not overlap, so they need no adder.
  always_ff @(posedge clk) begin
    outer <= {part_high, part_low};
    inner <= INNER_BITS'(part_high_low) + (INNER_BITS'(part_low_high) << INNER_SHIFT);
  end

  // Final sum
  always_ff @(posedge clk) begin
    product <= outer + (WIDTH'(inner) << A_LOW);
  end

endmodule
