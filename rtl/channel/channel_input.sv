// Partition input registers
module channel_input
  import mda_pkg::*;
(
  input  logic                          clk,

  // partition ports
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

  // captured controls
  output logic                          reset,
  output logic                          strobe,
  output logic [7:0]                    strobe_bin,
  output logic                          run,
  output logic                          clear,
  output logic                          dump,
  output logic                          config_write,
  output logic [3:0]                    config_address,
  output logic [31:0]                   config_data,

  // timestamps towards the units
  input  logic                          accept,
  input  logic [LANES-1:0]              lane_enable,
  output logic [LANES-1:0]              ts_valid_q,
  output logic [TIME_BITS*LANES-1:0]    ts_time_q,
  output logic [COUNT_BITS*LANES-1:0]   ts_count_q
);

  logic                         rst_n_q;
  logic [LANES-1:0]             port_valid;

  // Port capture
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    port_valid <= ts_valid;
    ts_time_q <= ts_time;
    ts_count_q <= ts_count;
    strobe <= ctl_strobe;
    strobe_bin <= ctl_bin;
    run <= ctl_run;
    clear <= ctl_clear;
    dump <= ctl_dump;
    config_write <= cfg_wr;
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  assign reset = ~rst_n_q;

  // Accepted timestamps
  // The units take time and count straight from the port registers and
  // register what they make of them, so only the valid bits are qualified here.
  assign ts_valid_q = port_valid & lane_enable & {LANES{accept}};

endmodule
