// One lane's histogram bank: a read-increment-write of one bin per cycle
//
// The read address is registered at the SRAM, the read data is captured at its
// pins, the count is incremented in the next cycle and written back one cycle
// later. A write is kept for the three cycles in which a later read of its bin
// cannot return it, and the increment takes the youngest kept value of a
// matching bin. The match flags are registered a cycle ahead, so the one-cycle
// loop is only the increment and the forward multiplexer.
module histogram_bank
  import mda_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        bin_valid,
  input  logic [HIST_BIN_BITS-1:0]    bin,

  input  logic                        read_request,
  input  logic [HIST_BIN_BITS-1:0]    read_bin,
  output logic [HIST_COUNT_BITS-1:0]  read_data,

  input  logic                        clear_write,
  input  logic [HIST_BIN_BITS-1:0]    clear_bin,

  output logic                        busy,
  output logic                        active
);

  logic                        address_valid;
  logic                        read_enable;
  logic [HIST_BIN_BITS-1:0]    read_address;
  logic                        collision;

  logic                        flight_valid;
  logic [HIST_BIN_BITS-1:0]    flight_bin;

  logic [HIST_COUNT_BITS-1:0]  sram_data;
  logic                        capture_valid;
  logic [HIST_BIN_BITS-1:0]    capture_bin;
  logic                        match_one;
  logic                        match_two;
  logic                        match_three;
  logic [HIST_COUNT_BITS-1:0]  base;
  logic [HIST_COUNT_BITS-1:0]  incremented;

  logic                        write_valid;
  logic                        write_clear;
  logic [HIST_BIN_BITS-1:0]    write_bin;
  logic [HIST_COUNT_BITS-1:0]  write_count;
  logic                        second_valid;
  logic [HIST_BIN_BITS-1:0]    second_bin;
  logic [HIST_COUNT_BITS-1:0]  second_count;
  logic                        third_valid;
  logic [HIST_COUNT_BITS-1:0]  third_count;

  assign busy = address_valid | flight_valid | capture_valid | (write_valid & ~write_clear);
  assign active = busy | read_enable | write_valid | second_valid | third_valid;

  // The hit now entering the address stage reads on the edge at which the hit
  // now in capture is written. The read is dropped on a match, because the
  // macro does not define a read and a write of one address on one edge; the
  // count then comes from the third kept write.
  assign collision = capture_valid & (bin == capture_bin);

  // Read address at the SRAM
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      address_valid <= bin_valid;
      read_enable <= read_request | (bin_valid & ~collision);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_request ? read_bin : bin;
  end

  // Read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_bin <= read_address;
  end

  // Bank
  sram_2p_256x32 u_sram (
    .clk(clk),
    .reset(reset),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(sram_data),
    .write_enable(write_valid),
    .write_address(write_bin),
    .write_data(write_count)
  );

  // Capture at the SRAM pins, with the match flags of the writes kept then
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_bin <= flight_bin;
    match_one <= capture_valid & (capture_bin == flight_bin);
    match_two <= write_valid & (write_bin == flight_bin);
    match_three <= second_valid & (second_bin == flight_bin);
  end

  // Increment, youngest write first
  always_comb begin
    if (match_one) begin
      base = write_count;
    end else if (match_two) begin
      base = second_count;
    end else if (match_three) begin
      base = third_count;
    end else begin
      base = read_data;
    end
  end

  assign incremented = (&base) ? base : base + 1'b1;

  // Write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      write_valid <= capture_valid | clear_write;
      write_clear <= clear_write;
    end
  end

  always_ff @(posedge clk) begin
    write_bin <= clear_write ? clear_bin : capture_bin;
    write_count <= clear_write ? '0 : incremented;
  end

  // Kept writes
  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= write_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_bin <= write_bin;
    second_count <= write_count;
    third_count <= second_count;
  end

  `MDA_FIRST_RESET(clk, reset)

  // Table reads and clears take the bank's ports from hits, so they may only
  // come while no hit is on its way.
  read_with_hits : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(read_request && (bin_valid || busy)))
    else $error("histogram_bank: table read while hits are in the bank pipeline");

  clear_with_hits : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(clear_write && (bin_valid || busy)))
    else $error("histogram_bank: clear while hits are in the bank pipeline");

endmodule
