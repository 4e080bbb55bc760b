// Delay cell model for simulation

module sg13g2_dlygate4sd1_1 (X, A);
  output X;
  input  A;

`ifdef SPC_DELAY_CELL_PS
  // Transport delay for the testbench's position link timing runs only; every other build sees zero delay
  reg delayed;

  // Take the start value too, which a change of A may never bring
  initial
    delayed <= #(`SPC_DELAY_CELL_PS / 1000.0) A;

  always @(A)
    delayed <= #(`SPC_DELAY_CELL_PS / 1000.0) A;

  assign X = delayed;
`else
  assign X = A;
`endif
endmodule
