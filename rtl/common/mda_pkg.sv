// Olivenite-MDA sizes and record fields
package mda_pkg;

  // Event lanes per channel
  localparam int LANES = 1;

  // Timestamp fields
  localparam int TIME_BITS = 40;
  localparam int COUNT_BITS = 24;
  localparam int TAU_BITS = 20;
  localparam int TIME_HALF_BITS = TIME_BITS / 2;

  // Sub-gate record
  localparam int REC_S0_BITS = 15;
  localparam int REC_ST_BITS = 34;
  localparam int REC_STT_BITS = 54;
  localparam int REC_SN_BITS = 38;
  localparam int REC_STN_BITS = 58;
  localparam int REC_DN_BITS = 24;
  localparam int REC_DT_BITS = 26;

  // Per-lane sums of one sub-gate, at most one timestamp a cycle
  localparam int SUBGATE_MAX_CYCLES = 4096;
  localparam int LANE_GROWTH_BITS = $clog2(SUBGATE_MAX_CYCLES);
  localparam int LANE_S0_BITS = LANE_GROWTH_BITS + 1;
  localparam int LANE_ST_BITS = TAU_BITS + LANE_GROWTH_BITS;
  localparam int LANE_STT_BITS = 2 * TAU_BITS + LANE_GROWTH_BITS;
  localparam int LANE_SN_BITS = COUNT_BITS + LANE_GROWTH_BITS;
  localparam int LANE_STN_BITS = TAU_BITS + COUNT_BITS + LANE_GROWTH_BITS;

  // Histogram banks and read port
  localparam int HIST_BIN_BITS = 8;
  localparam int HIST_COUNT_BITS = 32;
  localparam int HIST_SUM_BITS = 34;
  localparam int HIST_READ_LATENCY = 4;
  localparam int HIST_OFFSET_BITS = 32;
  localparam int OFFSET_HIGH_BITS = HIST_OFFSET_BITS - TIME_HALF_BITS;

  // Window sums
  localparam int WIN_S0_BITS = 22;
  localparam int WIN_ST_BITS = 49;
  localparam int WIN_STT_BITS = 75;
  localparam int WIN_SN_BITS = 52;
  localparam int WIN_STN_BITS = 80;

  // Record kinds in header bits [63:60]
  localparam logic [3:0] KIND_RESULT = 4'd1;
  localparam logic [3:0] KIND_HISTOGRAM = 4'd2;
  localparam logic [3:0] KIND_MINMAX = 4'd3;
  localparam logic [3:0] KIND_SUBGATE = 4'd4;

  // Partition configuration addresses
  localparam logic [3:0] CFG_OFFSET = 4'd0;
  localparam logic [3:0] CFG_SHIFT_LANES = 4'd1;
  localparam logic [3:0] CFG_WINDOW = 4'd2;

endpackage

// First reset of a module's clock
// Assertions stay disabled until reset_seen is set at the first clock edge in
// reset, because a partition can run a few cycles on its random start state
// before its reset arrives. Only an assertion's action writes the flag, and
// synthesis and the sign-off reader leave assertions out, so it adds no
// register.
`define MDA_FIRST_RESET(clk, reset) \
  bit reset_seen = 1'b0; \
  first_reset : assert property (@(posedge clk) (reset) !== 1'b1) else reset_seen = 1'b1;
