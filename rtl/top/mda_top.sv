// Olivenite-MDA core top
module mda_top
  import mda_pkg::*;
(
  input  logic                          clk,
  input  logic                          aclk,
  input  logic                          rst_n,
  input  logic                          aresetn,

  input  logic [LANES-1:0]              ts0_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts0_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts0_count,
  input  logic [LANES-1:0]              ts1_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts1_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts1_count,
  input  logic [LANES-1:0]              ts2_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts2_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts2_count,
  input  logic [LANES-1:0]              ts3_valid,
  input  logic [TIME_BITS*LANES-1:0]    ts3_time,
  input  logic [COUNT_BITS*LANES-1:0]   ts3_count,

  output logic                          res_valid,
  input  logic                          res_ready,
  output logic                          res_last,
  output logic [63:0]                   res_data,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic [2:0]                    s_axi_awprot,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic [2:0]                    s_axi_arprot,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [19:0]                   scan_in,
  output logic [19:0]                   scan_out
);

endmodule
