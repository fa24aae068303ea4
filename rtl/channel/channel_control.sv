// Channel state and command decode
//
// A strobe with run high starts a sub-gate, and the strobe with run low ends
// the run and starts the drain, which lasts until no unit has reported busy for
// three cycles. Clear and dump start only while the channel is idle; a command
// that meets a busy channel is held (one of each kind) and started once it is
// idle, dump first.
module channel_control (
  input  logic        clk,
  input  logic        reset,

  input  logic        strobe,
  input  logic [7:0]  strobe_bin,
  input  logic        run,
  input  logic        clear,
  input  logic        dump,

  input  logic        work_busy,
  input  logic        clear_busy,
  input  logic        dump_active,

  output logic        accept,
  output logic        subgate_start,
  output logic        run_first,
  output logic        run_end,
  output logic [7:0]  subgate_bin,
  output logic        clear_start,
  output logic        dump_start
);

  logic        running;
  logic        draining;
  logic        clearing;
  logic        dumping;
  logic        clear_pending;
  logic        dump_pending;
  logic [1:0]  settle;

  logic        strobe_run;
  logic        final_strobe;
  logic        idle;
  logic        clear_request;
  logic        dump_request;
  logic        clear_go;
  logic        dump_go;
  logic        drain_done;
  logic        clear_done;

  // Strobe decode
  assign strobe_run = strobe & run;
  assign final_strobe = strobe & ~run & running;
  assign accept = ~reset & ~clearing & (strobe_run | (running & ~strobe));

  // Sub-gate controls, in the cycle of the port registers' timestamps
  assign subgate_start = strobe_run & ~reset;
  assign run_first = strobe_run & ~running & ~reset;
  assign run_end = final_strobe & ~reset;
  assign subgate_bin = strobe_bin;

  // Run and drain
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (strobe_run) begin
      running <= 1'b1;
    end else if (final_strobe) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end else if (strobe_run) begin
      draining <= 1'b0;
    end else if (final_strobe) begin
      draining <= 1'b1;
    end else if (drain_done) begin
      draining <= 1'b0;
    end
  end

  // Units raise busy a cycle or two after a start, and one unit may drop busy
  // a cycle before the next raises it. The settle count bridges both gaps.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (final_strobe || clear_go || (draining && work_busy)) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign drain_done = draining & (settle == 2'd0) & ~work_busy;
  assign clear_done = clearing & (settle == 2'd0) & ~clear_busy;

  // Clear and dump commands
  assign dumping = dump_start | dump_active;
  assign idle = ~running & ~draining & ~clearing & ~dumping & ~strobe_run;
  assign clear_request = clear | clear_pending;
  assign dump_request = dump | dump_pending;
  assign dump_go = idle & dump_request;
  assign clear_go = idle & clear_request & ~dump_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
      dump_pending <= 1'b0;
      clear_start <= 1'b0;
      dump_start <= 1'b0;
    end else begin
      clear_pending <= clear_request & ~clear_go;
      dump_pending <= dump_request & ~dump_go;
      clear_start <= clear_go;
      dump_start <= dump_go;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
    end else if (clear_go) begin
      clearing <= 1'b1;
    end else if (clear_done) begin
      clearing <= 1'b0;
    end
  end

endmodule
