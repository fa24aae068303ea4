// Histogram of event periods, one bank per lane
//
// Every accepted timestamp takes as predecessor the nearest valid lower lane of
// its cycle, or else the last valid timestamp of an earlier cycle of the run,
// which a register loads from the highest valid lane every cycle. Each hit is
// mapped to a bin and counted in its lane's bank. The read port sums the
// lanes' counts of one bin, and a clear writes zero to every bin of every bank
// over 256 cycles.
module histogram_unit
  import mda_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic [LANES-1:0]             ts_valid_q,
  input  logic [TIME_BITS*LANES-1:0]   ts_time_q,
  input  logic                         subgate_start,
  input  logic                         run_first,

  input  logic [HIST_OFFSET_BITS-1:0]  hist_offset,
  input  logic [4:0]                   hist_shift,

  input  logic                         clear_start,
  output logic                         clear_busy,

  input  logic                         hist_read_valid,
  input  logic [HIST_BIN_BITS-1:0]     hist_read_bin,
  output logic                         hist_read_data_valid,
  output logic [HIST_SUM_BITS-1:0]     hist_read_data,

  output logic                         busy
);

  localparam int READ_STAGES = HIST_READ_LATENCY - 1;

  logic                              bank_clk;
  logic                              run_start;
  logic                              last_valid;
  logic [TIME_BITS-1:0]              last_time;
  logic                              last_usable;
  logic [LANES-1:0]                  hit;
  logic [TIME_BITS*LANES-1:0]        predecessor_time;

  logic [LANES-1:0]                  bin_valid;
  logic [HIST_BIN_BITS*LANES-1:0]    bin;
  logic [LANES-1:0]                  binning_busy;
  logic [HIST_COUNT_BITS*LANES-1:0]  read_data;
  logic [LANES-1:0]                  bank_busy;
  logic [LANES-1:0]                  bank_active;

  logic                              clear_active;
  logic                              clear_tail;
  logic [HIST_BIN_BITS-1:0]          clear_bin;
  logic [READ_STAGES-1:0]            read_stage;
  logic [HIST_SUM_BITS-1:0]          read_sum;
  logic [OFFSET_HIGH_BITS-1:0]       offset_high;

  assign run_start = subgate_start & run_first;
  assign busy = (|ts_valid_q) | (|binning_busy) | (|bank_busy);
  assign clear_busy = clear_active | clear_tail;

  // Banks, their pipelines and capture flops run with hits, reads or a clear.
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | busy | run_start | (|bank_active) | clear_start | clear_busy | hist_read_valid | (|read_stage) | hist_read_data_valid),
    .test_enable(test_enable),
    .gated_clk(bank_clk)
  );

  // Predecessors
  assign last_usable = last_valid & ~run_start;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      predecessor_time[lane*TIME_BITS +: TIME_BITS] = last_time;
      hit[lane] = ts_valid_q[lane] & last_usable;
      for (int lower = 0; lower < lane; lower++) begin
        if (ts_valid_q[lower]) begin
          predecessor_time[lane*TIME_BITS +: TIME_BITS] = ts_time_q[lower*TIME_BITS +: TIME_BITS];
          hit[lane] = ts_valid_q[lane];
        end
      end
    end
  end

  // Last valid timestamp
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else if (|ts_valid_q) begin
      last_valid <= 1'b1;
    end else if (run_start) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ts_valid_q[lane]) begin
        last_time <= ts_time_q[lane*TIME_BITS +: TIME_BITS];
      end
    end
  end

  // The binning stages take the high half of the offset one cycle after the low half.
  always_ff @(posedge bank_clk) begin
    offset_high <= hist_offset[HIST_OFFSET_BITS-1:TIME_HALF_BITS];
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    histogram_binning u_binning (
      .clk(bank_clk),
      .reset(reset),
      .hit(hit[lane]),
      .event_time(ts_time_q[lane*TIME_BITS +: TIME_BITS]),
      .predecessor_time(predecessor_time[lane*TIME_BITS +: TIME_BITS]),
      .offset_low(hist_offset[TIME_HALF_BITS-1:0]),
      .offset_high(offset_high),
      .shift(hist_shift),
      .bin_valid(bin_valid[lane]),
      .bin(bin[lane*HIST_BIN_BITS +: HIST_BIN_BITS]),
      .busy(binning_busy[lane])
    );

    histogram_bank u_bank (
      .clk(bank_clk),
      .reset(reset),
      .bin_valid(bin_valid[lane]),
      .bin(bin[lane*HIST_BIN_BITS +: HIST_BIN_BITS]),
      .read_request(hist_read_valid),
      .read_bin(hist_read_bin),
      .read_data(read_data[lane*HIST_COUNT_BITS +: HIST_COUNT_BITS]),
      .clear_write(clear_active),
      .clear_bin(clear_bin),
      .busy(bank_busy[lane]),
      .active(bank_active[lane])
    );

  end

  // Clear
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      clear_active <= 1'b0;
      clear_tail <= 1'b0;
    end else begin
      clear_tail <= clear_active;
      if (clear_start) begin
        clear_active <= 1'b1;
      end else if (&clear_bin) begin
        clear_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (clear_start) begin
      clear_bin <= '0;
    end else if (clear_active) begin
      clear_bin <= clear_bin + 1'b1;
    end
  end

  // Read port
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      read_stage <= '0;
      hist_read_data_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[READ_STAGES-2:0], hist_read_valid};
      hist_read_data_valid <= read_stage[READ_STAGES-1];
    end
  end

  always_comb begin
    read_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_sum = read_sum + HIST_SUM_BITS'(read_data[lane*HIST_COUNT_BITS +: HIST_COUNT_BITS]);
    end
  end

  always_ff @(posedge bank_clk) begin
    hist_read_data <= read_sum;
  end

endmodule
