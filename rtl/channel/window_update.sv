// Window unit: record ring, window sums and the solver's Nm and Dn
//
// Each record is written into a ring of 128 slots (two 64-bit words in each
// SRAM) after the oldest record of a full window has been read from its slot.
// The window sums are then moved to the newest reference, the record is added
// and the oldest record is taken out at the running sums of the steps (D, E)
// between it and the newest, by the fixed program of window_program on the
// shared multiplier. The same program forms Nm = S0 Stn - St Sn and
// Dn = S0 Stt - St St in 104 bits, into one accumulator with the window sums.
// St and Sn are kept as exact 64-bit integers, so the products with them are
// exact at every window width. At the end Nm and Dn are checked and shifted
// left in place until bit 103 is set, by 32, 8 or 1 bits a step.
module window_update
  import mda_pkg::*;
  import window_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  input  logic                        subgate_start,
  input  logic                        run_first,
  input  logic [7:0]                  window_length,

  input  logic                        record_valid,
  input  logic [15:0]                 record_index,
  input  logic [7:0]                  record_bin,
  input  logic                        record_first,
  input  logic                        record_restart,
  input  logic [REC_S0_BITS-1:0]      record_s0,
  input  logic [REC_ST_BITS-1:0]      record_st,
  input  logic [REC_STT_BITS-1:0]     record_stt,
  input  logic [REC_SN_BITS-1:0]      record_sn,
  input  logic [REC_STN_BITS-1:0]     record_stn,
  input  logic [REC_DN_BITS-1:0]      record_dn,
  input  logic [REC_DT_BITS-1:0]      record_dt,
  input  logic [TIME_BITS-1:0]        record_time,

  // finished window, stable from solve_start to the next record; St until
  // step 4 of the next record
  output logic [WIN_S0_BITS-1:0]      window_s0,
  output logic [WIN_ST_BITS-1:0]      window_st,
  output logic [WIN_SN_BITS-1:0]      window_sn,
  output logic [TIME_BITS-1:0]        window_time,
  output logic [15:0]                 window_index,
  output logic [7:0]                  window_bin,
  output logic                        window_restart,
  output logic                        window_filling,
  output logic                        solve_start,

  // Nm and Dn, normalized, stable from the end of the program to step 33 of
  // the next record
  output logic [SOLVE_BITS-1:0]       numerator,
  output logic [SOLVE_BITS-1:0]       denominator,
  output logic [6:0]                  numerator_zeros,
  output logic [6:0]                  denominator_zeros,
  output logic                        invalid,

  output logic                        busy
);

  localparam int SLOT_BITS = 7;
  localparam int OFFSET_TIME_BITS = REC_DT_BITS + SLOT_BITS;
  localparam int OFFSET_COUNT_BITS = REC_DN_BITS + SLOT_BITS;
  localparam int EXACT_BITS = 64;
  localparam int HOLD_BITS = 48;
  localparam int SUM_BITS = SOLVE_BITS;
  localparam int RAW_BITS = REC_STN_BITS;
  localparam int RECORD_BITS = REC_S0_BITS + REC_ST_BITS + REC_STT_BITS + REC_SN_BITS
                               + REC_STN_BITS + REC_DN_BITS + REC_DT_BITS;

  // Field positions in the stored record
  localparam int DT_LSB = 0;
  localparam int DN_LSB = DT_LSB + REC_DT_BITS;
  localparam int S0_LSB = DN_LSB + REC_DN_BITS;
  localparam int ST_LSB = S0_LSB + REC_S0_BITS;
  localparam int SN_LSB = ST_LSB + REC_ST_BITS;
  localparam int STT_LSB = SN_LSB + REC_SN_BITS;
  localparam int STN_LSB = STT_LSB + REC_STT_BITS;

  logic                         window_clk;
  logic                         first_clk;
  logic                         second_clk;

  // Run setting and ring state
  logic [7:0]                   run_window;
  logic [7:0]                   fill;
  logic [SLOT_BITS-1:0]         next_slot;
  logic [SLOT_BITS-1:0]         new_slot;
  logic [SLOT_BITS-1:0]         old_slot;
  logic                         fresh;
  logic                         retire;
  logic                         start_fresh;
  logic                         start_retire;
  logic [SLOT_BITS-1:0]         start_slot;

  // Newest record
  logic [REC_S0_BITS-1:0]       new_s0;
  logic [REC_ST_BITS-1:0]       new_st;
  logic [REC_STT_BITS-1:0]      new_stt;
  logic [REC_SN_BITS-1:0]       new_sn;
  logic [REC_STN_BITS-1:0]      new_stn;
  logic [REC_DN_BITS-1:0]       new_dn;
  logic [REC_DT_BITS-1:0]       new_dt;
  logic [255:0]                 stored;

  // SRAM ports and the oldest record
  logic                         ram_enable;
  logic                         ram_write;
  logic [7:0]                   ram_address;
  logic [63:0]                  ram_data_low;
  logic [63:0]                  ram_data_high;
  logic [63:0]                  ram_out_low;
  logic [63:0]                  ram_out_high;
  logic [63:0]                  old_first_low;
  logic [63:0]                  old_first_high;
  logic [63:0]                  old_second_low;
  logic [63:0]                  old_second_high;
  logic [RECORD_BITS-1:0]       old_record;
  logic [REC_S0_BITS-1:0]       old_s0;
  logic [REC_ST_BITS-1:0]       old_st;
  logic [REC_STT_BITS-1:0]      old_stt;
  logic [REC_SN_BITS-1:0]       old_sn;
  logic [REC_STN_BITS-1:0]      old_stn;
  logic [REC_DN_BITS-1:0]       old_dn;
  logic [REC_DT_BITS-1:0]       old_dt;

  // Program
  logic                         active;
  logic [STEP_BITS-1:0]         step;
  operation_t                   operation;
  logic                         issue;
  logic                         product_valid;
  logic signed [PRODUCT_BITS-1:0] product;
  product_tag_t                 product_tag;
  logic signed [OPERAND_BITS-1:0] operand_a;
  logic signed [OPERAND_BITS-1:0] operand_b;
  product_tag_t                 issue_tag;

  // Sums
  logic [OFFSET_TIME_BITS-1:0]  offset_time;
  logic [OFFSET_COUNT_BITS-1:0] offset_count;
  logic [WIN_S0_BITS-1:0]       sum_s0;
  logic [EXACT_BITS-1:0]        sum_st;
  logic [EXACT_BITS-1:0]        sum_sn;
  logic [WIN_STT_BITS-1:0]      sum_stt;
  logic [WIN_STN_BITS-1:0]      sum_stn;
  logic [HOLD_BITS-1:0]         hold;

  // Accumulation
  logic [RAW_BITS-1:0]          raw_value;
  logic [SUM_BITS-1:0]          addend;
  logic [SUM_BITS-1:0]          aligned;
  logic [SUM_BITS-1:0]          current;
  logic [SUM_BITS-1:0]          updated;

  // Clocks
  clock_gate u_gate (
    .clk(clk),
    .enable(reset | record_valid | active | (subgate_start & run_first)),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  clock_gate u_first_gate (
    .clk(clk),
    .enable(reset | (active & (step == STEP_CAPTURE_FIRST))),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(reset | (active & (step == STEP_CAPTURE_SECOND))),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  // Record acceptance
  // A record after reset finds an empty window and starts a new one, like the
  // first record of a run.
  assign start_fresh = record_first | record_restart | (fill == 8'd0);
  assign start_retire = ~start_fresh & (fill == run_window);
  assign start_slot = start_fresh ? '0 : next_slot;

  always_ff @(posedge window_clk) begin
    if (reset) begin
      run_window <= 8'd1;
      fill <= '0;
      next_slot <= '0;
      active <= 1'b0;
      step <= '0;
    end else begin
      if (subgate_start && run_first) begin
        run_window <= window_length;
      end

      if (record_valid) begin
        fill <= start_fresh ? 8'd1 : (start_retire ? fill : fill + 8'd1);
        next_slot <= start_slot + 1'b1;
        active <= 1'b1;
        step <= '0;
      end else if (active) begin
        active <= (step != STEP_LAST);
        step <= step + 1'b1;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (record_valid) begin
      fresh <= start_fresh;
      retire <= start_retire;
      new_slot <= start_slot;
      old_slot <= start_slot - run_window[SLOT_BITS-1:0];
      window_filling <= start_fresh ? (run_window > 8'd1) : (fill + 8'd1 < run_window);
      window_restart <= record_restart;
      window_index <= record_index;
      window_bin <= record_bin;
      window_time <= record_time;
      new_s0 <= record_s0;
      new_st <= record_st;
      new_stt <= record_stt;
      new_sn <= record_sn;
      new_stn <= record_stn;
      new_dn <= record_dn;
      new_dt <= record_dt;
    end
  end

  // Record ring
  // The first record of a window is stored with zero steps, so the running
  // step sums never count the step that led into the window.
  assign stored = {(256 - RECORD_BITS)'(0), new_stn, new_stt, new_sn, new_st, new_s0,
                   fresh ? REC_DN_BITS'(0) : new_dn, fresh ? REC_DT_BITS'(0) : new_dt};

  // Reads of the oldest words go first, since at W = 128 the newest record
  // takes the same slot.
  always_ff @(posedge window_clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else if (record_valid) begin
      ram_enable <= start_retire;
      ram_write <= 1'b0;
      ram_address <= {start_slot - run_window[SLOT_BITS-1:0], 1'b0};
    end else if (active && step == 6'd0) begin
      ram_enable <= retire;
      ram_write <= 1'b0;
      ram_address <= {old_slot, 1'b1};
    end else if (active && step == 6'd1) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= {new_slot, 1'b0};
    end else if (active && step == 6'd2) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= {new_slot, 1'b1};
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  assign ram_data_low = ram_address[0] ? stored[127:64] : stored[63:0];
  assign ram_data_high = ram_address[0] ? stored[255:192] : stored[191:128];

  sram_1p_256x64 u_ram_low (
    .clk(window_clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_data_low),
    .read_data(ram_out_low)
  );

  sram_1p_256x64 u_ram_high (
    .clk(window_clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_data_high),
    .read_data(ram_out_high)
  );

  // Oldest record, one capture bank per read
  always_ff @(posedge first_clk) begin
    old_first_low <= ram_out_low;
    old_first_high <= ram_out_high;
  end

  always_ff @(posedge second_clk) begin
    old_second_low <= ram_out_low;
    old_second_high <= ram_out_high;
  end

  assign old_record = RECORD_BITS'({old_second_high, old_first_high, old_second_low, old_first_low});
  assign old_dt = old_record[DT_LSB +: REC_DT_BITS];
  assign old_dn = old_record[DN_LSB +: REC_DN_BITS];
  assign old_s0 = old_record[S0_LSB +: REC_S0_BITS];
  assign old_st = old_record[ST_LSB +: REC_ST_BITS];
  assign old_sn = old_record[SN_LSB +: REC_SN_BITS];
  assign old_stt = old_record[STT_LSB +: REC_STT_BITS];
  assign old_stn = old_record[STN_LSB +: REC_STN_BITS];

  // Running step sums over the window
  always_ff @(posedge window_clk) begin
    if (active && step == STEP_OFFSETS) begin
      if (fresh) begin
        offset_time <= '0;
        offset_count <= '0;
      end else begin
        offset_time <= offset_time + OFFSET_TIME_BITS'(new_dt) - (retire ? OFFSET_TIME_BITS'(old_dt) : '0);
        offset_count <= offset_count + OFFSET_COUNT_BITS'(new_dn) - (retire ? OFFSET_COUNT_BITS'(old_dn) : '0);
      end
    end
  end

  // Operation issue
  window_program u_program (
    .step(step),
    .operation(operation)
  );

  assign issue = active & operation.issue & (retire | ~operation.oldest);

  always_comb begin
    case (operation.a)
      A_STEP_TIME: operand_a = OPERAND_BITS'(new_dt);
      A_STEP_COUNT: operand_a = OPERAND_BITS'(new_dn);
      A_OFFSET_TIME: operand_a = OPERAND_BITS'(offset_time);
      A_OFFSET_COUNT: operand_a = OPERAND_BITS'(offset_count);
      A_S0: operand_a = OPERAND_BITS'(sum_s0);
      A_ST_LOW: operand_a = OPERAND_BITS'(sum_st[31:0]);
      A_ST_HIGH: operand_a = OPERAND_BITS'($signed(sum_st[WIN_ST_BITS-1:32]));
      default: operand_a = '0;
    endcase
  end

  always_comb begin
    case (operation.b)
      B_S0: operand_b = OPERAND_BITS'(sum_s0);
      B_ST_LOW: operand_b = OPERAND_BITS'(sum_st[31:0]);
      B_ST_UPPER: operand_b = OPERAND_BITS'($signed(sum_st[63:32]));
      B_SN_LOW: operand_b = OPERAND_BITS'(sum_sn[31:0]);
      B_SN_UPPER: operand_b = OPERAND_BITS'($signed(sum_sn[63:32]));
      B_HOLD_LOW: operand_b = OPERAND_BITS'(hold[31:0]);
      B_HOLD_HIGH: operand_b = OPERAND_BITS'(hold[HOLD_BITS-1:32]);
      B_OLD_S0: operand_b = OPERAND_BITS'(old_s0);
      B_OLD_ST_LOW: operand_b = OPERAND_BITS'(old_st[31:0]);
      B_OLD_ST_HIGH: operand_b = OPERAND_BITS'(old_st[REC_ST_BITS-1:32]);
      B_OLD_SN_LOW: operand_b = OPERAND_BITS'(old_sn[31:0]);
      B_OLD_SN_HIGH: operand_b = OPERAND_BITS'(old_sn[REC_SN_BITS-1:32]);
      B_STT_0: operand_b = OPERAND_BITS'(sum_stt[31:0]);
      B_STT_1: operand_b = OPERAND_BITS'(sum_stt[63:32]);
      B_STT_2: operand_b = OPERAND_BITS'(sum_stt[WIN_STT_BITS-1:64]);
      B_STN_0: operand_b = OPERAND_BITS'(sum_stn[31:0]);
      B_STN_1: operand_b = OPERAND_BITS'(sum_stn[63:32]);
      B_STN_2: operand_b = OPERAND_BITS'($signed(sum_stn[WIN_STN_BITS-1:64]));
      B_SN_HIGH: operand_b = OPERAND_BITS'($signed(sum_sn[WIN_SN_BITS-1:32]));
      B_ST_HIGH: operand_b = OPERAND_BITS'($signed(sum_st[WIN_ST_BITS-1:32]));
      default: operand_b = '0;
    endcase
  end

  assign issue_tag.raw = operation.raw;
  assign issue_tag.field = operation.field;
  assign issue_tag.target = operation.target;
  assign issue_tag.negate = operation.negate;
  assign issue_tag.shift = operation.shift;
  assign issue_tag.hold = operation.hold;
  assign issue_tag.load = operation.load;

  multiplier #(
    .TAG_BITS($bits(product_tag_t))
  ) u_multiplier (
    .clk(window_clk),
    .reset(reset),
    .issue(issue),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .issue_tag(issue_tag),
    .product_valid(product_valid),
    .product(product),
    .product_tag(product_tag)
  );

  // Accumulation into the window sums
  always_comb begin
    case (product_tag.field)
      RAW_NEW_ST: raw_value = RAW_BITS'(new_st);
      RAW_OLD_ST: raw_value = RAW_BITS'(old_st);
      RAW_NEW_STT: raw_value = RAW_BITS'(new_stt);
      RAW_OLD_STT: raw_value = RAW_BITS'(old_stt);
      RAW_NEW_SN: raw_value = RAW_BITS'(new_sn);
      RAW_OLD_SN: raw_value = RAW_BITS'(old_sn);
      RAW_NEW_STN: raw_value = new_stn;
      RAW_OLD_STN: raw_value = old_stn;
      default: raw_value = '0;
    endcase
  end

  assign addend = product_tag.raw ? SUM_BITS'(raw_value) : SUM_BITS'(product);

  always_comb begin
    case (product_tag.shift)
      SHIFT_1: aligned = addend << 1;
      SHIFT_32: aligned = addend << 32;
      SHIFT_33: aligned = addend << 33;
      SHIFT_64: aligned = addend << 64;
      default: aligned = addend;
    endcase
  end

  always_comb begin
    case (product_tag.target)
      TARGET_ST: current = SUM_BITS'($signed(sum_st));
      TARGET_SN: current = SUM_BITS'($signed(sum_sn));
      TARGET_STT: current = SUM_BITS'(sum_stt);
      TARGET_STN: current = SUM_BITS'(sum_stn);
      TARGET_NM: current = product_tag.load ? '0 : numerator;
      default: current = product_tag.load ? '0 : denominator;
    endcase
  end

  assign updated = current + (product_tag.negate ? ~aligned : aligned) + SUM_BITS'(product_tag.negate);

  always_ff @(posedge window_clk) begin
    if (record_valid && start_fresh) begin
      sum_s0 <= '0;
      sum_st <= '0;
      sum_sn <= '0;
      sum_stt <= '0;
      sum_stn <= '0;
    end else begin
      if (active && step == STEP_COUNT_SUM) begin
        sum_s0 <= sum_s0 + WIN_S0_BITS'(new_s0) - (retire ? WIN_S0_BITS'(old_s0) : '0);
      end

      if (product_valid) begin
        case (product_tag.target)
          TARGET_ST: sum_st <= updated[EXACT_BITS-1:0];
          TARGET_SN: sum_sn <= updated[EXACT_BITS-1:0];
          TARGET_STT: sum_stt <= updated[WIN_STT_BITS-1:0];
          TARGET_STN: sum_stn <= updated[WIN_STN_BITS-1:0];
          default: begin
          end
        endcase
      end
    end
  end

  // Nm and Dn
  function automatic logic [SOLVE_BITS+6:0] normalize_step(input logic [SOLVE_BITS-1:0] value,
                                                           input logic [6:0] zeros);
    if (value[SOLVE_BITS-1 -: 32] == '0) begin
      return {zeros + 7'd32, value << 32};
    end
    if (value[SOLVE_BITS-1 -: 8] == '0) begin
      return {zeros + 7'd8, value << 8};
    end
    if (!value[SOLVE_BITS-1]) begin
      return {zeros + 7'd1, value << 1};
    end
    return {zeros, value};
  endfunction

  always_ff @(posedge window_clk) begin
    if (active && step == STEP_CHECK) begin
      numerator_zeros <= '0;
      denominator_zeros <= '0;
    end else if (product_valid && product_tag.target == TARGET_NM) begin
      numerator <= updated;
    end else if (product_valid && product_tag.target == TARGET_DN) begin
      denominator <= updated;
    end else if (active && step > STEP_CHECK && !invalid) begin
      {numerator_zeros, numerator} <= normalize_step(numerator, numerator_zeros);
      {denominator_zeros, denominator} <= normalize_step(denominator, denominator_zeros);
    end
  end

  always_ff @(posedge window_clk) begin
    if (active && step == STEP_CHECK) begin
      invalid <= (sum_s0 < WIN_S0_BITS'(2)) | numerator[SOLVE_BITS-1] | (numerator == '0)
                 | denominator[SOLVE_BITS-1] | (denominator == '0);
    end
  end

  always_ff @(posedge window_clk) begin
    if (product_valid && product_tag.hold) begin
      hold <= HOLD_BITS'(product);
    end
  end

  // Finished window
  assign window_s0 = sum_s0;
  assign window_st = sum_st[WIN_ST_BITS-1:0];
  assign window_sn = sum_sn[WIN_SN_BITS-1:0];
  assign solve_start = active & (step == STEP_SOLVE);
  assign busy = active;

  `MDA_FIRST_RESET(clk, reset)

  normalized : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
                                (active && step == STEP_LAST) |=> (invalid || (numerator[SOLVE_BITS-1] && denominator[SOLVE_BITS-1])))
    else $error("window_update: Nm and Dn not normalized at the end of the program");

  records_apart : assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) !(record_valid && active))
    else $error("window_update: record while the previous one is in progress");

endmodule
