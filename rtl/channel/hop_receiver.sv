// Hop receiver: input registers and a six-word FIFO on res_in
//
// Every word that arrives with valid high is written, and ready is high only
// while at least five entries are free. Both ends of the hop register, so up
// to five words can still arrive after ready falls: one in the input register,
// one on the wire and three that the sender launches on its registered copy of
// ready. With six entries ready stays high while at most one word waits, which
// keeps a steady stream at one word a cycle; only the restart after a stall
// costs two cycles more than with eight. The header of every record has its
// hop count raised by one here.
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

  logic         in_valid;
  logic         in_last;
  logic [63:0]  in_data;
  logic         at_header;
  logic         write;
  logic [64:0]  write_word;
  logic [1:0]   hop_count;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic [64:0]              entry [DEPTH];

  // Port capture
  always_ff @(posedge clk) begin
    in_valid <= res_in_valid;
    in_last <= res_in_last;
    in_data <= res_in_data;
  end

  assign write = in_valid & ~reset;

  // Hop count on headers
  always_ff @(posedge clk) begin
    if (reset) begin
      at_header <= 1'b1;
    end else if (write) begin
      at_header <= in_last;
    end
  end

  assign hop_count = in_data[59:58] + {1'b0, at_header};
  assign write_word = {in_last, in_data[63:60], hop_count, in_data[57:0]};

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [64:0]  word;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset | (write & (write_pointer == POINTER_BITS'(i)))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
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
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
      res_in_ready <= (count <= COUNT_BITS'(DEPTH - RESERVE));
    end
  end

  assign head_valid = (count != '0);
  assign head_last = entry[read_pointer][64];
  assign head_data = entry[read_pointer][63:0];

  no_overflow : assert property (@(posedge clk) disable iff (reset) !(write && !pop && count == COUNT_BITS'(DEPTH)))
    else $error("hop_receiver: word written to a full FIFO");

  no_underflow : assert property (@(posedge clk) disable iff (reset) !(pop && count == '0))
    else $error("hop_receiver: read from an empty FIFO");

endmodule
