// Sub-gate accumulator of one lane; restart begins the next sub-gate with this cycle's value
module lane_accumulator #(
  parameter int VALUE_BITS = 20,
  parameter int SUM_BITS = 32
) (
  input  logic                   clk,
  input  logic                   restart,
  input  logic [VALUE_BITS-1:0]  value,
  output logic [SUM_BITS-1:0]    sum
);

  always_ff @(posedge clk) begin
    sum <= (restart ? '0 : sum) + SUM_BITS'(value);
  end

endmodule
