// Sub-gate sequencer
//
// It counts G cycles per sub-gate, issues the strobe with the time bin and
// keeps the run, clear and dump state of the core. A strobe leaves here two
// edges before its boundary: one top register stage and the partition's
// input register follow. Commands that meet a busy core wait or are
// rejected, and after rst_n the tables are cleared and the configuration is
// written again.
module subgate_sequencer
  import mda_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        aclock_reset,

  input  logic        start_command,
  input  logic        stop_command,
  input  logic        clear_command,
  input  logic        dump_command,
  input  logic [12:0] subgate_cycles,
  input  logic [8:0]  sweep_length,

  input  logic        subgate_record_done,
  input  logic        table_record_done,

  output logic        strobe,
  output logic        run,
  output logic [7:0]  bin,
  output logic        clear,
  output logic        dump,
  output logic        rewrite,
  output logic        run_start,
  output logic        window_hold,

  output logic        running_status,
  output logic        clearing_status,
  output logic        dumping_status,
  output logic        rejected,
  output logic [15:0] subgate_index
);

  // The partitions leave reset a few cycles after the top, so the clear and
  // the configuration rewrite that follow rst_n wait for them.
  localparam logic [8:0] AUTO_CLEAR_DELAY = 9'd16;

  // 256 cycles at the partitions plus their input stages
  localparam logic [8:0] CLEAR_CYCLES = 9'd264;
  localparam logic [8:0] AUTO_CLEAR_END = AUTO_CLEAR_DELAY + CLEAR_CYCLES;

  // RUNNING must fall within 1,024 cycles of the final boundary, which is two
  // edges after the final strobe here, and the status takes up to two more.
  localparam logic [9:0] DRAIN_CYCLES = 10'd1016;

  // A dump is two table records from each of the four channels
  localparam logic [3:0] TABLE_RECORDS = 4'd8;

  // State
  logic        wait_first_q;
  logic        wait_second_q;
  logic        starting_q;
  logic        running_q;
  logic        draining_q;
  logic        clearing_q;
  logic        automatic_q;
  logic        dumping_q;
  logic        start_pending_q;
  logic        clear_pending_q;
  logic        dump_pending_q;
  logic        stop_requested_q;
  logic [8:0]  clear_count_q;
  logic [3:0]  dump_count_q;
  logic [9:0]  drain_count_q;
  logic [4:0]  outstanding_q;
  logic [12:0] countdown_q;
  logic [12:0] cycles_q;
  logic [8:0]  length_q;
  logic [15:0] index_q;
  logic [8:0]  bin_q;
  logic [15:0] index_status_q;

  // Outputs
  logic        strobe_q;
  logic        run_q;
  logic        clear_q;
  logic        dump_q;
  logic        rewrite_q;
  logic        run_start_q;
  logic        rejected_q;

  // Next state
  logic        wait_first_d;
  logic        wait_second_d;
  logic        starting_d;
  logic        running_d;
  logic        draining_d;
  logic        clearing_d;
  logic        automatic_d;
  logic        dumping_d;
  logic        start_pending_d;
  logic        clear_pending_d;
  logic        dump_pending_d;
  logic        stop_requested_d;
  logic [8:0]  clear_count_d;
  logic [3:0]  dump_count_d;
  logic [9:0]  drain_count_d;
  logic [4:0]  outstanding_d;
  logic [12:0] countdown_d;
  logic [12:0] cycles_d;
  logic [8:0]  length_d;
  logic [15:0] index_d;
  logic [8:0]  bin_d;
  logic        strobe_d;
  logic        run_d;
  logic        clear_d;
  logic        dump_d;
  logic        rewrite_d;
  logic        run_start_d;
  logic        rejected_d;

  logic        idle;
  logic        free;
  logic        begin_clear;
  logic        begin_dump;
  logic        begin_start;
  logic        boundary;
  logic        subgate_complete;

  assign idle = ~(wait_first_q | wait_second_q | starting_q | running_q | draining_q | clearing_q | dumping_q);
  assign free = idle & ~clear_pending_q & ~dump_pending_q;
  assign boundary = running_q & (countdown_q == 13'd0);

  always_comb begin
    wait_first_d = wait_first_q;
    wait_second_d = wait_second_q;
    starting_d = starting_q;
    running_d = running_q;
    draining_d = draining_q;
    clearing_d = clearing_q;
    automatic_d = automatic_q;
    dumping_d = dumping_q;
    start_pending_d = start_pending_q;
    clear_pending_d = clear_pending_q;
    dump_pending_d = dump_pending_q;
    stop_requested_d = stop_requested_q;
    clear_count_d = clear_count_q;
    dump_count_d = dump_count_q;
    drain_count_d = drain_count_q;
    countdown_d = countdown_q;
    cycles_d = cycles_q;
    length_d = length_q;
    index_d = index_q;
    bin_d = bin_q;
    strobe_d = 1'b0;
    run_d = run_q;
    clear_d = 1'b0;
    dump_d = 1'b0;
    rewrite_d = 1'b0;
    run_start_d = 1'b0;
    rejected_d = 1'b0;
    begin_clear = 1'b0;
    begin_dump = 1'b0;
    begin_start = 1'b0;
    subgate_complete = 1'b0;

    // Clear and dump: held during the clear after rst_n, taken when the core
    // is free, rejected otherwise
    if (clear_command) begin
      if (automatic_q) begin
        clear_pending_d = 1'b1;
      end else if (free) begin
        begin_clear = 1'b1;
      end else begin
        rejected_d = 1'b1;
      end
    end
    if (dump_command) begin
      if (automatic_q) begin
        dump_pending_d = 1'b1;
      end else if (free) begin
        begin_dump = 1'b1;
      end else begin
        rejected_d = 1'b1;
      end
    end
    if (idle && clear_pending_q) begin
      begin_clear = 1'b1;
      clear_pending_d = 1'b0;
    end else if (idle && dump_pending_q) begin
      begin_dump = 1'b1;
      dump_pending_d = 1'b0;
    end

    // Start: at once when free, else after whatever is in progress. A start
    // taken from the pending flag waits two more edges, so that b_0 is five
    // edges after the first edge at which the core is idle.
    if (start_command) begin
      if (free && !begin_clear && !begin_dump) begin
        begin_start = 1'b1;
      end else begin
        start_pending_d = 1'b1;
      end
    end
    if (free && start_pending_q && !begin_clear && !begin_dump) begin
      start_pending_d = 1'b0;
      wait_first_d = 1'b1;
    end
    if (wait_first_q) begin
      wait_first_d = 1'b0;
      wait_second_d = 1'b1;
    end
    if (wait_second_q) begin
      wait_second_d = 1'b0;
      begin_start = 1'b1;
    end

    // Stop: a start that has not reached its b_0 is withdrawn, as its first
    // boundary at or after the stop would be b_0 itself. A run ends at its
    // next boundary.
    if (stop_command) begin
      if (start_pending_q || wait_first_q || wait_second_q) begin
        start_pending_d = 1'b0;
        wait_first_d = 1'b0;
        wait_second_d = 1'b0;
        begin_start = 1'b0;
        rejected_d = 1'b1;
      end else if (starting_q || running_q) begin
        stop_requested_d = 1'b1;
      end
    end

    // aresetn alone ends the run at its next boundary and drops what waits
    if (aclock_reset) begin
      start_pending_d = 1'b0;
      clear_pending_d = 1'b0;
      dump_pending_d = 1'b0;
      wait_first_d = 1'b0;
      wait_second_d = 1'b0;
      begin_start = 1'b0;
      if (starting_q || running_q) begin
        stop_requested_d = 1'b1;
      end
    end

    if (begin_start) begin
      starting_d = 1'b1;
      cycles_d = subgate_cycles;
      length_d = sweep_length;
    end

    // Clear
    if (begin_clear) begin
      clearing_d = 1'b1;
      clear_count_d = 9'd0;
      clear_d = 1'b1;
    end else if (clearing_q) begin
      clear_count_d = clear_count_q + 9'd1;
      if (automatic_q && clear_count_q == AUTO_CLEAR_DELAY) begin
        clear_d = 1'b1;
        rewrite_d = 1'b1;
      end
      if (clear_count_q == (automatic_q ? AUTO_CLEAR_END : CLEAR_CYCLES)) begin
        clearing_d = 1'b0;
        automatic_d = 1'b0;
      end
    end

    // Dump
    if (begin_dump) begin
      dumping_d = 1'b1;
      dump_count_d = 4'd0;
      dump_d = 1'b1;
    end else if (dumping_q && table_record_done) begin
      dump_count_d = dump_count_q + 4'd1;
      if (dump_count_q == TABLE_RECORDS - 4'd1) begin
        dumping_d = 1'b0;
      end
    end

    // First strobe
    if (starting_q) begin
      starting_d = 1'b0;
      if (!aclock_reset) begin
        running_d = 1'b1;
        run_d = 1'b1;
        strobe_d = 1'b1;
        run_start_d = 1'b1;
        countdown_d = cycles_q - 13'd1;
        index_d = 16'd0;
        bin_d = 9'd0;
      end
    end

    // Later strobes, the last one with run low
    if (running_q) begin
      countdown_d = countdown_q - 13'd1;
      if (boundary) begin
        strobe_d = 1'b1;
        subgate_complete = 1'b1;
        countdown_d = cycles_q - 13'd1;
        index_d = index_q + 16'd1;
        bin_d = (bin_q == length_q - 9'd1) ? 9'd0 : bin_q + 9'd1;
        if (stop_requested_q) begin
          run_d = 1'b0;
          running_d = 1'b0;
          draining_d = 1'b1;
          drain_count_d = 10'd0;
          stop_requested_d = 1'b0;
        end
      end
    end

    // Drain: until every sub-gate record has been written or dropped
    if (draining_q) begin
      drain_count_d = drain_count_q + 10'd1;
      if (outstanding_q == 5'd0 || drain_count_q == DRAIN_CYCLES) begin
        draining_d = 1'b0;
      end
    end
  end

  // Sub-gates whose records are still on their way
  always_comb begin
    outstanding_d = outstanding_q;
    if (subgate_complete && !subgate_record_done) begin
      outstanding_d = outstanding_q + 5'd1;
    end
    if (!subgate_complete && subgate_record_done && outstanding_q != 5'd0) begin
      outstanding_d = outstanding_q - 5'd1;
    end
    if (starting_q) begin
      outstanding_d = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_first_q <= 1'b0;
      wait_second_q <= 1'b0;
      starting_q <= 1'b0;
      running_q <= 1'b0;
      draining_q <= 1'b0;
      clearing_q <= 1'b1;
      automatic_q <= 1'b1;
      dumping_q <= 1'b0;
      start_pending_q <= 1'b0;
      clear_pending_q <= 1'b0;
      dump_pending_q <= 1'b0;
      stop_requested_q <= 1'b0;
      clear_count_q <= 9'd0;
      dump_count_q <= 4'd0;
      drain_count_q <= 10'd0;
      outstanding_q <= 5'd0;
      countdown_q <= 13'd0;
      cycles_q <= 13'd128;
      length_q <= 9'd256;
      index_q <= 16'd0;
      bin_q <= 9'd0;
      index_status_q <= 16'd0;
      strobe_q <= 1'b0;
      run_q <= 1'b0;
      clear_q <= 1'b0;
      dump_q <= 1'b0;
      rewrite_q <= 1'b0;
      run_start_q <= 1'b0;
      rejected_q <= 1'b0;
    end else begin
      wait_first_q <= wait_first_d;
      wait_second_q <= wait_second_d;
      starting_q <= starting_d;
      running_q <= running_d;
      draining_q <= draining_d;
      clearing_q <= clearing_d;
      automatic_q <= automatic_d;
      dumping_q <= dumping_d;
      start_pending_q <= start_pending_d;
      clear_pending_q <= clear_pending_d;
      dump_pending_q <= dump_pending_d;
      stop_requested_q <= stop_requested_d;
      clear_count_q <= clear_count_d;
      dump_count_q <= dump_count_d;
      drain_count_q <= drain_count_d;
      outstanding_q <= outstanding_d;
      countdown_q <= countdown_d;
      cycles_q <= cycles_d;
      length_q <= length_d;
      index_q <= index_d;
      bin_q <= bin_d;
      strobe_q <= strobe_d;
      run_q <= run_d;
      clear_q <= clear_d;
      dump_q <= dump_d;
      rewrite_q <= rewrite_d;
      run_start_q <= run_start_d;
      rejected_q <= rejected_d;

      // Follows the top register stage, so that a read at a boundary edge
      // already sees the sub-gate that starts there
      if (strobe_q) begin
        index_status_q <= index_q;
      end
    end
  end

  assign strobe = strobe_q;
  assign run = run_q;
  assign bin = bin_q[7:0];
  assign clear = clear_q;
  assign dump = dump_q;
  assign rewrite = rewrite_q;
  assign run_start = run_start_q;
  // A start that waits for a drain keeps RUNNING up across the idle edge
  // between the two runs. One that waits for a clear or dump, also one that
  // is still held, leaves it low.
  assign running_status = wait_first_q | wait_second_q | starting_q | running_q | draining_q | (start_pending_q & ~clearing_q & ~dumping_q & ~clear_pending_q & ~dump_pending_q);
  // W is held from a run's first strobe to the end of its drain, rather than
  // while RUNNING is 1, so that a start that waits for a drain still sends a
  // W written meanwhile. The last word let out reaches the partitions two
  // edges ahead of the first strobe.
  assign window_hold = starting_q | running_q | draining_q;
  assign clearing_status = clearing_q;
  assign dumping_status = dumping_q;
  assign rejected = rejected_q;
  assign subgate_index = index_status_q;

endmodule
