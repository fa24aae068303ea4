// Minimum/maximum table testbench
//
// Results with random bins, mantissas and exponents (the form's saturation at
// both ends included, and invalid results among them) are folded into a
// table kept by the testbench. The dump port reads every bin back to back
// and each word is checked, as is the read latency and the length of a clear.
`timescale 1ns / 1ps

module minmax_table_tb;

  localparam int READ_LATENCY = 3;

  logic         clk;
  logic         reset;
  logic         result_valid;
  logic [7:0]   result_bin;
  logic [31:0]  result_freq_mantissa;
  logic [7:0]   result_freq_exponent;
  logic [7:0]   result_flags;
  logic         clear_start;
  logic         clear_busy;
  logic         minmax_read_valid;
  logic [7:0]   minmax_read_bin;
  logic         minmax_read_data_valid;
  logic [63:0]  minmax_read_data;
  logic         busy;

  minmax_table dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .result_valid(result_valid),
    .result_bin(result_bin),
    .result_freq_mantissa(result_freq_mantissa),
    .result_freq_exponent(result_freq_exponent),
    .result_flags(result_flags),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .minmax_read_valid(minmax_read_valid),
    .minmax_read_bin(minmax_read_bin),
    .minmax_read_data_valid(minmax_read_data_valid),
    .minmax_read_data(minmax_read_data),
    .busy(busy)
  );

  initial begin
    clk = 1'b0;
    forever #3.333 clk = ~clk;
  end

  logic [31:0]  table_min [256];
  logic [31:0]  table_max [256];
  int           errors;
  int           updates;
  int           saturated_low;
  int           saturated_high;
  int           skipped;
  logic [7:0]   read_bins [$];
  longint       cycle;
  longint       read_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] form_of(input logic [31:0] mantissa, input int exponent);
    int biased;
    biased = exponent + 40;
    if (biased < 0) begin
      return 32'h0000_0000;
    end
    if (biased > 63) begin
      return 32'hFFFF_FFFF;
    end
    return {6'(biased), mantissa[31:6]};
  endfunction

  // Dump words, checked in order
  always @(posedge clk) begin
    if (!reset && minmax_read_data_valid) begin
      logic [7:0] b;
      longint issued;
      b = read_bins.pop_front();
      issued = read_cycles.pop_front();
      if (cycle - issued != READ_LATENCY) begin
        $error("bin %0d: read latency %0d", b, cycle - issued);
        errors++;
      end
      if (minmax_read_data !== {table_max[b], table_min[b]}) begin
        $error("bin %0d: read %h, want %h", b, minmax_read_data, {table_max[b], table_min[b]});
        errors++;
      end
    end
  end

  task automatic clear_table();
    int length;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    length = 0;
    while (clear_busy) begin
      length++;
      @(negedge clk);
    end
    if (length != 256) begin
      $error("clear lasted %0d cycles", length);
      errors++;
    end
    for (int b = 0; b < 256; b++) begin
      table_min[b] = 32'hFFFF_FFFF;
      table_max[b] = 32'h0000_0000;
    end
  endtask

  task automatic dump_table();
    for (int b = 0; b < 256; b++) begin
      minmax_read_valid = 1'b1;
      minmax_read_bin = 8'(b);
      read_bins.push_back(8'(b));
      read_cycles.push_back(cycle);
      @(negedge clk);
    end
    minmax_read_valid = 1'b0;
    while (busy) begin
      @(negedge clk);
    end
  endtask

  task automatic fold_results(input int n, input int bins_used);
    logic [31:0] form;
    int exponent;
    bit bad;
    for (int i = 0; i < n; i++) begin
      result_valid = 1'b1;
      result_bin = 8'($urandom_range(bins_used - 1));
      result_freq_mantissa = {1'b1, 31'($urandom())};
      exponent = $signed(8'($urandom_range(120) - 60));
      result_freq_exponent = 8'(exponent);
      bad = ($urandom_range(9) == 0);
      result_flags = {5'd0, 2'($urandom()), bad};
      form = form_of(result_freq_mantissa, exponent);
      if (bad) begin
        skipped++;
      end else begin
        updates++;
        if (form == 32'h0) begin
          saturated_low++;
        end
        if (form == 32'hFFFF_FFFF) begin
          saturated_high++;
        end
        if (form < table_min[result_bin]) begin
          table_min[result_bin] = form;
        end
        if (form > table_max[result_bin]) begin
          table_max[result_bin] = form;
        end
      end
      @(negedge clk);
      result_valid = 1'b0;
      result_freq_mantissa = 'x;
      result_freq_exponent = 'x;
      repeat (3 + $urandom_range(20)) @(negedge clk);
    end
    while (busy) begin
      @(negedge clk);
    end
  endtask

  initial begin
    int seed;
    errors = 0;
    updates = 0;
    skipped = 0;
    saturated_low = 0;
    saturated_high = 0;
    cycle = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset = 1'b1;
    result_valid = 1'b0;
    result_bin = '0;
    result_freq_mantissa = '0;
    result_freq_exponent = '0;
    result_flags = '0;
    clear_start = 1'b0;
    minmax_read_valid = 1'b0;
    minmax_read_bin = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    clear_table();
    dump_table();

    // Few bins, so every bin sees many results back to back
    fold_results(400, 5);
    dump_table();

    // Every bin, on top of the table as it is
    fold_results(3000, 256);
    dump_table();

    clear_table();
    fold_results(200, 256);
    dump_table();

    $display("minmax_table_tb: %0d updates (%0d at form 0, %0d at form 0xFFFFFFFF), %0d invalid results skipped, 4 dumps",
             updates, saturated_low, saturated_high, skipped);
    if (errors == 0) begin
      $display("minmax_table_tb: PASS");
    end else begin
      $error("minmax_table_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
