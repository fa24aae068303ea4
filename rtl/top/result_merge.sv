// Result merge of the two hop chains
//
// The west chain carries channels 1 (hop 0) and 0 (hop 1), the east chain
// channels 2 (hop 0) and 3 (hop 1). The result records of a sub-gate are
// held in one slot per channel, in whatever order they come. When all four
// are in, the phase pipeline runs and the 16-word sub-gate record goes to the
// readout buffer, or is dropped whole when fewer than 16 words are free.
// Table records pass straight through, one record at a time, with the hop
// count turned into the channel number, and wait for room.
module result_merge
  import mda_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        run_start,
  input  logic        aclock_reset,

  input  logic        west_valid,
  input  logic        west_last,
  input  logic [63:0] west_data,
  output logic        west_pop,
  input  logic        east_valid,
  input  logic        east_last,
  input  logic [63:0] east_data,
  output logic        east_pop,

  input  logic [9:0]  buffer_free,
  output logic        buffer_write,
  output logic [63:0] buffer_data,

  output logic        subgate_record_done,
  output logic        table_record_done,
  output logic        dropped,
  output logic        restarted,
  output logic [31:0] drop_total
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_WEST = 2'd1;
  localparam logic [1:0] OWNER_EAST = 2'd2;
  localparam logic [1:0] OWNER_SUBGATE = 2'd3;

  localparam logic [9:0] RECORD_WORDS = 10'd16;
  localparam logic [3:0] LAST_WORD = 4'd15;

  // Channel pairs of the phase words: first and second channel of pair i
  localparam logic [11:0] PAIR_FIRST = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_SECOND = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  // Chains
  logic        chain_valid [2];
  logic        chain_last [2];
  logic [63:0] chain_data [2];
  logic        chain_pop [2];

  assign chain_valid[0] = west_valid;
  assign chain_last[0] = west_last;
  assign chain_data[0] = west_data;
  assign chain_valid[1] = east_valid;
  assign chain_last[1] = east_last;
  assign chain_data[1] = east_data;
  assign west_pop = chain_pop[0];
  assign east_pop = chain_pop[1];

  // State
  logic        in_record_q [2];
  logic        result_record_q [2];
  logic [1:0]  record_channel_q [2];
  logic [1:0]  position_q [2];
  logic [1:0]  owner_q;
  logic [3:0]  slot_full_q;
  logic [63:0] slot_frequency_q [4];
  logic [63:0] slot_time_q [4];
  logic [21:0] slot_s0_q [4];
  logic [15:0] subgate_index_q;
  logic [7:0]  subgate_bin_q;
  logic        phase_started_q;
  logic        phase_ready_q;
  logic [3:0]  emit_count_q;
  logic [15:0] drop_run_q;
  logic [31:0] drop_total_q;
  logic        buffer_write_q;
  logic [63:0] buffer_data_q;
  logic        subgate_done_q;
  logic        table_done_q;
  logic        dropped_q;
  logic        restarted_q;

  // Header of the word at the head of each chain
  logic [1:0]  header_channel [2];
  logic        header_result [2];
  logic [63:0] table_word [2];

  for (genvar ch = 0; ch < 2; ch++) begin : g_header
    logic hop;

    assign hop = chain_data[ch][58];
    assign header_channel[ch] = (ch == 0) ? {1'b0, ~hop} : {1'b1, hop};
    assign header_result[ch] = chain_data[ch][63:60] == KIND_RESULT;

    // The header's hop count becomes the channel number
    always_comb begin
      table_word[ch] = chain_data[ch];
      if (!in_record_q[ch]) begin
        table_word[ch][59:58] = header_channel[ch];
      end
    end
  end

  // Phase difference of the held records
  logic [159:0] phase_t0;
  logic [127:0] phase_mantissa;
  logic [31:0]  phase_exponent;
  logic [3:0]   channel_valid;
  logic [5:0]   phase_valid;
  logic [191:0] phase;
  logic         phase_done;
  logic         phase_start;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign phase_t0[40*c +: 40] = slot_time_q[c][63:24];
    assign phase_exponent[8*c +: 8] = slot_time_q[c][23:16];
    assign phase_mantissa[32*c +: 32] = slot_frequency_q[c][63:32];
    assign channel_valid[c] = ~slot_time_q[c][0];
  end

  for (genvar i = 0; i < 6; i++) begin : g_pair
    assign phase_valid[i] = channel_valid[PAIR_FIRST[2*i +: 2]] & channel_valid[PAIR_SECOND[2*i +: 2]];
  end

  assign phase_start = (&slot_full_q) & ~phase_started_q;

  phase_pipeline u_phase (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .start(phase_start),
    .t0(phase_t0),
    .mantissa(phase_mantissa),
    .exponent(phase_exponent),
    .valid(channel_valid),
    .phase(phase),
    .done(phase_done)
  );

  // Words of the sub-gate record
  logic [3:0]  emit_index;
  logic [63:0] emit_word;
  logic [63:0] header_word;

  assign emit_index = (owner_q == OWNER_SUBGATE) ? emit_count_q : 4'd0;
  assign header_word = {KIND_SUBGATE, phase_valid, channel_valid, 2'b00, drop_run_q, subgate_index_q, subgate_bin_q, 8'd0};

  always_comb begin
    case (emit_index)
      4'd0: emit_word = header_word;
      4'd1: emit_word = slot_frequency_q[0];
      4'd2: emit_word = slot_time_q[0];
      4'd3: emit_word = {42'd0, slot_s0_q[0]};
      4'd4: emit_word = slot_frequency_q[1];
      4'd5: emit_word = slot_time_q[1];
      4'd6: emit_word = {42'd0, slot_s0_q[1]};
      4'd7: emit_word = slot_frequency_q[2];
      4'd8: emit_word = slot_time_q[2];
      4'd9: emit_word = {42'd0, slot_s0_q[2]};
      4'd10: emit_word = slot_frequency_q[3];
      4'd11: emit_word = slot_time_q[3];
      4'd12: emit_word = {42'd0, slot_s0_q[3]};
      4'd13: emit_word = {phase[31:0], phase[63:32]};
      4'd14: emit_word = {phase[95:64], phase[127:96]};
      default: emit_word = {phase[159:128], phase[191:160]};
    endcase
  end

  // Chain, slot and writer decisions
  logic        in_record_d [2];
  logic        result_record_d [2];
  logic [1:0]  record_channel_d [2];
  logic [1:0]  position_d [2];
  logic [1:0]  owner_d;
  logic [3:0]  slot_fill;
  logic        take_meta;
  logic        table_grant [2];
  logic        table_request [2];
  logic        write_d;
  logic [63:0] write_data_d;
  logic        table_end;
  logic        emit_request;
  logic        emit_begin;
  logic        drop_now;
  logic        emit_end;
  logic        release_slots;
  logic        restart_seen;

  for (genvar ch = 0; ch < 2; ch++) begin : g_request
    assign table_request[ch] = chain_valid[ch] & ~in_record_q[ch] & ~header_result[ch];
  end

  assign emit_request = phase_ready_q & (owner_q == OWNER_NONE);
  assign emit_begin = emit_request & (buffer_free >= RECORD_WORDS);
  assign drop_now = emit_request & (buffer_free < RECORD_WORDS);
  assign emit_end = (owner_q == OWNER_SUBGATE) & (emit_count_q == LAST_WORD);
  assign release_slots = drop_now | emit_end;

  always_comb begin
    owner_d = owner_q;
    table_grant[0] = owner_q == OWNER_WEST;
    table_grant[1] = owner_q == OWNER_EAST;
    if (owner_q == OWNER_NONE) begin
      if (emit_begin) begin
        owner_d = OWNER_SUBGATE;
      end else if (!emit_request && table_request[0]) begin
        owner_d = OWNER_WEST;
        table_grant[0] = 1'b1;
      end else if (!emit_request && table_request[1]) begin
        owner_d = OWNER_EAST;
        table_grant[1] = 1'b1;
      end
    end
    if (emit_end) begin
      owner_d = OWNER_NONE;
    end

    write_d = 1'b0;
    write_data_d = emit_word;
    if (emit_begin || owner_q == OWNER_SUBGATE) begin
      write_d = 1'b1;
    end

    slot_fill = 4'd0;
    take_meta = 1'b0;
    table_end = 1'b0;
    restart_seen = 1'b0;
    for (int ch = 0; ch < 2; ch++) begin
      chain_pop[ch] = 1'b0;
      in_record_d[ch] = in_record_q[ch];
      result_record_d[ch] = result_record_q[ch];
      record_channel_d[ch] = record_channel_q[ch];
      position_d[ch] = position_q[ch];

      if (chain_valid[ch] && !in_record_q[ch] && header_result[ch]) begin
        // Result header: wait while the channel's slot still holds a record
        if (!slot_full_q[header_channel[ch]]) begin
          chain_pop[ch] = 1'b1;
          in_record_d[ch] = ~chain_last[ch];
          result_record_d[ch] = 1'b1;
          record_channel_d[ch] = header_channel[ch];
          position_d[ch] = 2'd1;
          if (header_channel[ch] == 2'd0) begin
            take_meta = 1'b1;
          end
        end
      end else if (chain_valid[ch] && in_record_q[ch] && result_record_q[ch]) begin
        // Result word
        chain_pop[ch] = 1'b1;
        if (position_q[ch] != 2'd3) begin
          position_d[ch] = position_q[ch] + 2'd1;
        end
        if (position_q[ch] == 2'd2 && chain_data[ch][1]) begin
          restart_seen = 1'b1;
        end
        if (chain_last[ch]) begin
          in_record_d[ch] = 1'b0;
          slot_fill[record_channel_q[ch]] = 1'b1;
        end
      end else if (chain_valid[ch] && table_grant[ch] && buffer_free != 10'd0) begin
        // Table word
        chain_pop[ch] = 1'b1;
        write_d = 1'b1;
        write_data_d = table_word[ch];
        in_record_d[ch] = ~chain_last[ch];
        result_record_d[ch] = 1'b0;
        if (chain_last[ch]) begin
          owner_d = OWNER_NONE;
          table_end = 1'b1;
        end
      end
    end
  end

  // Chain state
  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (reset) begin
        in_record_q[ch] <= 1'b0;
        result_record_q[ch] <= 1'b0;
        record_channel_q[ch] <= 2'd0;
        position_q[ch] <= 2'd0;
      end else begin
        in_record_q[ch] <= in_record_d[ch];
        result_record_q[ch] <= result_record_d[ch];
        record_channel_q[ch] <= record_channel_d[ch];
        position_q[ch] <= position_d[ch];
      end
    end
  end

  // Slots. Channels 0 and 1 are written by the west chain, 2 and 3 by the
  // east chain, so no slot has two writers.
  for (genvar c = 0; c < 4; c++) begin : g_slot
    localparam int CHAIN = c / 2;

    logic storing;

    assign storing = chain_valid[CHAIN] & in_record_q[CHAIN] & result_record_q[CHAIN] & (record_channel_q[CHAIN] == 2'(c));

    always_ff @(posedge clk) begin
      if (storing && position_q[CHAIN] == 2'd1) begin
        slot_frequency_q[c] <= chain_data[CHAIN];
      end
      if (storing && position_q[CHAIN] == 2'd2) begin
        slot_time_q[c] <= chain_data[CHAIN];
      end
      if (storing && position_q[CHAIN] == 2'd3) begin
        slot_s0_q[c] <= chain_data[CHAIN][21:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_meta) begin
      subgate_index_q <= chain_data[0][31:16];
      subgate_bin_q <= chain_data[0][15:8];
    end
  end

  // Record state and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      owner_q <= OWNER_NONE;
      slot_full_q <= 4'd0;
      phase_started_q <= 1'b0;
      phase_ready_q <= 1'b0;
      emit_count_q <= 4'd0;
      drop_run_q <= 16'd0;
      buffer_write_q <= 1'b0;
      subgate_done_q <= 1'b0;
      table_done_q <= 1'b0;
      dropped_q <= 1'b0;
      restarted_q <= 1'b0;
    end else begin
      owner_q <= owner_d;
      slot_full_q <= (release_slots ? 4'd0 : slot_full_q) | slot_fill;
      phase_started_q <= (phase_started_q | phase_start) & ~release_slots;
      phase_ready_q <= (phase_ready_q | phase_done) & ~release_slots;
      if (emit_begin) begin
        emit_count_q <= 4'd1;
      end else if (owner_q == OWNER_SUBGATE) begin
        emit_count_q <= emit_count_q + 4'd1;
      end
      if (emit_begin) begin
        drop_run_q <= 16'd0;
      end else if (drop_now && drop_run_q != 16'hFFFF) begin
        drop_run_q <= drop_run_q + 16'd1;
      end
      buffer_write_q <= write_d;
      subgate_done_q <= release_slots;
      table_done_q <= table_end;
      dropped_q <= drop_now;
      restarted_q <= restart_seen;
    end
  end

  // DROP_TOTAL counts from run start and returns to 0 with aresetn
  always_ff @(posedge clk) begin
    if (reset || run_start || aclock_reset) begin
      drop_total_q <= 32'd0;
    end else if (drop_now && drop_total_q != 32'hFFFFFFFF) begin
      drop_total_q <= drop_total_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    buffer_data_q <= write_data_d;
  end

  assign buffer_write = buffer_write_q;
  assign buffer_data = buffer_data_q;
  assign subgate_record_done = subgate_done_q;
  assign table_record_done = table_done_q;
  assign dropped = dropped_q;
  assign restarted = restarted_q;
  assign drop_total = drop_total_q;

endmodule
