// Olivenite-MDA channel partition
module mda_channel
  import mda_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              ts_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts_count,

  input  logic                          ctl_strobe,
  input  logic [7:0]                    ctl_bin,
  input  logic                          ctl_run,
  input  logic                          ctl_clear,
  input  logic                          ctl_dump,

  input  logic                          cfg_wr,
  input  logic [3:0]                    cfg_addr,
  input  logic [31:0]                   cfg_data,

  input  logic                          res_in_valid,
  output logic                          res_in_ready,
  input  logic                          res_in_last,
  input  logic [63:0]                   res_in_data,

  output logic                          res_out_valid,
  input  logic                          res_out_ready,
  output logic                          res_out_last,
  output logic [63:0]                   res_out_data,

  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);

endmodule
