`timescale 1ns / 1ps

// Receiving end of a result hop, as the inner neighbour or the top's merge
//
// Every word that arrives with valid is kept, and ready is driven from a flop,
// high only while at least RESERVE entries are free. The drain decides how
// fast the held words leave, so ready can be shaped from the bench.
module hop_sink (
  input  logic        clk,
  input  int unsigned edge_count,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        last,
  input  logic [63:0] data,
  output logic        ready
);

  localparam int DEPTH = 8;
  localparam int RESERVE = 5;
  localparam int MAX_WORDS = 65536;

  // Drain modes
  localparam int EVERY_CYCLE = 0;
  localparam int RANDOM = 1;
  localparam int STALLED = 2;
  localparam int BURSTS = 3;
  localparam int PERIODIC = 4;

  int    mode = EVERY_CYCLE;
  int    period = 4;
  int    phase = 0;
  string run_name = "";
  int    errors = 0;
  bit    armed = 0;
  bit    closed = 0;

  // Words taken, with the edge at which each was sampled
  int          count = 0;
  logic [63:0] word_data [MAX_WORDS];
  logic        word_last [MAX_WORDS];
  int unsigned word_edge [MAX_WORDS];

  int   held = 0;
  int   burst_left = 0;
  bit   burst_flowing = 1;
  logic ready_before = 1'b0;
  logic ready_twice_before = 1'b0;

  initial begin
    ready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns %s: res_out: %s", $realtime, run_name, message);
    end
  endtask

  function automatic bit drain_now();
    case (mode)
      EVERY_CYCLE: return 1;
      RANDOM: return $urandom_range(3) != 0;
      STALLED: return 0;
      BURSTS: begin
        if (burst_left == 0) begin
          burst_flowing = !burst_flowing;
          burst_left = burst_flowing ? int'($urandom_range(40, 1)) : int'($urandom_range(60, 1));
        end
        burst_left--;
        return burst_flowing;
      end
      default: return (int'(edge_count % period) != phase);
    endcase
  endfunction

  always @(posedge clk) begin
    // A word at this edge was launched on the ready sampled two edges ago
    if (armed && valid !== 1'b0) begin
      if (valid !== 1'b1) begin
        fail($sformatf("res_out_valid is %b", valid));
      end else begin
        if (ready_twice_before !== 1'b1) begin
          fail("word sent although ready was low two edges before");
        end
        if (count < MAX_WORDS) begin
          word_data[count] = data;
          word_last[count] = last;
          word_edge[count] = edge_count;
        end
        count++;
        held++;
        if (held > DEPTH) begin
          fail($sformatf("%0d words held, more than the %0d entries behind the reserve", held, DEPTH));
        end
      end
    end

    if (held > 0 && drain_now()) begin
      held--;
    end
    if (rst_n !== 1'b1) begin
      held = 0;
    end

    ready_twice_before = ready_before;
    ready_before = ready;
    ready <= (rst_n === 1'b1) && !closed && (DEPTH - held >= RESERVE);
  end

endmodule
