// clk side of the crossing between aclk and clk
//
// aclk is clk divided by two and edge-aligned, so every path here is timed
// and no synchroniser is needed. Each command arrives as a toggle and leaves
// as a one-cycle pulse. Events of the clk side are stretched to two clk
// cycles, which is exactly one aclk edge, and so is the clk reset.
module command_crossing #(
  parameter int COMMANDS = 13,
  parameter int EVENTS = 3
) (
  input  logic                clk,
  input  logic                clock_reset,
  input  logic                aresetn,

  input  logic [COMMANDS-1:0] command_toggles,
  output logic [COMMANDS-1:0] command_pulses,

  input  logic [EVENTS-1:0]   events,
  output logic [EVENTS-1:0]   events_held,

  output logic                aclock_reset,
  output logic                aclock_reset_done,
  output logic                clock_reset_held
);

  logic [COMMANDS-1:0] toggle_copy_q;
  logic [COMMANDS-1:0] command_pulses_q;
  logic                aclock_reset_q;
  logic                aclock_reset_previous_q;
  logic                aclock_reset_done_q;
  logic                clock_reset_q;
  logic [EVENTS-1:0]   events_q;
  logic [EVENTS-1:0]   events_qq;
  logic                masked;

  // The copies follow their toggles on every edge, resets included, and no
  // pulse is made while either reset is asserted. A toggle that a reset puts
  // back to 0, or one that was in flight when rst_n came, makes no command.
  assign masked = clock_reset | aclock_reset_q;

  always_ff @(posedge clk) begin
    toggle_copy_q <= command_toggles;
    aclock_reset_q <= ~aresetn;
    aclock_reset_previous_q <= aclock_reset_q;
    clock_reset_q <= clock_reset;
  end

  always_ff @(posedge clk) begin
    if (clock_reset) begin
      command_pulses_q <= '0;
      aclock_reset_done_q <= 1'b0;
      events_q <= '0;
      events_qq <= '0;
    end else begin
      command_pulses_q <= (command_toggles ^ toggle_copy_q) & {COMMANDS{~masked}};
      aclock_reset_done_q <= aclock_reset_previous_q & ~aclock_reset_q;
      events_q <= events;
      events_qq <= events_q;
    end
  end

  assign command_pulses = command_pulses_q;
  assign events_held = events_q | events_qq;
  assign aclock_reset = aclock_reset_q;
  assign aclock_reset_done = aclock_reset_done_q;
  assign clock_reset_held = clock_reset | clock_reset_q;

endmodule
