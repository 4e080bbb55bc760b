// Working register file

module work_rf #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   test_en,

  input  logic [LANES-1:0][6:0]  a_addr,
  input  logic [LANES-1:0]       a_read,
  output logic [LANES-1:0][31:0] a_data,
  input  logic [6:0]             b_addr,
  input  logic                   b_read,
  output logic [31:0]            b_data,

  input  logic [LANES-1:0]       w_en,
  input  logic [LANES-1:0][6:0]  w_addr,
  input  logic [LANES-1:0][31:0] w_data,

  input  logic                   ld_en,
  input  logic [6:0]             ld_addr,
  input  logic [31:0]            ld_data
);

  localparam int WORDS = 96;
  localparam int PORTS = LANES + 1;

  logic [WORDS-1:0][31:0] mem;
  logic [PORTS-1:0][6:0]  port_addr;
  logic [PORTS-1:0]       port_read;
  logic [PORTS-1:0][6:0]  held_addr;
  logic [PORTS-1:0][6:0]  read_addr;
  logic [PORTS-1:0][31:0] read_data;
  logic [PORTS-1:0][31:0] port_data;
  logic [LANES-1:0][31:0] write_data;

  // Read ports: lane ports first, then the broadcast port
  for (genvar k = 0; k < LANES; k++) begin : g_read_addr
    assign port_addr[k] = a_addr[k];
    assign port_read[k] = a_read[k];
  end
  assign port_addr[LANES] = b_addr;
  assign port_read[LANES] = b_read;

  // Hold each port's last address while its read is unused, so that the
  // multiplexer tree and the read register stay still. The read register
  // keeps its plain clock, because it starts the lanes' multiplier paths.
  for (genvar k = 0; k < PORTS; k++) begin : g_hold
    assign read_addr[k] = port_read[k] ? port_addr[k] : held_addr[k];

    always_ff @(posedge clk) begin
      if (port_read[k])
        held_addr[k] <= port_addr[k];
      port_data[k] <= read_data[k];
    end
  end

  // Read each port through a tree of 4:1 multiplexer cells
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    logic [23:0][31:0] level1;
    logic [5:0][31:0]  level2;
    logic [31:0]       level3;

    for (genvar g = 0; g < 24; g++) begin : g_level1
      solver_mux4 u_mux (
        .d0  (mem[4 * g]),
        .d1  (mem[4 * g + 1]),
        .d2  (mem[4 * g + 2]),
        .d3  (mem[4 * g + 3]),
        .sel (read_addr[k][1:0]),
        .y   (level1[g])
      );
    end

    for (genvar g = 0; g < 6; g++) begin : g_level2
      solver_mux4 u_mux (
        .d0  (level1[4 * g]),
        .d1  (level1[4 * g + 1]),
        .d2  (level1[4 * g + 2]),
        .d3  (level1[4 * g + 3]),
        .sel (read_addr[k][3:2]),
        .y   (level2[g])
      );
    end

    solver_mux4 u_level3 (
      .d0  (level2[0]),
      .d1  (level2[1]),
      .d2  (level2[2]),
      .d3  (level2[3]),
      .sel (read_addr[k][5:4]),
      .y   (level3)
    );

    assign read_data[k] = read_addr[k][6] ? (read_addr[k][4] ? level2[5] : level2[4]) : level3;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_read_data
    assign a_data[k] = port_data[k];
  end
  assign b_data = port_data[LANES];

  // Show a lane's result to the word multiplexers only while it is written,
  // because every word's multiplexer sees every lane
  for (genvar k = 0; k < LANES; k++) begin : g_write_data
    assign write_data[k] = w_en[k] ? w_data[k] : 32'd0;
  end

  // Store each word on its own gated clock
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [LANES-1:0] lane_hit;
    logic             load_hit;
    logic [1:0]       sel;
    logic [31:0]      lane_value;
    logic [31:0]      next;
    logic             clk_word;
    logic [31:0]      value;

    // Decode the writers of this word; two in one cycle never happen. A word
    // that is not written selects the last input, which the load port holds
    // still between loads, so its multiplexer does not follow the lanes.
    always_comb begin
      sel = 2'd3;
      for (int k = 0; k < LANES; k++) begin
        lane_hit[k] = w_en[k] && w_addr[k] == 7'(w);
        if (lane_hit[k])
          sel = 2'(k);
      end
      load_hit = ld_en && ld_addr == 7'(w);
      if (LANES < 4 && load_hit)
        sel = 2'(LANES);
    end

    if (LANES < 4) begin : g_select
      solver_mux4 u_mux (
        .d0  (write_data[0]),
        .d1  (write_data[1]),
        .d2  (LANES > 2 ? write_data[LANES-1] : ld_data),
        .d3  (ld_data),
        .sel (sel),
        .y   (lane_value)
      );
      assign next = lane_value;
    end else begin : g_select
      solver_mux4 u_mux (
        .d0  (write_data[0]),
        .d1  (write_data[1]),
        .d2  (write_data[2]),
        .d3  (write_data[LANES-1]),
        .sel (sel),
        .y   (lane_value)
      );
      assign next = load_hit ? ld_data : lane_value;
    end

    icg u_icg (
      .clk     (clk),
      .en      (|lane_hit || load_hit),
      .test_en (test_en),
      .gclk    (clk_word)
    );

    always_ff @(posedge clk_word) begin
      value <= next;
    end

    assign mem[w] = value;
  end

endmodule
