// Calibration memory wrapper

module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic        clk_access;
  logic        clk_read;
  logic [63:0] dout;

  // Register every macro input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= req;
  end

  // Hold the address and data pins between accesses
  icg u_icg_access (
    .clk     (clk),
    .en      (req),
    .test_en (test_en),
    .gclk    (clk_access)
  );

  always_ff @(posedge clk_access) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (req_q),
    .A_WEN       (req_q & we_q),
    .A_REN       (req_q & ~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= req_q & ~we_q;
  end

  icg u_icg_read (
    .clk     (clk),
    .en      (read_q),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (read_q)
      rdata <= dout;
  end

endmodule
