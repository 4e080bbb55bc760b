// Control and status registers

module csr (
  input  logic         clk,
  input  logic         clk_csr,
  input  logic         rst_n,
  input  logic         request_open,
  output logic         csr_clk_req,
  input  logic         reg_wr,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         solve_en,
  output logic         rx_soft_rst,
  output logic         solver_soft_rst,
  output logic         po_soft_rst,
  input  logic         rx_in_reset,
  input  logic         solver_busy,
  input  logic         solver_in_reset,
  input  logic         rx_frame_ok,
  input  logic         rx_frame_err,
  input  logic         seq_overrun,
  input  logic         po_sent,
  input  logic [223:0] po_words_flat,
  input  logic         sync,
  output logic         sync_pulse,
  output logic         irq,
  output logic         mem_req,
  output logic [3:0]   mem_sel,
  output logic [8:0]   mem_addr,
  output logic         mem_we,
  output logic [63:0]  mem_wdata,
  input  logic         mem_ack,
  input  logic [63:0]  mem_rdata,
  output logic         prof_access_pending,
  output logic         cal_access_pending,
  output logic [2:0]   po_delay_setting
);

  localparam logic [6:0]  ADDR_ID           = 7'h00;
  localparam logic [6:0]  ADDR_CTRL         = 7'h01;
  localparam logic [6:0]  ADDR_STATUS       = 7'h02;
  localparam logic [6:0]  ADDR_EVENTS       = 7'h03;
  localparam logic [6:0]  ADDR_IRQ_MASK     = 7'h04;
  localparam logic [6:0]  ADDR_MEM_ADDR     = 7'h05;
  localparam logic [6:0]  ADDR_MEM_WDATA0   = 7'h06;
  localparam logic [6:0]  ADDR_MEM_WDATA1   = 7'h07;
  localparam logic [6:0]  ADDR_MEM_CMD      = 7'h08;
  localparam logic [6:0]  ADDR_MEM_RDATA0   = 7'h09;
  localparam logic [6:0]  ADDR_MEM_RDATA1   = 7'h0A;
  localparam logic [6:0]  ADDR_FRAMES       = 7'h0B;
  localparam logic [6:0]  ADDR_FRAME_ERRORS = 7'h0C;
  localparam logic [6:0]  ADDR_SOLUTIONS    = 7'h0D;
  localparam logic [6:0]  ADDR_OVERRUNS     = 7'h0E;
  localparam logic [6:0]  ADDR_SYNC_TIME    = 7'h0F;
  localparam logic [6:0]  ADDR_POSE0        = 7'h10;
  localparam logic [6:0]  ADDR_POSE1        = 7'h11;
  localparam logic [6:0]  ADDR_POSE2        = 7'h12;
  localparam logic [6:0]  ADDR_POSE3        = 7'h13;
  localparam logic [6:0]  ADDR_POSE4        = 7'h14;
  localparam logic [6:0]  ADDR_POSE5        = 7'h15;
  localparam logic [6:0]  ADDR_POSE_STATUS  = 7'h16;
  localparam logic [6:0]  ADDR_PO_DELAY     = 7'h17;
  localparam logic [2:0]  PO_DELAY_RESET    = 3'd2;
  localparam logic [31:0] CHIP_ID           = 32'h5350_4301;
  localparam logic [3:0]  CAL_MEMORY        = 4'd8;

  logic [3:0]  ctrl;
  logic [6:0]  events;
  logic [6:0]  event_set;
  logic [6:0]  event_clear;
  logic [6:0]  irq_mask;
  logic [12:0] mem_addr_reg;
  logic [31:0] mem_wdata0;
  logic [31:0] mem_wdata1;
  logic [31:0] mem_rdata0;
  logic [31:0] mem_rdata1;
  logic [31:0] frames;
  logic [31:0] frame_errors;
  logic [31:0] solutions;
  logic [31:0] overruns;
  logic [31:0] cycle_count;
  logic [31:0] sync_time;
  logic        sync_clk;
  logic        sync_last;
  logic        cmd_write;
  logic        cmd_known;
  logic        target_bad;
  logic        mem_start;
  logic        mem_refused;
  logic        mem_done;
  logic        sent_valid;
  logic [2:0]  po_delay;

  assign solve_en        = ctrl[0];
  assign rx_soft_rst     = ctrl[1];
  assign solver_soft_rst = ctrl[2];
  assign po_soft_rst     = ctrl[3];
  assign sent_valid      = po_words_flat[200];

  // Open the register clock for a host request, for every event that
  // changes a register behind it, and in reset. Events, irq and the access
  // flag stay on the ungated clock.
  assign csr_clk_req = request_open | mem_req | rx_frame_ok | rx_frame_err | seq_overrun | po_sent | sync_pulse |
                       rx_soft_rst | solver_soft_rst | ~rst_n;

  // Write the plain registers
  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n) begin
      ctrl         <= 4'd0;
      irq_mask     <= 7'd0;
      mem_addr_reg <= 13'd0;
      mem_wdata0   <= 32'd0;
      mem_wdata1   <= 32'd0;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_CTRL:       ctrl         <= reg_wdata[3:0];
        ADDR_IRQ_MASK:   irq_mask     <= reg_wdata[6:0];
        ADDR_MEM_ADDR:   mem_addr_reg <= reg_wdata[12:0];
        ADDR_MEM_WDATA0: mem_wdata0   <= reg_wdata;
        ADDR_MEM_WDATA1: mem_wdata1   <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Position link delay setting. Only rst_n resets it, so that a board's setting survives PO_RST and the
  // soft resets.
  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n)
      po_delay <= PO_DELAY_RESET;
    else if (reg_wr && reg_addr == ADDR_PO_DELAY)
      po_delay <= reg_wdata[2:0];
  end

  assign po_delay_setting = po_delay;

  // Detect the sync rising edge. The synchroniser resets high so that a
  // sync input held high through reset gives no edge.
  sync2 #(.RESET_VALUE(1'b1)) u_sync_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync),
    .q     (sync_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sync_last <= 1'b1;
    else
      sync_last <= sync_clk;
  end

  assign sync_pulse = sync_clk & ~sync_last;

  // Start, refuse or finish a memory access
  assign cmd_write   = reg_wr & (reg_addr == ADDR_MEM_CMD);
  assign cmd_known   = (reg_wdata == 32'd1) | (reg_wdata == 32'd2);
  assign target_bad  = (mem_addr_reg[12:9] > CAL_MEMORY) |
                       ((mem_addr_reg[12:9] == CAL_MEMORY) & (mem_addr_reg[8:6] != 3'd0));
  assign mem_start   = cmd_write & cmd_known & ~mem_req & ~target_bad;
  assign mem_refused = cmd_write & cmd_known & (mem_req | target_bad);
  assign mem_done    = mem_req & mem_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mem_req <= 1'b0;
    else if (mem_start)
      mem_req <= 1'b1;
    else if (mem_done)
      mem_req <= 1'b0;
  end

  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n) begin
      mem_sel <= 4'd0;
      mem_we  <= 1'b0;
    end else if (mem_start) begin
      mem_sel <= mem_addr_reg[12:9];
      mem_we  <= reg_wdata[1];
    end
  end

  always_ff @(posedge clk_csr) begin
    if (mem_start) begin
      mem_addr  <= mem_addr_reg[8:0];
      mem_wdata <= {mem_wdata1, mem_wdata0};
    end
  end

  assign prof_access_pending = mem_req & (mem_sel != CAL_MEMORY);
  assign cal_access_pending  = mem_req & (mem_sel == CAL_MEMORY);

  // Keep the read word, with no upper half for a profile
  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata0 <= 32'd0;
      mem_rdata1 <= 32'd0;
    end else if (mem_done && !mem_we) begin
      mem_rdata0 <= mem_rdata[31:0];
      mem_rdata1 <= (mem_sel == CAL_MEMORY) ? mem_rdata[63:32] : 32'd0;
    end
  end

  // Set and clear events. A set in the cycle of its clearing write wins.
  assign event_set   = {seq_overrun,
                        sync_pulse,
                        po_sent,
                        mem_refused,
                        mem_done,
                        rx_frame_err,
                        po_sent & ~sent_valid};
  assign event_clear = (reg_wr && reg_addr == ADDR_EVENTS) ? reg_wdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 7'd0;
      irq    <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      irq    <= |(events & irq_mask);
    end
  end

  // Count frames, errors, solutions and overruns
  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n) begin
      frames       <= 32'd0;
      frame_errors <= 32'd0;
      overruns     <= 32'd0;
      solutions    <= 32'd0;
    end else begin
      if (rx_soft_rst) begin
        frames       <= 32'd0;
        frame_errors <= 32'd0;
        overruns     <= 32'd0;
      end else begin
        if (rx_frame_ok)
          frames <= frames + 32'd1;
        if (rx_frame_err)
          frame_errors <= frame_errors + 32'd1;
        if (seq_overrun)
          overruns <= overruns + 32'd1;
      end
      if (solver_soft_rst)
        solutions <= 32'd0;
      else if (po_sent)
        solutions <= solutions + 32'd1;
    end
  end

  // Time the sync edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n)
      sync_time <= 32'd0;
    else if (sync_pulse)
      sync_time <= cycle_count;
  end

  // Select the read word
  always_comb begin
    case (reg_addr)
      ADDR_ID:           reg_rdata = CHIP_ID;
      ADDR_CTRL:         reg_rdata = {28'd0, ctrl};
      ADDR_STATUS:       reg_rdata = {28'd0, solver_in_reset, solver_busy, rx_in_reset, mem_req};
      ADDR_EVENTS:       reg_rdata = {25'd0, events};
      ADDR_IRQ_MASK:     reg_rdata = {25'd0, irq_mask};
      ADDR_MEM_ADDR:     reg_rdata = {19'd0, mem_addr_reg};
      ADDR_MEM_WDATA0:   reg_rdata = mem_wdata0;
      ADDR_MEM_WDATA1:   reg_rdata = mem_wdata1;
      ADDR_MEM_RDATA0:   reg_rdata = mem_rdata0;
      ADDR_MEM_RDATA1:   reg_rdata = mem_rdata1;
      ADDR_FRAMES:       reg_rdata = frames;
      ADDR_FRAME_ERRORS: reg_rdata = frame_errors;
      ADDR_SOLUTIONS:    reg_rdata = solutions;
      ADDR_OVERRUNS:     reg_rdata = overruns;
      ADDR_SYNC_TIME:    reg_rdata = sync_time;
      ADDR_POSE0:        reg_rdata = po_words_flat[31:0];
      ADDR_POSE1:        reg_rdata = po_words_flat[63:32];
      ADDR_POSE2:        reg_rdata = po_words_flat[95:64];
      ADDR_POSE3:        reg_rdata = po_words_flat[127:96];
      ADDR_POSE4:        reg_rdata = po_words_flat[159:128];
      ADDR_POSE5:        reg_rdata = po_words_flat[191:160];
      ADDR_POSE_STATUS:  reg_rdata = po_words_flat[223:192];
      ADDR_PO_DELAY:     reg_rdata = {29'd0, po_delay};
      default:           reg_rdata = 32'd0;
    endcase
  end

endmodule
