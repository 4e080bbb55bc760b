// Reciprocal unit testbench

`timescale 1ns / 1ps

module recip_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] pivot = '0;
  logic [31:0] threshold = '0;
  logic [23:0] mantissa;
  logic        window;
  logic        flag;
  logic        done_next;
  logic        busy;

  always #4.348 clk = ~clk;

  recip_unit u_recip (.*);

  // Each line holds a pivot, a threshold and the model's mantissa, window and flag
  initial begin
    string       path;
    int          file;
    int          count = 0;
    int          errors = 0;
    int          waited;
    logic [31:0] want_mantissa;
    logic [31:0] want_window;
    logic [31:0] want_flag;
    logic [31:0] next_pivot;
    logic [31:0] next_threshold;

    if (!$value$plusargs("pivots=%s", path)) begin
      $display("FAIL recip_tb: no +pivots=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL recip_tb: cannot open %s", path);
      $finish;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(file, "%h %h %h %h %h", next_pivot, next_threshold, want_mantissa, want_window, want_flag) == 5) begin
      @(negedge clk);
      pivot     = next_pivot;
      threshold = next_threshold;
      start     = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      pivot  = 32'hDEADBEEF;
      waited = 1;
      while (!done_next && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
      count++;
      if (waited + 1 > 10)
        errors++;
      if (mantissa !== want_mantissa[23:0] || window !== want_window[0] || flag !== want_flag[0]) begin
        errors++;
        if (errors < 10)
          $display("ERROR pivot %08x threshold %08x: %06x %0d %0d, model %06x %0d %0d", next_pivot, next_threshold,
                   mantissa, window, flag, want_mantissa[23:0], want_window[0], want_flag[0]);
      end
    end
    $display("  %0d pivots, result %0d cycles after start", count, waited + 1);
    if (errors == 0)
      $display("PASS recip_tb");
    else
      $display("FAIL recip_tb: %0d errors", errors);
    $finish;
  end

endmodule
