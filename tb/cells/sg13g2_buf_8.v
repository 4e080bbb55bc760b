// Buffer cell model for simulation

module sg13g2_buf_8 (X, A);
  output X;
  input  A;

  assign X = A;
endmodule
