`timescale 1ns / 1ps

// Sending end of a result hop, as the outer neighbour
//
// Records queued by the bench leave one word a cycle from flops, a new word
// only while the registered copy of ready is high, with random idle cycles
// and random data on the wires between words. Every record sent is logged
// with the edge at which its first word is sampled at res_in.
module hop_source (
  input  logic        clk,
  input  int unsigned edge_count,
  input  logic        rst_n,
  input  logic        ready,
  output logic        valid,
  output logic        last,
  output logic [63:0] data
);

  localparam int MAX_WORDS = 65536;
  localparam int MAX_RECORDS = 2048;

  int idle_percent = 0;

  logic [64:0] queue [$];

  // Log of the words sent
  int          sent = 0;
  logic [63:0] sent_data [MAX_WORDS];
  int          records = 0;
  int          record_start [MAX_RECORDS];
  int          record_length [MAX_RECORDS];
  int unsigned record_edge [MAX_RECORDS];

  logic ready_q = 1'b0;
  bit   in_record = 0;

  initial begin
    valid = 1'b0;
    last = 1'b0;
    data = '0;
  end

  task automatic add_record(input logic [3:0] kind, input logic [1:0] hop, input int length);
    logic [63:0] word;
    for (int j = 0; j < length; j++) begin
      word = {$urandom, $urandom};
      if (j == 0) begin
        word[63:58] = {kind, hop};
      end
      queue.push_back({j == length - 1, word});
    end
  endtask

  // Drops the queue, as a neighbour in reset does
  task automatic flush();
    queue.delete();
    in_record = 0;
  endtask

  function automatic bit busy();
    return queue.size() != 0;
  endfunction

  always @(posedge clk) begin
    logic [64:0] word;
    if (rst_n !== 1'b1) begin
      valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (ready_q && queue.size() != 0 && int'($urandom_range(99)) >= idle_percent) begin
        word = queue.pop_front();
        valid <= 1'b1;
        last <= word[64];
        data <= word[63:0];
        if (!in_record && records < MAX_RECORDS) begin
          record_start[records] = sent;
          record_length[records] = 0;
          record_edge[records] = edge_count + 1;
          records++;
        end
        if (records <= MAX_RECORDS) begin
          record_length[records - 1]++;
        end
        in_record = !word[64];
        if (sent < MAX_WORDS) begin
          sent_data[sent] = word[63:0];
        end
        sent++;
      end else begin
        valid <= 1'b0;
        last <= 1'($urandom);
        data <= {$urandom, $urandom};
      end
      ready_q <= ready;
    end
  end

endmodule
