// Hop receiver: a six-word FIFO on res_in that captures the port directly
//
// Every word that arrives with valid high is kept, and ready is high only
// while at least five entries are free. Both ends of the hop register, so up
// to five words can still arrive after ready falls: one being captured, one on
// the wire and three that the sender launches on its registered copy of ready.
// With six entries ready stays high while at most one word waits, which keeps
// a steady stream at one word a cycle. The header of every record leaves with
// its hop count raised by one.
module hop_receiver (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         res_in_valid,
  input  logic         res_in_last,
  input  logic [63:0]  res_in_data,
  output logic         res_in_ready,

  output logic         head_valid,
  output logic         head_last,
  output logic [63:0]  head_data,
  input  logic         pop
);

  localparam int DEPTH = 6;
  localparam int RESERVE = 5;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic                     in_valid;
  logic                     write;
  logic                     room;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  next_write;
  logic [POINTER_BITS-1:0]  capture_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic                     at_header;
  logic [64:0]              entry [DEPTH];
  logic [64:0]              head;

  // Port capture
  // The port is registered in the entry after the last word, whether or not
  // a word is there, and the valid flop commits it one cycle later. So the
  // data enter a flop with no logic in front, and only the valid bit needs a
  // register of its own. The capture stops while all six entries hold words,
  // so none is overwritten before it is read. No word can arrive then: one
  // that is launched on a ready from at most one held word finds at most four
  // more ahead of it.
  always_ff @(posedge clk) begin
    in_valid <= res_in_valid;
  end

  assign write = in_valid & ~reset;
  assign next_write = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
  assign capture_pointer = write ? next_write : write_pointer;
  assign room = (count + COUNT_BITS'(write) != COUNT_BITS'(DEPTH));

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [64:0]  word;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset | (room & (capture_pointer == POINTER_BITS'(i)))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {res_in_last, res_in_data};
    end

    assign entry[i] = word;
  end

  // Pointers and reserve
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_in_ready <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= next_write;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
      res_in_ready <= (count <= COUNT_BITS'(DEPTH - RESERVE));
    end
  end

  // Head, with the hop count raised on headers
  always_ff @(posedge clk) begin
    if (reset) begin
      at_header <= 1'b1;
    end else if (pop) begin
      at_header <= head_last;
    end
  end

  assign head = entry[read_pointer];
  assign head_valid = (count != '0);
  assign head_last = head[64];
  assign head_data = {head[63:60], head[59:58] + {1'b0, at_header}, head[57:0]};

  `MDA_FIRST_RESET(clk, reset)

  no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(write && !pop && count == COUNT_BITS'(DEPTH)))
    else $error("hop_receiver: word written to a full FIFO");

  no_lost_capture : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(res_in_valid && !room))
    else $error("hop_receiver: word arrived while every entry was held");

  no_underflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(pop && count == '0))
    else $error("hop_receiver: read from an empty FIFO");

endmodule
