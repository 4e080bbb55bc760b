// Four-state reset bench

`timescale 1ns/1ps

module reset4_tb;

  logic       clk       = 1'b0;
  logic       rst_n     = 1'bx;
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
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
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

  // Run settings
  real   period_ns      = 8.696;
  real   reset_ns       = 100.0;
  real   reset_start_ns = 200.0;
  int    cycles_after   = 400;
  string phase          = "before reset";

  // Results
  int          errors         = 0;
  int          samples        = 0;
  int          unknown_before = 0;
  int          clk_after      = 0;
  int          po_clk_rises   = 0;
  bit          checking       = 1'b0;
  logic [31:0] id_word;
  logic [31:0] status_word;

  wire [14:0] control_outputs = {irq, spi_miso, po_clk, po_frame, po_data, scan_out};

  // Clocks: clk, ph_clk at 20 ns and spi_sclk at 40 ns, all from time zero
  bit spi_free = 1'b1;

  initial forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #10 ph_clk = ~ph_clk;
  end

  initial begin
    #7.3;
    while (spi_free)
      #20 spi_sclk = spi_free ? ~spi_sclk : 1'b0;
  end

  // Sample the control outputs on both clk edges
  always @(clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control_outputs)) begin
        errors++;
        if (errors <= 20)
          $display("RESET4 FAIL at %0.3f ns (%s): irq=%b spi_miso=%b po_clk=%b po_frame=%b po_data=%b scan_out=%b",
                   $realtime, phase, irq, spi_miso, po_clk, po_frame, po_data, scan_out);
      end
    end
  end

  // Count unknown outputs before the reset and po_clk edges after it, so a vacuous run shows
  always @(posedge clk) begin
    if (phase == "before reset" && $isunknown(control_outputs))
      unknown_before++;
    if (phase == "after release")
      clk_after++;
  end

  always @(posedge po_clk)
    if (phase == "after release")
      po_clk_rises++;

  // Read one register in SPI mode 0, 48 bits, spi_cs_n falling half a period before the first rising edge
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] shifted;
    shifted = {1'b1, address, 40'd0};
    data = 'x;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 48; i++) begin
      spi_mosi = shifted[47 - i];
      #19;
      if (i >= 16)
        data[47 - i] = spi_miso;
      #1 spi_sclk = 1'b1;
      #20 spi_sclk = 1'b0;
    end
    #20 spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic miss(input string message);
    errors++;
    $display("RESET4 FAIL: %s", message);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("cycles_after=%d", cycles_after));
    $display("reset4: clk %0.3f ns, rst_n low for %0.1f ns from %0.1f ns, %0d clk cycles checked after release",
             period_ns, reset_ns, reset_start_ns, cycles_after);

    // Run from the unknown start, then assert rst_n
    #(reset_start_ns);
    rst_n = 1'b0;
    $display("reset4: rst_n asserted at %0.3f ns, outputs unknown in %0d clk cycles before", $realtime, unknown_before);

    // Allow 20 ns for the asynchronous clears, then check through the reset and after it
    #20;
    phase = "in reset";
    checking = 1'b1;
    #(reset_ns - 20.0);
    rst_n = 1'b1;
    phase = "after release";
    $display("reset4: rst_n released at %0.3f ns, %0d samples so far, %0d unknown", $realtime, samples, errors);

    // Park spi_sclk low and read ID and STATUS
    repeat (50) @(posedge clk);
    spi_free = 1'b0;
    #60;
    spi_read(7'h00, id_word);
    $display("reset4: ID reads %h at %0.3f ns", id_word, $realtime);
    if (id_word !== 32'h5350_4301)
      miss($sformatf("ID reads %h, expected 53504301", id_word));
    spi_read(7'h02, status_word);
    $display("reset4: STATUS reads %h", status_word);
    if ($isunknown(status_word))
      miss("STATUS holds x or z");

    // Run on and judge
    repeat (cycles_after) @(posedge clk);
    checking = 1'b0;
    $display("reset4: po_clk rose %0d times in %0d clk cycles after release", po_clk_rises, clk_after);
    if (po_clk_rises < clk_after / 3 - 4)
      miss("po_clk does not run after release");
    if (samples < 2 * cycles_after)
      miss($sformatf("only %0d samples taken", samples));
    if (errors == 0) begin
      $display("reset4: %0d samples of irq, spi_miso, po_clk, po_frame, po_data and scan_out, none unknown", samples);
      $display("RESET4 PASS");
    end else begin
      $error("reset4: %0d misses in %0d samples", errors, samples);
      $display("RESET4 FAIL");
    end
    $finish;
  end

endmodule
