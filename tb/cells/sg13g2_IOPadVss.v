// Supply and corner cell model for simulation

module sg13g2_IOPadVss ();
endmodule
