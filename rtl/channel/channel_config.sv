// Partition configuration registers
module channel_config
  import mda_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              config_write,
  input  logic [3:0]        config_address,
  input  logic [31:0]       config_data,
  output logic [31:0]       hist_offset,
  output logic [4:0]        hist_shift,
  output logic [LANES-1:0]  lane_enable,
  output logic [7:0]        window_length
);

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_offset <= '0;
      hist_shift <= '0;
      lane_enable <= '1;
      window_length <= 8'd1;
    end else if (config_write) begin
      case (config_address)
        CFG_OFFSET: begin
          hist_offset <= config_data;
        end
        CFG_SHIFT_LANES: begin
          hist_shift <= config_data[4:0];
          lane_enable <= config_data[8 +: LANES];
        end
        CFG_WINDOW: begin
          window_length <= config_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
