// Stage position processor core

module spc_core #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sync,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic [7:0] ph_data,
  input  logic       ph_clk,
  input  logic       ph_frame,
  output logic [7:0] po_data,
  output logic       po_clk,
  output logic       po_frame,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out
);

  // Clocks and resets
  logic clk_aon;
  logic clk_solver;
  logic clk_map;
  logic clk_rx;
  logic clk_csr;
  logic clk_po;
  logic ph_clk_int;
  logic spi_clk_int;
  logic rst_clk_n;
  logic rst_ph_n;
  logic rst_rx_n;
  logic rst_solver_n;
  logic rst_po_n;
  logic rst_spi_n;
  logic rst_spi_cs_n;
  logic rst_spi_hold_n;
  logic rx_in_reset;
  logic solver_in_reset;
  logic po_tick;

  // Control
  logic solve_en;
  logic rx_soft_rst;
  logic solver_soft_rst;
  logic po_soft_rst;
  logic sync_pulse;
  logic seq_clk_req;
  logic map_clk_req;
  logic solver_busy;
  logic seq_overrun;
  logic prof_access_pending;
  logic cal_access_pending;
  logic rx_clk_req;
  logic csr_clk_req;
  logic po_clk_req;
  logic request_open;

  // Register access
  logic        reg_wr;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // Memory access
  logic        mem_req;
  logic [3:0]  mem_sel;
  logic [8:0]  mem_addr;
  logic        mem_we;
  logic [63:0] mem_wdata;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        map_mem_ack;
  logic [63:0] map_mem_rdata;
  logic        seq_mem_ack;
  logic [63:0] seq_mem_rdata;

  // Receiver
  logic [359:0] rx_len_flat;
  logic         rx_frame_ok;
  logic         rx_frame_err;

  // Solution
  logic         sol_valid;
  logic [191:0] sol_pose_flat;
  logic [31:0]  sol_status;
  logic         po_sent;
  logic [223:0] po_words_flat;
  logic [2:0]   po_delay_setting;
  logic [2:0]   po_delay_sel;
  logic         po_launch_clk;
  logic [7:0]   po_launch_data;
  logic         po_launch_frame;

  // Map unit
  logic         spot_we;
  logic [2:0]   spot_axis;
  logic [31:0]  spot_data;
  logic         map_start;
  logic         map_busy;
  logic         map_done;
  logic         map_load_req;
  logic         map_load_grant;
  logic         map_load_we;
  logic [6:0]   map_load_addr;
  logic [31:0]  map_load_data;
  logic [7:0]   prof_req;
  logic [7:0]   prof_we;
  logic [8:0]   prof_addr;
  logic [31:0]  prof_wdata;
  logic [255:0] prof_rdata_flat;

  // Register file and lanes
  logic                   rf_ld_we;
  logic [6:0]             rf_ld_addr;
  logic [31:0]            rf_ld_data;
  logic [LANES-1:0][6:0]  rf_a_addr;
  logic [LANES-1:0]       rf_a_read;
  logic [LANES-1:0][31:0] rf_a_data;
  logic [6:0]             rf_b_addr;
  logic                   rf_b_read;
  logic [31:0]            rf_b_data;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_write;
  logic [LANES-1:0]       lane_negate;
  logic [LANES-1:0][1:0]  lane_shift;
  logic [LANES-1:0]       lane_cal;
  logic [LANES-1:0][6:0]  lane_dest;
  logic [23:0]            b_operand;
  logic [LANES-1:0]       lane_wb_we;
  logic [LANES-1:0][6:0]  lane_wb_addr;
  logic [LANES-1:0][31:0] lane_wb_data;
  logic [LANES-1:0][47:0] lane_wb_full;

  // Reciprocal
  logic        recip_start;
  logic [31:0] recip_threshold;
  logic [23:0] recip_mantissa;
  logic        recip_window;
  logic        recip_flag;
  logic        recip_done_next;
  logic        recip_busy;

  // Calibration memory
  logic        cal_req;
  logic        cal_we;
  logic [5:0]  cal_addr;
  logic [63:0] cal_wdata;
  logic [63:0] cal_rdata;

  // Scan chains are stitched in layout
  assign scan_out = 3'b000;

  clk_rst u_clk_rst (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ph_clk              (ph_clk),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .test_mode           (test_mode),
    .rx_soft_rst         (rx_soft_rst),
    .solver_soft_rst     (solver_soft_rst),
    .po_soft_rst         (po_soft_rst),
    .seq_clk_req         (seq_clk_req),
    .map_load_req        (map_load_req),
    .cal_access_pending  (cal_access_pending),
    .map_clk_req         (map_clk_req),
    .prof_access_pending (prof_access_pending),
    .rx_clk_req          (rx_clk_req),
    .csr_clk_req         (csr_clk_req),
    .po_clk_req          (po_clk_req),
    .clk_aon             (clk_aon),
    .clk_solver          (clk_solver),
    .clk_map             (clk_map),
    .clk_rx              (clk_rx),
    .clk_csr             (clk_csr),
    .clk_po              (clk_po),
    .ph_clk_int          (ph_clk_int),
    .spi_clk_int         (spi_clk_int),
    .rst_clk_n           (rst_clk_n),
    .rst_ph_n            (rst_ph_n),
    .rst_rx_n            (rst_rx_n),
    .rst_solver_n        (rst_solver_n),
    .rst_po_n            (rst_po_n),
    .rst_spi_n           (rst_spi_n),
    .rst_spi_cs_n        (rst_spi_cs_n),
    .rst_spi_hold_n      (rst_spi_hold_n),
    .rx_in_reset         (rx_in_reset),
    .solver_in_reset     (solver_in_reset),
    .po_tick             (po_tick)
  );

  ph_rx u_ph_rx (
    .ph_clk       (ph_clk_int),
    .ph_rst_n     (rst_ph_n),
    .ph_data      (ph_data),
    .ph_frame     (ph_frame),
    .test_mode    (test_mode),
    .clk          (clk_aon),
    .clk_rx       (clk_rx),
    .rst_n        (rst_rx_n),
    .rx_clk_req   (rx_clk_req),
    .rx_len_flat  (rx_len_flat),
    .rx_frame_ok  (rx_frame_ok),
    .rx_frame_err (rx_frame_err)
  );

  spi_if u_spi (
    .spi_clk        (spi_clk_int),
    .rst_spi_n      (rst_spi_n),
    .rst_spi_cs_n   (rst_spi_cs_n),
    .rst_spi_hold_n (rst_spi_hold_n),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .clk            (clk_aon),
    .clk_csr        (clk_csr),
    .rst_n          (rst_clk_n),
    .request_open   (request_open),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  csr u_csr (
    .clk                 (clk_aon),
    .clk_csr             (clk_csr),
    .rst_n               (rst_clk_n),
    .request_open        (request_open),
    .csr_clk_req         (csr_clk_req),
    .reg_wr              (reg_wr),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .solve_en            (solve_en),
    .rx_soft_rst         (rx_soft_rst),
    .solver_soft_rst     (solver_soft_rst),
    .po_soft_rst         (po_soft_rst),
    .rx_in_reset         (rx_in_reset),
    .solver_busy         (solver_busy),
    .solver_in_reset     (solver_in_reset),
    .rx_frame_ok         (rx_frame_ok),
    .rx_frame_err        (rx_frame_err),
    .seq_overrun         (seq_overrun),
    .po_sent             (po_sent),
    .po_words_flat       (po_words_flat),
    .sync                (sync),
    .sync_pulse          (sync_pulse),
    .irq                 (irq),
    .mem_req             (mem_req),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_we              (mem_we),
    .mem_wdata           (mem_wdata),
    .mem_ack             (mem_ack),
    .mem_rdata           (mem_rdata),
    .prof_access_pending (prof_access_pending),
    .cal_access_pending  (cal_access_pending),
    .po_delay_setting    (po_delay_setting)
  );

  // Route host accesses to the unit that owns the memory
  assign mem_ack   = map_mem_ack | seq_mem_ack;
  assign mem_rdata = (mem_sel == 4'd8) ? seq_mem_rdata : map_mem_rdata;

  po_tx u_po_tx (
    .clk           (clk_aon),
    .clk_po        (clk_po),
    .rst_n         (rst_clk_n),
    .po_rst_n      (rst_po_n),
    .po_tick       (po_tick),
    .sync_pulse    (sync_pulse),
    .sol_valid     (sol_valid),
    .sol_pose_flat (sol_pose_flat),
    .sol_status    (sol_status),
    .rx_frame_err  (rx_frame_err),
    .seq_overrun   (seq_overrun),
    .po_delay_setting (po_delay_setting),
    .po_delay_sel  (po_delay_sel),
    .po_clk        (po_launch_clk),
    .po_data       (po_launch_data),
    .po_frame      (po_launch_frame),
    .po_sent       (po_sent),
    .po_words_flat (po_words_flat),
    .po_clk_req    (po_clk_req)
  );

  // Delay po_clk against the data by the host's setting, between the launch registers and the pads
  po_delay #(
    .WIDTH (9)
  ) u_po_delay (
    .sel      (po_delay_sel),
    .clk_in   (po_launch_clk),
    .data_in  ({po_launch_frame, po_launch_data}),
    .clk_out  (po_clk),
    .data_out ({po_frame, po_data})
  );

  seq_ctrl #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk_solver),
    .rst_n           (rst_solver_n),
    .solve_en        (solve_en),
    .rx_len_flat     (rx_len_flat),
    .rx_frame_ok     (rx_frame_ok),
    .seq_clk_req     (seq_clk_req),
    .solver_busy     (solver_busy),
    .seq_overrun     (seq_overrun),
    .sol_valid       (sol_valid),
    .sol_pose_flat   (sol_pose_flat),
    .sol_status      (sol_status),
    .spot_we         (spot_we),
    .spot_axis       (spot_axis),
    .spot_data       (spot_data),
    .map_start       (map_start),
    .map_busy        (map_busy),
    .map_done        (map_done),
    .map_load_req    (map_load_req),
    .map_load_we     (map_load_we),
    .map_load_addr   (map_load_addr),
    .map_load_data   (map_load_data),
    .map_load_grant  (map_load_grant),
    .rf_ld_we        (rf_ld_we),
    .rf_ld_addr      (rf_ld_addr),
    .rf_ld_data      (rf_ld_data),
    .rf_a_addr       (rf_a_addr),
    .rf_a_read       (rf_a_read),
    .rf_b_addr       (rf_b_addr),
    .rf_b_read       (rf_b_read),
    .rf_b_data       (rf_b_data),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_write      (lane_write),
    .lane_negate     (lane_negate),
    .lane_shift      (lane_shift),
    .lane_cal        (lane_cal),
    .lane_dest       (lane_dest),
    .b_operand       (b_operand),
    .lane_wb_full    (lane_wb_full),
    .recip_start     (recip_start),
    .recip_threshold (recip_threshold),
    .recip_mantissa  (recip_mantissa),
    .recip_window    (recip_window),
    .recip_flag      (recip_flag),
    .recip_done_next (recip_done_next),
    .mem_req         (mem_req & (mem_sel == 4'd8)),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_we          (mem_we),
    .mem_wdata       (mem_wdata),
    .mem_ack         (seq_mem_ack),
    .mem_rdata       (seq_mem_rdata),
    .cal_req         (cal_req),
    .cal_we          (cal_we),
    .cal_addr        (cal_addr),
    .cal_wdata       (cal_wdata),
    .cal_rdata       (cal_rdata)
  );

  work_rf #(
    .LANES (LANES)
  ) u_rf (
    .clk     (clk_solver),
    .test_en (test_mode),
    .a_addr  (rf_a_addr),
    .a_read  (rf_a_read),
    .a_data  (rf_a_data),
    .b_addr  (rf_b_addr),
    .b_read  (rf_b_read),
    .b_data  (rf_b_data),
    .w_en    (lane_wb_we),
    .w_addr  (lane_wb_addr),
    .w_data  (lane_wb_data),
    .ld_en   (rf_ld_we),
    .ld_addr (rf_ld_addr),
    .ld_data (rf_ld_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk          (clk_solver),
      .rst_n        (rst_solver_n),
      .issue_valid  (lane_valid[lane]),
      .issue_first  (lane_first[lane]),
      .issue_last   (lane_last[lane]),
      .issue_write  (lane_write[lane]),
      .issue_negate (lane_negate[lane]),
      .issue_shift  (lane_shift[lane]),
      .issue_cal    (lane_cal[lane]),
      .issue_dest   (lane_dest[lane]),
      .rf_a_data    (rf_a_data[lane]),
      .cal_half     (cal_rdata[32*(lane%2) +: 32]),
      .b_operand    (b_operand),
      .wb_we        (lane_wb_we[lane]),
      .wb_addr      (lane_wb_addr[lane]),
      .wb_data      (lane_wb_data[lane]),
      .wb_full      (lane_wb_full[lane])
    );
  end

  // Take each pivot from lane 0's write-back
  recip_unit u_recip (
    .clk       (clk_solver),
    .rst_n     (rst_solver_n),
    .start     (recip_start),
    .pivot     (lane_wb_data[0]),
    .threshold (recip_threshold),
    .mantissa  (recip_mantissa),
    .window    (recip_window),
    .flag      (recip_flag),
    .done_next (recip_done_next),
    .busy      (recip_busy)
  );

  map_unit u_map (
    .clk             (clk_map),
    .rst_n           (rst_solver_n),
    .spot_we         (spot_we),
    .spot_axis       (spot_axis),
    .spot_data       (spot_data),
    .map_start       (map_start),
    .map_busy        (map_busy),
    .map_done        (map_done),
    .map_clk_req     (map_clk_req),
    .load_req        (map_load_req),
    .load_grant      (map_load_grant),
    .load_we         (map_load_we),
    .load_addr       (map_load_addr),
    .load_data       (map_load_data),
    .mem_req         (mem_req & (mem_sel != 4'd8)),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_we          (mem_we),
    .mem_wdata       (mem_wdata),
    .mem_ack         (map_mem_ack),
    .mem_rdata       (map_mem_rdata),
    .prof_req        (prof_req),
    .prof_we         (prof_we),
    .prof_addr       (prof_addr),
    .prof_wdata      (prof_wdata),
    .prof_rdata_flat (prof_rdata_flat)
  );

  for (genvar axis = 0; axis < 8; axis++) begin : g_prof
    sram_512x32 u_prof (
      .clk     (clk_map),
      .rst_n   (rst_clk_n),
      .test_en (test_mode),
      .req     (prof_req[axis]),
      .we      (prof_we[axis]),
      .addr    (prof_addr),
      .wdata   (prof_wdata),
      .rdata   (prof_rdata_flat[32*axis +: 32])
    );
  end

  sram_64x64 u_cal (
    .clk     (clk_solver),
    .rst_n   (rst_clk_n),
    .test_en (test_mode),
    .req     (cal_req),
    .we      (cal_we),
    .addr    (cal_addr),
    .wdata   (cal_wdata),
    .rdata   (cal_rdata)
  );

endmodule
