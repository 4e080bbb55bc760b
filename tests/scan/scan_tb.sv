// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS  = 3;
  localparam int COMPARE = 256;

  logic       clk       = 1'b0;
  logic       rst_n     = 1'b1;
  logic       sync      = 1'b0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b1;
  logic       spi_mosi  = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic [7:0] ph_data   = 8'h00;
  logic       ph_clk    = 1'b0;
  logic       ph_frame  = 1'b0;
  wire  [7:0] po_data;
  wire        po_clk;
  wire        po_frame;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [2:0] scan_in   = 3'b000;
  wire  [2:0] scan_out;

  spc_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .sync     (sync),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .ph_data  (ph_data),
    .ph_clk   (ph_clk),
    .ph_frame (ph_frame),
    .po_data  (po_data),
    .po_clk   (po_clk),
    .po_frame (po_frame),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock of the tester, 25 MHz
  real period_ns = 40.0;

  initial forever #(period_ns / 2.0) clk = ~clk;

  int   expected [CHAINS];
  bit   inverted [CHAINS];
  logic pattern  [CHAINS][$];
  logic seen     [CHAINS][$];
  int   errors = 0;

  // Next bit of a 16-bit Fibonacci LFSR (taps 16, 14, 13, 11)
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Smallest lag at which the output repeats the input, or -1
  function automatic int find_lag(input int chain, input int cycles);
    for (int lag = 1; lag + COMPARE <= cycles; lag++) begin
      bit match = 1'b1;
      for (int t = lag; t < cycles && match; t++)
        if (seen[chain][t] !== (pattern[chain][t - lag] ^ inverted[chain]))
          match = 1'b0;
      if (match)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    logic [15:0] state [CHAINS];
    int          cycles;
    int          longest;
    int          lag;
    int          unknown;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL: +length%0d is missing", chain);
        $finish;
      end
      inverted[chain] = 1'b0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      longest = expected[chain] > longest ? expected[chain] : longest;
      state[chain] = 16'hACE1 + 16'(chain * 16'h1357);
    end
    cycles = longest + COMPARE + 64;
    $display("scan: shifting %0d cycles at %0.1f ns, expected lengths %0d %0d %0d", cycles, period_ns,
             expected[0], expected[1], expected[2]);

    // Sample scan_out and drive scan_in on each falling edge, as the tester does between rising edges
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        pattern[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
    end

    // Find each chain's length and compare the data shifted through it
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag = find_lag(chain, cycles);
      unknown = 0;
      for (int t = (lag > 0 ? lag : 0); t < cycles; t++)
        unknown += $isunknown(seen[chain][t]);
      if (lag < 0) begin
        errors++;
        $display("SCAN FAIL: chain %0d never repeats its input within %0d cycles (%0d unknown outputs at the end)",
                 chain, cycles, unknown);
      end else if (lag != expected[chain]) begin
        errors++;
        $display("SCAN FAIL: chain %0d shifts %0d bits, expected %0d", chain, lag, expected[chain]);
      end else begin
        $display("scan: chain %0d shifts %0d bits and returns %0d bits of data intact", chain, lag, cycles - lag);
      end
    end

    if (errors == 0)
      $display("SCAN PASS");
    else begin
      $error("scan: %0d chains failed", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
