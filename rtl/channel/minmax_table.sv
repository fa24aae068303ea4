// Minimum and maximum frequency form of every time bin
//
// Each valid result reads its bin, compares its 32-bit form {Ef + 40,
// mf[31:6]} with the stored minimum and maximum, and writes the entry back
// three cycles after the read was issued. A clear writes every bin in 256
// cycles, and the dump port reads one bin a cycle, the data three cycles later.
// Results never meet a clear or a dump, since the channel clears and dumps
// only while stopped and drained.
module minmax_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         result_valid,
  input  logic [7:0]   result_bin,
  input  logic [31:0]  result_freq_mantissa,
  input  logic [7:0]   result_freq_exponent,
  input  logic [7:0]   result_flags,

  input  logic         clear_start,
  output logic         clear_busy,

  input  logic         minmax_read_valid,
  input  logic [7:0]   minmax_read_bin,
  output logic         minmax_read_data_valid,
  output logic [63:0]  minmax_read_data,

  output logic         busy
);

  localparam int FORM_BIAS = 40;
  localparam logic [63:0] CLEARED = {32'h0000_0000, 32'hFFFF_FFFF};

  logic           table_clk;
  logic           update;
  logic signed [8:0] biased;
  logic [31:0]    form;
  logic [31:0]    update_form;
  logic [7:0]     update_bin;
  logic [2:0]     update_pipe;
  logic [2:0]     read_pipe;
  logic [7:0]     clear_bin;

  logic           ram_enable;
  logic           ram_write;
  logic [7:0]     ram_address;
  logic [63:0]    ram_data;
  logic [63:0]    ram_out;
  logic [63:0]    entry;
  logic [31:0]    stored_min;
  logic [31:0]    stored_max;

  // Clock
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | result_valid | clear_start | minmax_read_valid | busy),
    .test_enable(test_enable),
    .gated_clk(table_clk)
  );

  // Form of the result's frequency
  assign update = result_valid & ~result_flags[0];
  assign biased = $signed(result_freq_exponent) + 9'(FORM_BIAS);

  always_comb begin
    if (biased < 9'sd0) begin
      form = 32'h0000_0000;
    end else if (biased > 9'sd63) begin
      form = 32'hFFFF_FFFF;
    end else begin
      form = {biased[5:0], result_freq_mantissa[31:6]};
    end
  end

  // Pipelines and clear
  always_ff @(posedge table_clk) begin
    if (reset) begin
      update_pipe <= '0;
      read_pipe <= '0;
      clear_busy <= 1'b0;
      clear_bin <= '0;
    end else begin
      update_pipe <= {update_pipe[1:0], update};
      read_pipe <= {read_pipe[1:0], minmax_read_valid};
      if (clear_start) begin
        clear_busy <= 1'b1;
        clear_bin <= '0;
      end else if (clear_busy) begin
        clear_busy <= (clear_bin != 8'd255);
        clear_bin <= clear_bin + 8'd1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (update) begin
      update_form <= form;
      update_bin <= result_bin;
    end
  end

  // SRAM port: clear, then the update's write, then the reads
  assign stored_min = entry[31:0];
  assign stored_max = entry[63:32];

  always_ff @(posedge table_clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_data <= '0;
    end else if (clear_busy) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= clear_bin;
      ram_data <= CLEARED;
    end else if (update_pipe[2]) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= update_bin;
      ram_data[31:0] <= (update_form < stored_min) ? update_form : stored_min;
      ram_data[63:32] <= (update_form > stored_max) ? update_form : stored_max;
    end else if (update) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
      ram_address <= result_bin;
    end else if (minmax_read_valid) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
      ram_address <= minmax_read_bin;
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  sram_1p_256x64 u_ram (
    .clk(table_clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_data),
    .read_data(ram_out)
  );

  always_ff @(posedge table_clk) begin
    entry <= ram_out;
  end

  // Dump port
  assign minmax_read_data_valid = read_pipe[2];
  assign minmax_read_data = entry;
  assign busy = clear_busy | (|update_pipe) | (|read_pipe);

  `MDA_FIRST_RESET(clk, reset)

  port_alone : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
                                !((clear_busy || clear_start) && (update || minmax_read_valid)) && !(update && minmax_read_valid))
    else $error("minmax_table: result, clear and dump read met");

  write_alone : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(update_pipe[2] && (update || minmax_read_valid)))
    else $error("minmax_table: request in the cycle of a write-back");

endmodule
