// Register-file 4:1 multiplexer

module solver_mux4 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] d0,
  input  logic [WIDTH-1:0] d1,
  input  logic [WIDTH-1:0] d2,
  input  logic [WIDTH-1:0] d3,
  input  logic [1:0]       sel,
  output logic [WIDTH-1:0] y
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    sg13g2_mux4_1 u_cell (
      .A0 (d0[b]),
      .A1 (d1[b]),
      .A2 (d2[b]),
      .A3 (d3[b]),
      .S0 (sel[0]),
      .S1 (sel[1]),
      .X  (y[b])
    );
  end

endmodule
