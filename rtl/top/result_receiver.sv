// Receiving end of a result hop
//
// Both ends of a hop register, so ready is a reserve of room and not a
// handshake: every word that arrives with valid is taken, and ready is high
// only while at least RESERVE more words fit. After ready falls, at most two
// more words arrive (the sender's registered copy of ready lags one cycle),
// so six entries never fill.
module result_receiver #(
  parameter int DEPTH = 6,
  parameter int RESERVE = 5
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        head_valid,
  output logic        head_last,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] ROOM_NEEDED = COUNT_BITS'(DEPTH - RESERVE);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] next_entry(input logic [POINTER_BITS-1:0] entry);
    return (entry == LAST_ENTRY) ? '0 : entry + POINTER_BITS'(1);
  endfunction

  logic [64:0]             storage_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_d;
  logic                    ready_q;
  logic                    do_pop;

  assign do_pop = pop & (count_q != '0);

  always_comb begin
    count_d = count_q;
    if (in_valid && !do_pop) begin
      count_d = count_q + COUNT_BITS'(1);
    end
    if (!in_valid && do_pop) begin
      count_d = count_q - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= next_entry(write_pointer_q);
      end
      if (do_pop) begin
        read_pointer_q <= next_entry(read_pointer_q);
      end
      count_q <= count_d;
      ready_q <= count_d <= ROOM_NEEDED;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      storage_q[write_pointer_q] <= {in_last, in_data};
    end
  end

  assign in_ready = ready_q;
  assign head_valid = count_q != '0;
  assign head_last = storage_q[read_pointer_q][64];
  assign head_data = storage_q[read_pointer_q][63:0];

  `MDA_FIRST_RESET(clk, reset)

  no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(in_valid && count_q == COUNT_BITS'(DEPTH) && !do_pop))
    else $error("result_receiver: word arrived with no room");

endmodule
