// Position link output delay

module po_delay #(
  parameter int WIDTH = 9
) (
  input  logic [2:0]       sel,
  input  logic             clk_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             clk_out,
  output logic [WIDTH-1:0] data_out
);

  localparam int TAPS = 8;

  // Build the tapped line
  logic [TAPS-1:0] tap;
  logic            low_half;
  logic            high_half;
  logic            selected;

  assign tap[0] = clk_in;

  for (genvar k = 1; k < TAPS; k++) begin : g_line
    sg13g2_dlygate4sd1_1 u_cell (
      .A (tap[k-1]),
      .X (tap[k])
    );
  end

  sg13g2_mux4_1 u_mux_low (
    .A0 (tap[0]),
    .A1 (tap[1]),
    .A2 (tap[2]),
    .A3 (tap[3]),
    .S0 (sel[0]),
    .S1 (sel[1]),
    .X  (low_half)
  );

  sg13g2_mux4_1 u_mux_high (
    .A0 (tap[4]),
    .A1 (tap[5]),
    .A2 (tap[6]),
    .A3 (tap[7]),
    .S0 (sel[0]),
    .S1 (sel[1]),
    .X  (high_half)
  );

  sg13g2_mux2_1 u_mux_out (
    .A0 (low_half),
    .A1 (high_half),
    .S  (sel[2]),
    .X  (selected)
  );

  // Drive each pad from a strong buffer, so that the pad's input edge does not follow the wire to it
  sg13g2_buf_8 u_drive (
    .A (selected),
    .X (clk_out)
  );

  // Delay each data and frame path by one delay cell, so that the reset setting (tap 2) puts po_clk one cell
  // after the data, where the window's setup and hold slacks are closest, and pass it through multiplexers like
  // po_clk's on the same select, every input joined, so that data and po_clk take the same multiplexer arcs at
  // every setting. Multiplexers with tied selects made synthesis leave out every clock gate.
  for (genvar i = 0; i < WIDTH; i++) begin : g_data
    logic [1:0] stage;
    logic       quarter;
    logic       half;

    assign stage[0] = data_in[i];

    for (genvar k = 1; k < 2; k++) begin : g_cell
      sg13g2_dlygate4sd1_1 u_cell (
        .A (stage[k-1]),
        .X (stage[k])
      );
    end

    sg13g2_mux4_1 u_mux (
      .A0 (stage[1]),
      .A1 (stage[1]),
      .A2 (stage[1]),
      .A3 (stage[1]),
      .S0 (sel[0]),
      .S1 (sel[1]),
      .X  (quarter)
    );

    sg13g2_mux2_1 u_mux_out (
      .A0 (quarter),
      .A1 (quarter),
      .S  (sel[2]),
      .X  (half)
    );

    sg13g2_buf_8 u_drive (
      .A (half),
      .X (data_out[i])
    );
  end

endmodule
