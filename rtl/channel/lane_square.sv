// Square of tau in three stages: half products, low half of the sum, high half
module lane_square #(
  parameter int BITS = 20
) (
  input  logic               clk,
  input  logic [BITS-1:0]    value,
  output logic [2*BITS-1:0]  square
);

  localparam int HALF = BITS / 2;
  localparam int PART = 2 * HALF;

  logic [HALF-1:0]  high;
  logic [HALF-1:0]  low;
  logic [PART-1:0]  product_high;
  logic [PART-1:0]  product_cross;
  logic [PART-1:0]  product_low;
  logic [PART:0]    sum_low;
  logic [PART-1:0]  carry_high;
  logic [HALF:0]    carry_cross;

  assign high = value[BITS-1:HALF];
  assign low = value[HALF-1:0];

  // Half products
  always_ff @(posedge clk) begin
    product_high <= high * high;
    product_cross <= high * low;
    product_low <= low * low;
  end

  // The cross term counts twice, so it enters one place higher than half.
  always_ff @(posedge clk) begin
    sum_low <= {1'b0, product_low} + {1'b0, product_cross[HALF-2:0], {(HALF+1){1'b0}}};
    carry_high <= product_high;
    carry_cross <= product_cross[PART-1:HALF-1];
  end

  // High half
  always_ff @(posedge clk) begin
    square[PART-1:0] <= sum_low[PART-1:0];
    square[2*BITS-1:PART] <= carry_high + {{(PART-HALF-1){1'b0}}, carry_cross} + {{(PART-1){1'b0}}, sum_low[PART]};
  end

endmodule
