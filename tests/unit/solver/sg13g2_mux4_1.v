// Four-input multiplexer cell model for simulation

module sg13g2_mux4_1 (X, A0, A1, A2, A3, S0, S1);
  output X;
  input  A0;
  input  A1;
  input  A2;
  input  A3;
  input  S0;
  input  S1;

  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);
endmodule
