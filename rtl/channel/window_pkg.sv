// Operations of the window unit's multiplier program
package window_pkg;

  // Program length: the last operation issues at step 42 and lands three
  // steps later; Nm and Dn are then checked and normalized in 14 steps.
  localparam int PROGRAM_STEPS = 60;
  localparam int STEP_BITS = 6;

  // Steps with a fixed job outside the operation table
  localparam logic [STEP_BITS-1:0] STEP_CAPTURE_FIRST = 6'd1;
  localparam logic [STEP_BITS-1:0] STEP_CAPTURE_SECOND = 6'd2;
  localparam logic [STEP_BITS-1:0] STEP_OFFSETS = 6'd2;
  localparam logic [STEP_BITS-1:0] STEP_COUNT_SUM = 6'd6;
  localparam logic [STEP_BITS-1:0] STEP_SOLVE = 6'd17;
  localparam logic [STEP_BITS-1:0] STEP_CHECK = 6'd46;
  localparam logic [STEP_BITS-1:0] STEP_LAST = 6'(PROGRAM_STEPS - 1);

  // Multiplier operands
  localparam int OPERAND_BITS = 34;
  localparam int PRODUCT_BITS = 2 * OPERAND_BITS;

  // Numerator and denominator, exact for every window
  localparam int SOLVE_BITS = 104;

  typedef enum logic [2:0] {
    A_STEP_TIME,
    A_STEP_COUNT,
    A_OFFSET_TIME,
    A_OFFSET_COUNT,
    A_S0,
    A_ST_LOW,
    A_ST_HIGH
  } operand_a_t;

  typedef enum logic [4:0] {
    B_S0,
    B_ST_LOW,
    B_ST_UPPER,
    B_SN_LOW,
    B_SN_UPPER,
    B_HOLD_LOW,
    B_HOLD_HIGH,
    B_OLD_S0,
    B_OLD_ST_LOW,
    B_OLD_ST_HIGH,
    B_OLD_SN_LOW,
    B_OLD_SN_HIGH,
    B_STT_0,
    B_STT_1,
    B_STT_2,
    B_STN_0,
    B_STN_1,
    B_STN_2,
    B_SN_HIGH,
    B_ST_HIGH
  } operand_b_t;

  // Record fields added as they are, in place of a product
  typedef enum logic [2:0] {
    RAW_NEW_ST,
    RAW_OLD_ST,
    RAW_NEW_STT,
    RAW_OLD_STT,
    RAW_NEW_SN,
    RAW_OLD_SN,
    RAW_NEW_STN,
    RAW_OLD_STN
  } raw_field_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_ST,
    TARGET_SN,
    TARGET_STT,
    TARGET_STN,
    TARGET_NM,
    TARGET_DN
  } target_t;

  typedef enum logic [2:0] {
    SHIFT_0,
    SHIFT_1,
    SHIFT_32,
    SHIFT_33,
    SHIFT_64
  } shift_t;

  typedef struct packed {
    logic        issue;
    logic        oldest;
    operand_a_t  a;
    operand_b_t  b;
    logic        raw;
    raw_field_t  field;
    target_t     target;
    logic        negate;
    shift_t      shift;
    logic        hold;
    logic        load;
  } operation_t;

  // What travels with a product down the multiplier
  typedef struct packed {
    logic        raw;
    raw_field_t  field;
    target_t     target;
    logic        negate;
    shift_t      shift;
    logic        hold;
    logic        load;
  } product_tag_t;

endpackage
