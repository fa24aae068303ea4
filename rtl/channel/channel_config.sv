// Partition configuration registers
module channel_config
  import mda_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              config_write,
  input  logic [3:0]        config_address,
  input  logic [31:0]       config_data,
  output logic [31:0]       hist_offset,
  output logic [4:0]        hist_shift,
  output logic [LANES-1:0]  lane_enable,
  output logic [7:0]        window_length
);

  logic  offset_clk;
  logic  shift_lanes_clk;
  logic  window_clk;

  // One clock for each word
  clock_gate u_offset_gate (
    .clk(clk),
    .enable(reset | (config_write & (config_address == CFG_OFFSET))),
    .test_enable(test_enable),
    .gated_clk(offset_clk)
  );

  clock_gate u_shift_lanes_gate (
    .clk(clk),
    .enable(reset | (config_write & (config_address == CFG_SHIFT_LANES))),
    .test_enable(test_enable),
    .gated_clk(shift_lanes_clk)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable(reset | (config_write & (config_address == CFG_WINDOW))),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  // Words
  always_ff @(posedge offset_clk) begin
    if (reset) begin
      hist_offset <= '0;
    end else begin
      hist_offset <= config_data;
    end
  end

  always_ff @(posedge shift_lanes_clk) begin
    if (reset) begin
      hist_shift <= '0;
      lane_enable <= '1;
    end else begin
      hist_shift <= config_data[4:0];
      lane_enable <= config_data[8 +: LANES];
    end
  end

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window_length <= 8'd1;
    end else begin
      window_length <= config_data[7:0];
    end
  end

endmodule
