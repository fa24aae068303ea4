// AXI4-Lite register file on aclk
//
// We take one write and one read at a time. A write acts on the edge at which
// the later of its address and data halves is taken, and a read taken on the
// same edge already sees what that write stored. Commands leave for the clk
// side as toggles, and the clk side's state comes back as levels that are
// sampled here on every aclk edge.
module register_file
  import mda_pkg::*;
(
  input  logic                aclk,
  input  logic                aresetn,

  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  input  logic                clock_reset_pin,
  input  logic                clock_reset_held,
  input  logic                running,
  input  logic                clearing,
  input  logic                dumping,
  input  logic                dropped_held,
  input  logic                restarted_held,
  input  logic                rejected_held,
  input  logic [31:0]         drop_total,
  input  logic [15:0]         subgate_index,

  output logic                start_toggle,
  output logic                stop_toggle,
  output logic                clear_toggle,
  output logic                dump_toggle,
  output logic                window_toggle,
  output logic [3:0]          offset_toggle,
  output logic [3:0]          config_toggle,
  output logic [12:0]         subgate_cycles,
  output logic [7:0]          window_length,
  output logic [8:0]          sweep_length,
  output logic [127:0]        channel_offset,
  output logic [127:0]        channel_config
);

  // Word addresses (byte address bits [11:2])
  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_SUBGATE_CYCLES = 10'h002;
  localparam logic [9:0] ADDR_WINDOW_LENGTH = 10'h003;
  localparam logic [9:0] ADDR_SWEEP_LENGTH = 10'h004;
  localparam logic [9:0] ADDR_DROP_TOTAL = 10'h005;
  localparam logic [9:0] ADDR_SUBGATE_INDEX = 10'h006;
  localparam logic [9:0] ADDR_VERSION = 10'h007;
  localparam logic [5:0] ADDR_CHANNEL_PAGE = 6'h04;

  // Reset values
  localparam logic [12:0] RESET_SUBGATE_CYCLES = 13'd128;
  localparam logic [7:0] RESET_WINDOW_LENGTH = 8'd1;
  localparam logic [8:0] RESET_SWEEP_LENGTH = 9'd256;
  localparam logic [LANES-1:0] ALL_LANES = {LANES{1'b1}};

  localparam logic [7:0] VERSION_LANES = 8'(LANES);
  localparam logic [31:0] VERSION_WORD = {24'h4D4441, VERSION_LANES};

  // A transfer that meets the end of rst_n waits this many aclk cycles
  localparam logic [2:0] RESET_BLOCK_CYCLES = 3'd4;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  function automatic logic [31:0] clamp(
    input logic [31:0] value,
    input logic [31:0] low,
    input logic [31:0] high
  );
    logic [31:0] result;
    result = value;
    if (value < low) begin
      result = low;
    end
    if (value > high) begin
      result = high;
    end
    return result;
  endfunction

  // Handshake state
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        address_held_q;
  logic [9:0]  address_q;
  logic        data_held_q;
  logic [31:0] data_q;
  logic [3:0]  strobe_q;
  logic [2:0]  block_count_q;
  logic [1:0]  response_count_q;

  // Registers
  logic        run_q;
  logic [12:0] cycles_q;
  logic [7:0]  window_q;
  logic [8:0]  sweep_q;
  logic [31:0] offset_q [4];
  logic [4:0]  shift_q [4];
  // Packed, because tools number the bits of an unpacked array of single-bit
  // elements in opposite orders, so that a bit's name would not say its channel.
  logic [3:0][LANES-1:0] lanes_q;
  logic [3:0]  sticky_q;

  // Command toggles
  logic        start_toggle_q;
  logic        stop_toggle_q;
  logic        clear_toggle_q;
  logic        dump_toggle_q;
  logic        window_toggle_q;
  logic [3:0]  offset_toggle_q;
  logic [3:0]  config_toggle_q;

  // Write channel
  logic        address_take;
  logic        data_take;
  logic        write_fire;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_held_d;
  logic        data_held_d;
  logic        bvalid_d;

  assign address_take = s_axi_awvalid & awready_q;
  assign data_take = s_axi_wvalid & wready_q;
  assign write_fire = (address_held_q | address_take) & (data_held_q | data_take);
  assign write_address = address_held_q ? address_q : s_axi_awaddr[11:2];
  assign write_data = data_held_q ? data_q : s_axi_wdata;
  assign write_strobe = data_held_q ? strobe_q : s_axi_wstrb;

  assign address_held_d = (address_held_q | address_take) & ~write_fire;
  assign data_held_d = (data_held_q | data_take) & ~write_fire;

  // Write response. It waits two aclk cycles, so that a read issued after
  // it sees what the clk side made of a command (REJECTED, RUNNING,
  // CLEARING).
  logic [1:0]  response_count_d;
  logic        response_pending_d;

  assign bvalid_d = (response_count_q == 2'd1) | (bvalid_q & ~s_axi_bready);

  always_comb begin
    response_count_d = response_count_q;
    if (write_fire) begin
      response_count_d = 2'd2;
    end else if (response_count_q != 2'd0) begin
      response_count_d = response_count_q - 2'd1;
    end
  end

  assign response_pending_d = (response_count_d != 2'd0) | bvalid_d;

  // Read channel
  logic        read_take;
  logic        rvalid_d;
  logic [9:0]  read_address;

  assign read_take = s_axi_arvalid & arready_q;
  assign read_address = s_axi_araddr[11:2];
  assign rvalid_d = read_take | (rvalid_q & ~s_axi_rready);

  // Transfers wait during the clk reset and a few cycles after it
  logic [2:0]  block_count_d;
  logic        accept_d;

  always_comb begin
    block_count_d = block_count_q;
    if (clock_reset_held) begin
      block_count_d = RESET_BLOCK_CYCLES;
    end else if (block_count_q != 3'd0) begin
      block_count_d = block_count_q - 3'd1;
    end
  end

  // rst_n is also taken from the pin, so that no ready flop is set at an
  // aclk edge at which rst_n is already low. A write taken at the next edge,
  // where rst_n fell in the second half of the cycle, still acts, and the
  // clk side drops any command in it.
  assign accept_d = ~clock_reset_pin & ~clock_reset_held & (block_count_d == 3'd0);

  // Register writes
  logic        run_d;
  logic [12:0] cycles_d;
  logic [7:0]  window_d;
  logic [8:0]  sweep_d;
  logic [31:0] offset_d [4];
  logic [4:0]  shift_d [4];
  logic [3:0][LANES-1:0] lanes_d;
  logic        start_command;
  logic        stop_command;
  logic        clear_command;
  logic        dump_command;
  logic        both_command;
  logic        window_write;
  logic [3:0]  offset_write;
  logic [3:0]  config_write;
  logic [31:0] merged_cycles;
  logic [31:0] merged_window;
  logic [31:0] merged_sweep;
  logic [31:0] merged_offset;
  logic [31:0] merged_config;
  logic [1:0]  write_channel;
  logic        channel_page;

  assign write_channel = write_address[3:2];
  assign channel_page = write_address[9:4] == ADDR_CHANNEL_PAGE;
  assign merged_cycles = merge_bytes({19'd0, cycles_q}, write_data, write_strobe);
  assign merged_window = merge_bytes({24'd0, window_q}, write_data, write_strobe);
  assign merged_sweep = merge_bytes({23'd0, sweep_q}, write_data, write_strobe);
  assign merged_offset = merge_bytes(offset_q[write_channel], write_data, write_strobe);
  assign merged_config = merge_bytes(config_word(shift_q[write_channel], lanes_q[write_channel]), write_data, write_strobe);

  function automatic logic [31:0] config_word(
    input logic [4:0]       shift,
    input logic [LANES-1:0] lanes
  );
    logic [31:0] word;
    word = 32'd0;
    word[4:0] = shift;
    word[8 +: LANES] = lanes;
    return word;
  endfunction

  always_comb begin
    run_d = run_q;
    cycles_d = cycles_q;
    window_d = window_q;
    sweep_d = sweep_q;
    offset_d = offset_q;
    shift_d = shift_q;
    lanes_d = lanes_q;
    start_command = 1'b0;
    stop_command = 1'b0;
    clear_command = 1'b0;
    dump_command = 1'b0;
    both_command = 1'b0;
    window_write = 1'b0;
    offset_write = 4'd0;
    config_write = 4'd0;

    if (write_fire) begin
      if (write_address == ADDR_CONTROL && write_strobe[0]) begin
        run_d = write_data[0];
        start_command = write_data[0] & ~run_q;
        stop_command = ~write_data[0] & run_q;
        both_command = write_data[1] & write_data[2];
        clear_command = write_data[1] & ~write_data[2];
        dump_command = write_data[2] & ~write_data[1];
      end
      if (write_address == ADDR_SUBGATE_CYCLES) begin
        cycles_d = 13'(clamp(merged_cycles, 32'd128, 32'd4096));
      end
      if (write_address == ADDR_WINDOW_LENGTH) begin
        window_d = 8'(clamp(merged_window, 32'd1, 32'd128));
        window_write = 1'b1;
      end
      if (write_address == ADDR_SWEEP_LENGTH) begin
        sweep_d = 9'(clamp(merged_sweep, 32'd1, 32'd256));
      end
      if (channel_page && write_address[1:0] == 2'd0) begin
        offset_d[write_channel] = merged_offset;
        offset_write[write_channel] = 1'b1;
      end
      if (channel_page && write_address[1:0] == 2'd1) begin
        shift_d[write_channel] = merged_config[4:0];
        lanes_d[write_channel] = merged_config[8 +: LANES];
        config_write[write_channel] = 1'b1;
      end
    end

    // rst_n alone stops the core, so the host must start it again
    if (clock_reset_held) begin
      run_d = 1'b0;
    end
  end

  // Status bits that a read clears
  logic [3:0]  status_events;
  logic [3:0]  sticky_d;
  logic        status_read;

  assign status_events = {clock_reset_held, rejected_held | both_command, restarted_held, dropped_held};
  assign status_read = read_take & (read_address == ADDR_STATUS);

  // Bits returned as 1 are cleared, and an event on the same edge sets its
  // bit again.
  assign sticky_d = (status_read ? 4'd0 : sticky_q) | status_events;

  // Read data, after the write of the same edge
  logic [31:0] read_value;
  logic [1:0]  read_channel;

  assign read_channel = read_address[3:2];

  always_comb begin
    read_value = 32'd0;
    if (read_address == ADDR_CONTROL) begin
      read_value = {31'd0, run_d};
    end
    if (read_address == ADDR_STATUS) begin
      read_value = {20'd0, sticky_q, 5'd0, dumping, clearing, running};
    end
    if (read_address == ADDR_SUBGATE_CYCLES) begin
      read_value = {19'd0, cycles_d};
    end
    if (read_address == ADDR_WINDOW_LENGTH) begin
      read_value = {24'd0, window_d};
    end
    if (read_address == ADDR_SWEEP_LENGTH) begin
      read_value = {23'd0, sweep_d};
    end
    if (read_address == ADDR_DROP_TOTAL) begin
      read_value = drop_total;
    end
    if (read_address == ADDR_SUBGATE_INDEX) begin
      read_value = {16'd0, subgate_index};
    end
    if (read_address == ADDR_VERSION) begin
      read_value = VERSION_WORD;
    end
    if (read_address[9:4] == ADDR_CHANNEL_PAGE && read_address[1:0] == 2'd0) begin
      read_value = offset_d[read_channel];
    end
    if (read_address[9:4] == ADDR_CHANNEL_PAGE && read_address[1:0] == 2'd1) begin
      read_value = config_word(shift_d[read_channel], lanes_d[read_channel]);
    end
  end

  // Handshake registers
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      block_count_q <= 3'd0;
    end else begin
      awready_q <= accept_d & ~address_held_d & ~response_pending_d;
      wready_q <= accept_d & ~data_held_d & ~response_pending_d;
      arready_q <= accept_d & ~rvalid_d;
      address_held_q <= address_held_d;
      data_held_q <= data_held_d;
      block_count_q <= block_count_d;
    end
  end

  // A write or read that was taken is answered through rst_n alone, and the
  // response stays valid until it is taken. aresetn ends every transfer: the
  // response valid flags are low from the first aclk edge after the one that
  // samples aresetn low, and no response follows for a transfer taken before
  // or during it.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      response_count_q <= 2'd0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      response_count_q <= response_count_d;
      bvalid_q <= bvalid_d;
      rvalid_q <= rvalid_d;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_take) begin
      address_q <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      data_q <= s_axi_wdata;
      strobe_q <= s_axi_wstrb;
    end
    if (read_take) begin
      rdata_q <= read_value;
    end
  end

  // Registers and toggles
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      run_q <= 1'b0;
      cycles_q <= RESET_SUBGATE_CYCLES;
      window_q <= RESET_WINDOW_LENGTH;
      sweep_q <= RESET_SWEEP_LENGTH;
      for (int c = 0; c < 4; c++) begin
        offset_q[c] <= 32'd0;
        shift_q[c] <= 5'd0;
        lanes_q[c] <= ALL_LANES;
      end
      sticky_q <= 4'b1000;
      start_toggle_q <= 1'b0;
      stop_toggle_q <= 1'b0;
      clear_toggle_q <= 1'b0;
      dump_toggle_q <= 1'b0;
      window_toggle_q <= 1'b0;
      offset_toggle_q <= 4'd0;
      config_toggle_q <= 4'd0;
    end else begin
      run_q <= run_d;
      cycles_q <= cycles_d;
      window_q <= window_d;
      sweep_q <= sweep_d;
      offset_q <= offset_d;
      shift_q <= shift_d;
      lanes_q <= lanes_d;
      sticky_q <= sticky_d;
      start_toggle_q <= start_toggle_q ^ start_command;
      stop_toggle_q <= stop_toggle_q ^ stop_command;
      clear_toggle_q <= clear_toggle_q ^ clear_command;
      dump_toggle_q <= dump_toggle_q ^ dump_command;
      window_toggle_q <= window_toggle_q ^ window_write;
      offset_toggle_q <= offset_toggle_q ^ offset_write;
      config_toggle_q <= config_toggle_q ^ config_write;
    end
  end

  // Outputs
  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = 2'b00;

  assign start_toggle = start_toggle_q;
  assign stop_toggle = stop_toggle_q;
  assign clear_toggle = clear_toggle_q;
  assign dump_toggle = dump_toggle_q;
  assign window_toggle = window_toggle_q;
  assign offset_toggle = offset_toggle_q;
  assign config_toggle = config_toggle_q;
  assign subgate_cycles = cycles_q;
  assign window_length = window_q;
  assign sweep_length = sweep_q;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign channel_offset[32*c +: 32] = offset_q[c];
    assign channel_config[32*c +: 32] = config_word(shift_q[c], lanes_q[c]);
  end

endmodule
