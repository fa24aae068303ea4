// Readout buffer and result port
//
// Two single-port 256x64 SRAMs form a 512-word FIFO, even words in bank 0
// and odd words in bank 1. A write takes one bank for a cycle, and reads are
// fetched in order from whichever bank is free, one or two words a cycle,
// into the two-word output register behind the result port. The result port
// holds its word until the host takes it, and marks the last word of each
// record from the record's length.
module readout_buffer
  import mda_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [9:0]  free_words,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data
);

  localparam logic [9:0] DEPTH = 10'd512;

  // Words issued to the SRAMs and not yet taken by the host: the result port
  // and the two-word output register
  localparam logic [1:0] OUTPUT_WORDS = 2'd3;

  localparam logic [8:0] SUBGATE_LENGTH = 9'd16;
  localparam logic [8:0] TABLE_LENGTH = 9'd257;

  // Result port
  logic        res_valid_q;
  logic        res_last_q;
  logic [63:0] res_data_q;

  // Pointers
  logic [9:0] write_pointer_q;
  logic [9:0] fetch_pointer_q;
  logic [9:0] stored_words;
  logic [7:0] second_address;
  logic       write_bank;

  assign stored_words = write_pointer_q - fetch_pointer_q;
  assign free_words = DEPTH - stored_words - {9'd0, write_valid};
  assign second_address = fetch_pointer_q[8:1] + {7'd0, fetch_pointer_q[0]};
  assign write_bank = write_pointer_q[0];

  // Fetch: the oldest word when its bank is not written this cycle, and the
  // one after it too when no bank is written
  logic [1:0] credits_used_q;
  logic       take;
  logic       room_one;
  logic       room_two;
  logic       first_bank;
  logic       fetch_first;
  logic       fetch_second;
  logic [1:0] fetch_count;

  // A word that the host takes on this edge frees its credit at once. It
  // comes late from res_ready, so it enters last.
  assign take = res_valid_q & res_ready;
  assign room_one = (credits_used_q < OUTPUT_WORDS) | take;
  assign room_two = (credits_used_q < OUTPUT_WORDS - 2'd1) | ((credits_used_q < OUTPUT_WORDS) & take);
  assign first_bank = fetch_pointer_q[0];
  assign fetch_first = (stored_words != 10'd0) & ~(write_valid & (write_bank == first_bank)) & room_one;
  assign fetch_second = (stored_words >= 10'd2) & ~write_valid & room_two;
  assign fetch_count = {1'b0, fetch_first} + {1'b0, fetch_second};

  // Both sums are ready before the fetch count, which res_ready decides
  logic [9:0] fetch_pointer_plus_one;
  logic [9:0] fetch_pointer_plus_two;
  logic [9:0] fetch_pointer_next;

  assign fetch_pointer_plus_one = fetch_pointer_q + 10'd1;
  assign fetch_pointer_plus_two = fetch_pointer_q + 10'd2;

  always_comb begin
    fetch_pointer_next = fetch_pointer_q;
    if (fetch_second) begin
      fetch_pointer_next = fetch_pointer_plus_two;
    end else if (fetch_first) begin
      fetch_pointer_next = fetch_pointer_plus_one;
    end
  end

  // SRAM inputs, all from flops
  logic       bank_enable_q [2];
  logic       bank_write_q [2];
  logic [7:0] bank_address_q [2];
  logic [63:0] bank_data_q [2];
  logic [63:0] bank_read_data [2];
  logic [63:0] capture_q [2];
  logic        bank_fetch [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic writing;
    logic fetching_first;
    logic fetching_second;

    assign writing = write_valid & (write_bank == 1'(b));
    assign fetching_first = fetch_first & (first_bank == 1'(b));
    assign fetching_second = fetch_second & (first_bank != 1'(b));
    assign bank_fetch[b] = fetching_first | fetching_second;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
      end else begin
        bank_enable_q[b] <= writing | fetching_first | fetching_second;
        bank_write_q[b] <= writing;
      end
    end

    // The fetch address does not wait for the fetch decision, which comes
    // late from res_ready: the macro reads it only when enabled.
    always_ff @(posedge clk) begin
      if (writing) begin
        bank_address_q[b] <= write_pointer_q[8:1];
        bank_data_q[b] <= write_data;
      end else if (first_bank == 1'(b)) begin
        bank_address_q[b] <= fetch_pointer_q[8:1];
      end else begin
        bank_address_q[b] <= second_address;
      end
    end

    sram_1p_256x64 u_sram (
      .clk(clk),
      .enable(bank_enable_q[b]),
      .write(bank_write_q[b]),
      .address(bank_address_q[b]),
      .write_data(bank_data_q[b]),
      .read_data(bank_read_data[b])
    );

    // Read data is captured at the macro's pins with no logic between
    always_ff @(posedge clk) begin
      capture_q[b] <= bank_read_data[b];
    end
  end

  // Fetches in flight, per bank: issued, read by the SRAM, captured
  logic [1:0] flight_q [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 3; s++) begin
        flight_q[s] <= 2'b00;
      end
    end else begin
      flight_q[0] <= {bank_fetch[1], bank_fetch[0]};
      flight_q[1] <= flight_q[0];
      flight_q[2] <= flight_q[1];
    end
  end

  // Output register: one word of each parity, so every bank has its own
  // path. The result port takes the next word in order from the output word
  // of its parity, or straight from the capture flops.
  logic        slot_valid_q [2];
  logic [63:0] slot_q [2];
  logic        next_parity_q;
  logic        landed [2];
  logic        next_ready;
  logic [63:0] next_word;
  logic        port_load;
  logic [8:0]  remaining_q;

  assign landed[0] = flight_q[2][0];
  assign landed[1] = flight_q[2][1];
  assign next_ready = slot_valid_q[next_parity_q] | landed[next_parity_q];
  assign next_word = slot_valid_q[next_parity_q] ? slot_q[next_parity_q] : capture_q[next_parity_q];
  assign port_load = (~res_valid_q | take) & next_ready;

  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic to_port;

    assign to_port = port_load & (next_parity_q == 1'(b));

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid_q[b] <= 1'b0;
      end else begin
        slot_valid_q[b] <= (slot_valid_q[b] | landed[b]) & ~to_port;
      end
    end

    always_ff @(posedge clk) begin
      if (landed[b]) begin
        slot_q[b] <= capture_q[b];
      end
    end

    // The bank's next word can only land once its output word has left
    one_word : assert property (@(posedge clk) disable iff (reset) !(landed[b] && slot_valid_q[b] && !to_port))
      else $error("readout_buffer: bank %0d word landed on a full output word", b);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 10'd0;
      fetch_pointer_q <= 10'd0;
      credits_used_q <= 2'd0;
      res_valid_q <= 1'b0;
      res_last_q <= 1'b0;
      next_parity_q <= 1'b0;
      remaining_q <= 9'd0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 10'd1;
      end
      fetch_pointer_q <= fetch_pointer_next;
      credits_used_q <= credits_used_q - {1'b0, take} + fetch_count;
      res_valid_q <= port_load | (res_valid_q & ~take);
      if (port_load) begin
        next_parity_q <= ~next_parity_q;
      end

      // The first word of a record is its header, whose kind gives the length
      if (port_load) begin
        if (remaining_q == 9'd0) begin
          remaining_q <= ((next_word[63:60] == KIND_SUBGATE) ? SUBGATE_LENGTH : TABLE_LENGTH) - 9'd1;
          res_last_q <= 1'b0;
        end else begin
          remaining_q <= remaining_q - 9'd1;
          res_last_q <= remaining_q == 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      res_data_q <= next_word;
    end
  end

  assign res_valid = res_valid_q;
  assign res_last = res_last_q;
  assign res_data = res_data_q;

  no_overrun : assert property (@(posedge clk) disable iff (reset) !(write_valid && stored_words == DEPTH))
    else $error("readout_buffer: write with the buffer full");

endmodule
