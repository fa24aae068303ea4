// Top register stage towards one partition
//
// Every partition has its own copy of the controls and of the configuration
// bus, because the outer ones are 2.4 mm away. A configuration word that the
// host wrote, or that a reset asks for again, stays pending until it has
// been sent. The window length is only sent while no run is in progress, so
// that a run keeps the value it started with.
module partition_stage
  import mda_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_n_in,

  input  logic        strobe,
  input  logic        run,
  input  logic [7:0]  bin,
  input  logic        clear,
  input  logic        dump,

  input  logic        offset_written,
  input  logic        config_written,
  input  logic        window_written,
  input  logic        rewrite,
  input  logic        window_hold,
  input  logic [31:0] offset,
  input  logic [31:0] config_word,
  input  logic [7:0]  window_length,

  output logic        partition_rst_n,
  output logic        ctl_strobe,
  output logic        ctl_run,
  output logic [7:0]  ctl_bin,
  output logic        ctl_clear,
  output logic        ctl_dump,
  output logic        cfg_wr,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  logic [2:0]  pending_q;
  logic [2:0]  requests;
  logic [2:0]  eligible;
  logic [2:0]  selected;
  logic [3:0]  address;
  logic [31:0] data;

  logic        rst_n_q;
  logic        strobe_q;
  logic        run_q;
  logic [7:0]  bin_q;
  logic        clear_q;
  logic        dump_q;
  logic        wr_q;
  logic [3:0]  addr_q;
  logic [31:0] data_q;

  // Configuration words: offset, shift and lanes, window length
  assign requests = pending_q | {window_written, config_written, offset_written} | {3{rewrite}};
  assign eligible = requests & {~window_hold, 2'b11};

  always_comb begin
    selected = 3'b000;
    address = CFG_OFFSET;
    data = offset;
    if (eligible[0]) begin
      selected = 3'b001;
    end else if (eligible[1]) begin
      selected = 3'b010;
      address = CFG_SHIFT_LANES;
      data = config_word;
    end else if (eligible[2]) begin
      selected = 3'b100;
      address = CFG_WINDOW;
      data = {24'd0, window_length};
    end
  end

  always_ff @(posedge clk) begin
    rst_n_q <= reset_n_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 3'b000;
      strobe_q <= 1'b0;
      run_q <= 1'b0;
      bin_q <= 8'd0;
      clear_q <= 1'b0;
      dump_q <= 1'b0;
      wr_q <= 1'b0;
      addr_q <= 4'd0;
    end else begin
      pending_q <= requests & ~selected;
      strobe_q <= strobe;
      run_q <= run;
      bin_q <= bin;
      clear_q <= clear;
      dump_q <= dump;
      wr_q <= |eligible;
      addr_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data;
  end

  assign partition_rst_n = rst_n_q;
  assign ctl_strobe = strobe_q;
  assign ctl_run = run_q;
  assign ctl_bin = bin_q;
  assign ctl_clear = clear_q;
  assign ctl_dump = dump_q;
  assign cfg_wr = wr_q;
  assign cfg_addr = addr_q;
  assign cfg_data = data_q;

endmodule
