`timescale 1ns / 1ps

// Timestamp driver of one channel, playing a stimulus file from edge b_0
module ts_driver
  import mda_pkg::*;
(
  input  logic                        clk,
  input  int unsigned                 edge_count,
  output logic [LANES-1:0]            ts_valid,
  output logic [TIME_BITS*LANES-1:0]  ts_time,
  output logic [COUNT_BITS*LANES-1:0] ts_count
);

  localparam int DEPTH = 20480;

  // Line layout: {valid[3:0], time lane 3..0, count lane 3..0}
  logic [259:0] stimulus [DEPTH];
  int           lines = 0;
  longint       first_edge = 0;
  bit           playing = 0;
  bit           junk = 0;

  initial begin
    ts_valid = '0;
    ts_time = '0;
    ts_count = '0;
  end

  task automatic load(input string path, input int count);
    for (int i = 0; i < DEPTH; i++) begin
      stimulus[i] = '0;
    end
    $readmemh(path, stimulus);
    lines = count;
  endtask

  // Line i is sampled at edge b0 + i. With junk set, random timestamps are
  // driven outside the stimulus, where the core must ignore them.
  task automatic play(input int unsigned b0, input bit with_junk);
    first_edge = longint'(b0);
    playing = 1;
    junk = with_junk;
  endtask

  task automatic halt(input bit with_junk);
    playing = 0;
    junk = with_junk;
  endtask

  always @(posedge clk) begin
    longint index;
    logic [259:0] line;
    logic [LANES-1:0] valid;
    logic [TIME_BITS*LANES-1:0] times;
    logic [COUNT_BITS*LANES-1:0] counts;

    index = longint'(edge_count) + 1 - first_edge;
    if (playing && index >= 0 && index < lines) begin
      line = stimulus[index];
      for (int k = 0; k < LANES; k++) begin
        valid[k] = line[256 + k];
        if (line[256 + k]) begin
          times[TIME_BITS*k +: TIME_BITS] = line[96 + 40*k +: 40];
          counts[COUNT_BITS*k +: COUNT_BITS] = line[24*k +: 24];
        end else begin
          times[TIME_BITS*k +: TIME_BITS] = {$urandom, $urandom};
          counts[COUNT_BITS*k +: COUNT_BITS] = $urandom;
        end
      end
    end else if (junk) begin
      for (int k = 0; k < LANES; k++) begin
        valid[k] = 1'($urandom_range(1));
        times[TIME_BITS*k +: TIME_BITS] = {$urandom, $urandom};
        counts[COUNT_BITS*k +: COUNT_BITS] = $urandom;
      end
    end else begin
      valid = '0;
      times = '0;
      counts = '0;
    end
    ts_valid <= valid;
    ts_time <= times;
    ts_count <= counts;
  end

endmodule
