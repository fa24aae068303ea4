`timescale 1ns / 1ps

// Result stream capture with the hold and reset rules of the port
module result_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned edge_count,
  input  logic        check_enable,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        res_last,
  input  logic [63:0] res_data
);

  localparam int DEPTH = 16384;

  logic [63:0] word_data [DEPTH];
  logic        word_last [DEPTH];
  int unsigned word_edge [DEPTH];
  int          count = 0;
  int          errors = 0;
  string       run_name = "";

  // Longest run of edges with res_valid high and res_ready low
  int          stall = 0;
  int          longest_stall = 0;

  logic        held = 1'b0;
  logic        held_last;
  logic [63:0] held_data;
  logic [3:0]  reset_history = 4'b1111;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ns %s: result port %s", $time, run_name, message);
    end
  endtask

  task automatic restart();
    count = 0;
    longest_stall = 0;
  endtask

  always @(posedge clk) begin
    if (check_enable) begin
      // rst_n clears the port within two edges; a word may be withdrawn then
      if (held && (&reset_history) && rst_n) begin
        if (res_valid !== 1'b1) begin
          fail($sformatf("withdrew word %016h before it was taken", held_data));
        end else if (res_data !== held_data || res_last !== held_last) begin
          fail($sformatf("changed word %016h to %016h before it was taken", held_data, res_data));
        end
      end
      if (reset_history[2:0] == 3'b000 && res_valid !== 1'b0) begin
        fail("res_valid not low during rst_n");
      end
      if ($isunknown(res_valid) || (res_valid && ($isunknown(res_last) || $isunknown(res_data)))) begin
        fail("unknown value on the result port");
      end
    end

    if (res_valid === 1'b1 && res_ready) begin
      if (count < DEPTH) begin
        word_data[count] = res_data;
        word_last[count] = res_last;
        word_edge[count] = edge_count;
      end else if (count == DEPTH) begin
        fail("capture buffer full");
      end
      count++;
    end

    if (res_valid === 1'b1 && !res_ready) begin
      stall++;
      if (stall > longest_stall) longest_stall = stall;
    end else begin
      stall = 0;
    end

    held <= res_valid === 1'b1 && !res_ready;
    held_data <= res_data;
    held_last <= res_last;
    reset_history <= {reset_history[2:0], rst_n};
  end

endmodule
