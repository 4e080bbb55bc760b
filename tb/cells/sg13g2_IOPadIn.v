// Input pad model for simulation

module sg13g2_IOPadIn (pad, p2c);
  input  pad;
  output p2c;

  assign p2c = pad;
endmodule
