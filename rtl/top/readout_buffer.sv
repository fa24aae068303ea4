// Readout buffer and result port
//
// Two single-port 256x64 SRAMs form a 512-word FIFO, even words in bank 0
// and odd words in bank 1. A write takes one bank for a cycle, and the next
// word is fetched whenever its bank is free: writes and fetches both walk
// the banks in turn, so after one cycle they fall into step and each can go
// at a word a cycle. Each bank's read data stays
// in its capture flops until it moves on, and the two-word output register
// holds one word of each bank, so each bank can have two words on their way
// and the result port is served one word a cycle. The result port holds its
// word until the host takes it, and marks the last word of each record from
// the record's length.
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
  localparam logic [8:0] SUBGATE_LENGTH = 9'd16;
  localparam logic [8:0] TABLE_LENGTH = 9'd257;

  `MDA_FIRST_RESET(clk, reset)

  // Result port
  logic        res_valid_q;
  logic        res_last_q;
  logic [63:0] res_data_q;
  logic [8:0]  remaining_q;
  logic        next_parity_q;
  logic        take;
  logic        port_load;
  logic [63:0] next_word;

  // Pointers
  logic [9:0] write_pointer_q;
  logic [9:0] fetch_pointer_q;
  logic [9:0] stored_words;
  logic       write_bank;
  logic       first_bank;

  assign stored_words = write_pointer_q - fetch_pointer_q;
  assign free_words = DEPTH - stored_words - {9'd0, write_valid};
  assign write_bank = write_pointer_q[0];
  assign first_bank = fetch_pointer_q[0];

  // Per bank: words issued and not yet in the result port. A bank fetches
  // only while it holds at most one, so it never holds more than two: one
  // in the output register and one in flight or in the capture flops, and a
  // landing word never meets an unread one. Each bank still delivers a word
  // every other cycle, which is the full rate of the port.
  logic        issued_q [2];
  logic        read_q [2];
  logic        captured_q [2];
  logic        slot_valid_q [2];
  logic [63:0] slot_q [2];
  logic [63:0] capture_q [2];
  logic        departing [2];
  logic        room [2];

  for (genvar b = 0; b < 2; b++) begin : g_room
    logic [2:0] outstanding;

    assign outstanding = {2'd0, issued_q[b]} + {2'd0, read_q[b]} + {2'd0, captured_q[b]} + {2'd0, slot_valid_q[b]};
    assign departing[b] = port_load & (next_parity_q == 1'(b));
    assign room[b] = outstanding <= 3'd1;
  end

  // Fetch: the oldest word, when its bank is not written and has room
  logic fetch;

  assign fetch = (stored_words != 10'd0) & ~(write_valid & (write_bank == first_bank)) & room[first_bank];

  // Banks
  logic       bank_enable_q [2];
  logic       bank_write_q [2];
  logic [7:0] bank_address_q [2];
  logic [63:0] bank_data_q [2];
  logic [63:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic writing;
    logic fetching;
    logic to_port;
    logic capture_to_slot;

    assign writing = write_valid & (write_bank == 1'(b));
    assign fetching = fetch & (first_bank == 1'(b));

    // SRAM inputs, all from flops. The fetch address does not wait for the
    // fetch decision: the macro reads it only when enabled.
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
      end else begin
        bank_enable_q[b] <= writing | fetching;
        bank_write_q[b] <= writing;
      end
    end

    always_ff @(posedge clk) begin
      if (writing) begin
        bank_address_q[b] <= write_pointer_q[8:1];
        bank_data_q[b] <= write_data;
      end else begin
        bank_address_q[b] <= fetch_pointer_q[8:1];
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

    // Read data is captured at the macro's pins with no logic between. The
    // macro holds its output until the bank is read again, and so does the
    // capture flop.
    always_ff @(posedge clk) begin
      capture_q[b] <= bank_read_data[b];
    end

    // A captured word goes to the result port when it is next and the
    // output word of its bank is empty, else to the empty output word
    assign to_port = departing[b] & ~slot_valid_q[b];
    assign capture_to_slot = captured_q[b] & ~to_port & ~slot_valid_q[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        issued_q[b] <= 1'b0;
        read_q[b] <= 1'b0;
        captured_q[b] <= 1'b0;
        slot_valid_q[b] <= 1'b0;
      end else begin
        issued_q[b] <= fetching;
        read_q[b] <= issued_q[b];
        captured_q[b] <= read_q[b] | (captured_q[b] & ~to_port & ~capture_to_slot);
        slot_valid_q[b] <= capture_to_slot | (slot_valid_q[b] & ~departing[b]);
      end
    end

    // The data does not wait for the port decision, which comes late from
    // res_ready: a word that goes to the port instead is loaded for nothing.
    always_ff @(posedge clk) begin
      if (captured_q[b] && !slot_valid_q[b]) begin
        slot_q[b] <= capture_q[b];
      end
    end

    no_overwrite : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(read_q[b] && captured_q[b] && !to_port && !capture_to_slot))
      else $error("readout_buffer: bank %0d read data landed on a word not yet moved", b);
  end

  // Result port: the next word in order comes from the output word of its
  // bank, or straight from the capture flops
  logic next_available;

  assign take = res_valid_q & res_ready;
  assign next_available = slot_valid_q[next_parity_q] | captured_q[next_parity_q];
  assign next_word = slot_valid_q[next_parity_q] ? slot_q[next_parity_q] : capture_q[next_parity_q];
  assign port_load = (~res_valid_q | take) & next_available;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 10'd0;
      fetch_pointer_q <= 10'd0;
      res_valid_q <= 1'b0;
      res_last_q <= 1'b0;
      next_parity_q <= 1'b0;
      remaining_q <= 9'd0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 10'd1;
      end
      if (fetch) begin
        fetch_pointer_q <= fetch_pointer_q + 10'd1;
      end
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

  no_overrun : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(write_valid && stored_words == DEPTH))
    else $error("readout_buffer: write with the buffer full");

endmodule
