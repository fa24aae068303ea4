// Multiplier program of the window unit and the solver
//
// One operation per step. Steps 0 to 29 move the window sums by the newest
// step (d, e), take the oldest record out at the running step sums (D, E) and
// add the raw record fields; steps 30 to 42 form Nm and Dn from the finished
// sums. A product lands in its sum three steps after it issues, and the order
// below keeps every read of St and Sn on the value the formula needs:
//   Stt -= d St_old + d St_new, with St_new = St_old - d S0
//   Stn -= e St_old + d Sn_new, with Sn_new = Sn_old - e S0
// Operations marked oldest are skipped while the window is still filling.
// The first product into Nm and into Dn replaces the old value, so both stay
// in place for the divider until step 33 and 37 of the next record.
module window_program
  import window_pkg::*;
(
  input  logic [STEP_BITS-1:0]  step,
  output operation_t            operation
);

  function automatic operation_t multiply(
    input operand_a_t  a,
    input operand_b_t  b,
    input target_t     target,
    input logic        negate,
    input shift_t      shift
  );
    operation_t op;
    op = '0;
    op.issue = 1'b1;
    op.a = a;
    op.b = b;
    op.target = target;
    op.negate = negate;
    op.shift = shift;
    return op;
  endfunction

  function automatic operation_t add(
    input raw_field_t  field,
    input target_t     target,
    input logic        negate
  );
    operation_t op;
    op = '0;
    op.issue = 1'b1;
    op.raw = 1'b1;
    op.field = field;
    op.target = target;
    op.negate = negate;
    return op;
  endfunction

  function automatic operation_t oldest(input operation_t op);
    operation_t marked;
    marked = op;
    marked.oldest = 1'b1;
    return marked;
  endfunction

  function automatic operation_t loaded(input operation_t op);
    operation_t marked;
    marked = op;
    marked.load = 1'b1;
    return marked;
  endfunction

  function automatic operation_t held(input operation_t op);
    operation_t marked;
    marked = op;
    marked.hold = 1'b1;
    return marked;
  endfunction

  always_comb begin
    operation = '0;
    case (step)
      // Newest step, reads of St_old
      6'd0: operation = multiply(A_STEP_TIME, B_ST_LOW, TARGET_STT, 1'b1, SHIFT_0);
      6'd1: operation = multiply(A_STEP_TIME, B_S0, TARGET_ST, 1'b1, SHIFT_0);
      6'd2: operation = multiply(A_STEP_TIME, B_ST_UPPER, TARGET_STT, 1'b1, SHIFT_32);
      6'd3: operation = multiply(A_STEP_COUNT, B_ST_LOW, TARGET_STN, 1'b1, SHIFT_0);
      6'd4: operation = multiply(A_STEP_COUNT, B_ST_UPPER, TARGET_STN, 1'b1, SHIFT_32);
      6'd5: operation = multiply(A_STEP_COUNT, B_S0, TARGET_SN, 1'b1, SHIFT_0);

      // Newest step, reads of St_new and Sn_new
      6'd6: operation = multiply(A_STEP_TIME, B_ST_LOW, TARGET_STT, 1'b1, SHIFT_0);
      6'd7: operation = multiply(A_STEP_TIME, B_ST_UPPER, TARGET_STT, 1'b1, SHIFT_32);
      6'd8: operation = oldest(held(multiply(A_OFFSET_TIME, B_OLD_S0, TARGET_ST, 1'b0, SHIFT_0)));
      6'd9: operation = multiply(A_STEP_TIME, B_SN_LOW, TARGET_STN, 1'b1, SHIFT_0);
      6'd10: operation = multiply(A_STEP_TIME, B_SN_UPPER, TARGET_STN, 1'b1, SHIFT_32);

      // Sn finished first for the rounded mean count
      6'd11: operation = oldest(multiply(A_OFFSET_COUNT, B_OLD_S0, TARGET_SN, 1'b0, SHIFT_0));
      6'd12: operation = add(RAW_NEW_SN, TARGET_SN, 1'b0);
      6'd13: operation = oldest(add(RAW_OLD_SN, TARGET_SN, 1'b1));

      // Oldest record at offsets D and E, with D s0 held
      6'd14: operation = oldest(multiply(A_OFFSET_TIME, B_OLD_ST_LOW, TARGET_STT, 1'b0, SHIFT_1));
      6'd15: operation = oldest(multiply(A_OFFSET_TIME, B_OLD_ST_HIGH, TARGET_STT, 1'b0, SHIFT_33));
      6'd16: operation = oldest(multiply(A_OFFSET_TIME, B_HOLD_LOW, TARGET_STT, 1'b1, SHIFT_0));
      6'd17: operation = oldest(multiply(A_OFFSET_TIME, B_HOLD_HIGH, TARGET_STT, 1'b1, SHIFT_32));
      6'd18: operation = oldest(multiply(A_OFFSET_COUNT, B_OLD_ST_LOW, TARGET_STN, 1'b0, SHIFT_0));
      6'd19: operation = oldest(multiply(A_OFFSET_COUNT, B_OLD_ST_HIGH, TARGET_STN, 1'b0, SHIFT_32));
      6'd20: operation = oldest(multiply(A_OFFSET_TIME, B_OLD_SN_LOW, TARGET_STN, 1'b0, SHIFT_0));
      6'd21: operation = oldest(multiply(A_OFFSET_TIME, B_OLD_SN_HIGH, TARGET_STN, 1'b0, SHIFT_32));
      6'd22: operation = oldest(multiply(A_OFFSET_COUNT, B_HOLD_LOW, TARGET_STN, 1'b1, SHIFT_0));
      6'd23: operation = oldest(multiply(A_OFFSET_COUNT, B_HOLD_HIGH, TARGET_STN, 1'b1, SHIFT_32));

      // Raw record fields
      6'd24: operation = add(RAW_NEW_ST, TARGET_ST, 1'b0);
      6'd25: operation = oldest(add(RAW_OLD_ST, TARGET_ST, 1'b1));
      6'd26: operation = add(RAW_NEW_STT, TARGET_STT, 1'b0);
      6'd27: operation = oldest(add(RAW_OLD_STT, TARGET_STT, 1'b1));
      6'd28: operation = add(RAW_NEW_STN, TARGET_STN, 1'b0);
      6'd29: operation = oldest(add(RAW_OLD_STN, TARGET_STN, 1'b1));

      // Solver: Nm = S0 Stn - St Sn, Dn = S0 Stt - St St
      6'd30: operation = loaded(multiply(A_ST_LOW, B_SN_LOW, TARGET_NM, 1'b1, SHIFT_0));
      6'd31: operation = multiply(A_ST_LOW, B_SN_HIGH, TARGET_NM, 1'b1, SHIFT_32);
      6'd32: operation = multiply(A_ST_HIGH, B_SN_LOW, TARGET_NM, 1'b1, SHIFT_32);
      6'd33: operation = multiply(A_ST_HIGH, B_SN_HIGH, TARGET_NM, 1'b1, SHIFT_64);
      6'd34: operation = loaded(multiply(A_ST_LOW, B_ST_LOW, TARGET_DN, 1'b1, SHIFT_0));
      6'd35: operation = multiply(A_ST_LOW, B_ST_HIGH, TARGET_DN, 1'b1, SHIFT_33);
      6'd36: operation = multiply(A_ST_HIGH, B_ST_HIGH, TARGET_DN, 1'b1, SHIFT_64);
      6'd37: operation = multiply(A_S0, B_STT_0, TARGET_DN, 1'b0, SHIFT_0);
      6'd38: operation = multiply(A_S0, B_STT_1, TARGET_DN, 1'b0, SHIFT_32);
      6'd39: operation = multiply(A_S0, B_STT_2, TARGET_DN, 1'b0, SHIFT_64);
      6'd40: operation = multiply(A_S0, B_STN_0, TARGET_NM, 1'b0, SHIFT_0);
      6'd41: operation = multiply(A_S0, B_STN_1, TARGET_NM, 1'b0, SHIFT_32);
      6'd42: operation = multiply(A_S0, B_STN_2, TARGET_NM, 1'b0, SHIFT_64);
      default: operation = '0;
    endcase
  end

endmodule
