// Sub-gate reference and record bookkeeping shared by the lanes
//
// The reference of a sub-gate is its first accepted timestamp, lowest lane
// first. Until that arrives the previous reference stays in force, so an empty
// sub-gate inherits it and has zero steps. At every boundary that closes a
// sub-gate, its index, bin, reference and steps to the previous reference are
// loaded into the record registers, which hold until the next boundary. The
// register groups load on rare events, so each has a clock gate in place of a
// load enable.
module lane_reference
  import mda_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic [LANES-1:0]             ts_valid_q,
  input  logic [TIME_BITS*LANES-1:0]   ts_time_q,
  input  logic [COUNT_BITS*LANES-1:0]  ts_count_q,
  input  logic                         subgate_start,
  input  logic                         run_first,
  input  logic                         run_end,
  input  logic [7:0]                   subgate_bin,

  output logic [TAU_BITS-1:0]          reference_time_low,
  output logic [COUNT_BITS-1:0]        reference_count,

  output logic [15:0]                  record_index,
  output logic [7:0]                   record_bin,
  output logic                         record_first,
  output logic                         record_restart,
  output logic [REC_DN_BITS-1:0]       record_dn,
  output logic [REC_DT_BITS-1:0]       record_dt,
  output logic [TIME_BITS-1:0]         record_time
);

  logic                   reference_clk;
  logic                   strobe_clk;
  logic                   record_clk;
  logic                   run_start;
  logic                   boundary;
  logic                   closing;
  logic                   any_valid;
  logic                   own_reference;
  logic                   new_reference;
  logic [TIME_BITS-1:0]   first_time;
  logic [COUNT_BITS-1:0]  first_count;

  logic [TIME_BITS-1:0]   current_time;
  logic [COUNT_BITS-1:0]  current_count;
  logic                   current_own;
  logic [COUNT_BITS-1:0]  previous_count;
  logic                   previous_valid;
  logic [15:0]            subgate_index;
  logic [7:0]             current_bin;
  logic                   current_first;

  logic [TIME_BITS-1:0]   time_step;
  logic [COUNT_BITS-1:0]  count_step;

  assign run_start = subgate_start & run_first;
  assign boundary = subgate_start | run_end;
  assign closing = boundary & ~run_start;
  assign any_valid = |ts_valid_q;

  // Timestamps of a strobe cycle already belong to the new sub-gate, which
  // has no reference yet.
  assign own_reference = current_own & ~subgate_start;
  assign new_reference = any_valid & ~own_reference;

  // First accepted timestamp of the cycle
  always_comb begin
    first_time = '0;
    first_count = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (ts_valid_q[lane]) begin
        first_time = ts_time_q[lane*TIME_BITS +: TIME_BITS];
        first_count = ts_count_q[lane*COUNT_BITS +: COUNT_BITS];
      end
    end
  end

  // Reference for this cycle's differences
  assign reference_time_low = own_reference ? current_time[TAU_BITS-1:0] : first_time[TAU_BITS-1:0];
  assign reference_count = own_reference ? current_count : first_count;

  // Register clocks
  clock_gate u_reference_gate (
    .clk(clk),
    .enable(reset | new_reference | run_start),
    .test_enable(test_enable),
    .gated_clk(reference_clk)
  );

  clock_gate u_strobe_gate (
    .clk(clk),
    .enable(reset | subgate_start),
    .test_enable(test_enable),
    .gated_clk(strobe_clk)
  );

  clock_gate u_record_gate (
    .clk(clk),
    .enable(reset | closing),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  // Reference in force. A run start without a timestamp loads the zero of an
  // empty cycle.
  always_ff @(posedge reference_clk) begin
    if (reset) begin
      current_time <= '0;
      current_count <= '0;
    end else begin
      current_time <= first_time;
      current_count <= first_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_own <= 1'b0;
    end else if (boundary) begin
      current_own <= new_reference;
    end else if (new_reference) begin
      current_own <= 1'b1;
    end
  end

  // A reference was found earlier in the run
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
    end else if (boundary) begin
      previous_valid <= ~run_start & (previous_valid | current_own);
    end
  end

  // Sub-gate index and bin
  always_ff @(posedge strobe_clk) begin
    if (reset) begin
      subgate_index <= '0;
      current_bin <= '0;
      current_first <= 1'b0;
    end else begin
      subgate_index <= run_first ? 16'd0 : subgate_index + 16'd1;
      current_bin <= subgate_bin;
      current_first <= run_first;
    end
  end

  // Record of the closing sub-gate. The record of the sub-gate before holds
  // the reference at the start of this one, so record_time serves as the
  // previous reference time. A sub-gate without a reference of its own has
  // inherited that one, so its steps come out as zero.
  assign time_step = current_time - record_time;
  assign count_step = current_count - previous_count;

  always_ff @(posedge record_clk) begin
    record_index <= subgate_index;
    record_bin <= current_bin;
    record_first <= current_first;
    record_time <= current_time;
    record_restart <= previous_valid & (|time_step[TIME_BITS-1:REC_DT_BITS]);
    record_dt <= previous_valid ? time_step[REC_DT_BITS-1:0] : '0;
    record_dn <= previous_valid ? count_step : '0;
    previous_count <= current_count;
  end

endmodule
