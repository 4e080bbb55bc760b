diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -30,7 +30,8 @@
   input  logic         mem_ack,
   input  logic [63:0]  mem_rdata,
   output logic         prof_access_pending,
-  output logic         cal_access_pending
+  output logic         cal_access_pending,
+  output logic [2:0]   po_delay_setting
 );
 
   localparam logic [6:0]  ADDR_ID           = 7'h00;
@@ -56,6 +57,8 @@
   localparam logic [6:0]  ADDR_POSE4        = 7'h14;
   localparam logic [6:0]  ADDR_POSE5        = 7'h15;
   localparam logic [6:0]  ADDR_POSE_STATUS  = 7'h16;
+  localparam logic [6:0]  ADDR_PO_DELAY     = 7'h17;
+  localparam logic [2:0]  PO_DELAY_RESET    = 3'd2;
   localparam logic [31:0] CHIP_ID           = 32'h5350_4301;
   localparam logic [3:0]  CAL_MEMORY        = 4'd8;
 
@@ -84,6 +87,7 @@
   logic        mem_refused;
   logic        mem_done;
   logic        sent_valid;
+  logic [2:0]  po_delay;
 
   assign solve_en        = ctrl[0];
   assign rx_soft_rst     = ctrl[1];
@@ -111,6 +115,17 @@
     end
   end
 
+  // Position link delay setting. Only rst_n resets it, so that a board's setting survives PO_RST and the
+  // soft resets.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      po_delay <= PO_DELAY_RESET;
+    else if (reg_wr && reg_addr == ADDR_PO_DELAY)
+      po_delay <= reg_wdata[2:0];
+  end
+
+  assign po_delay_setting = po_delay;
+
   // Detect the sync rising edge. The synchroniser resets high so that a
   // sync input held high through reset gives no edge.
   sync2 #(.RESET_VALUE(1'b1)) u_sync_sync (
@@ -257,6 +272,7 @@
       ADDR_POSE4:        reg_rdata = po_words_flat[159:128];
       ADDR_POSE5:        reg_rdata = po_words_flat[191:160];
       ADDR_POSE_STATUS:  reg_rdata = po_words_flat[223:192];
+      ADDR_PO_DELAY:     reg_rdata = {29'd0, po_delay};
       default:           reg_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/po_delay.sv b/rtl/po_delay.sv
--- a/rtl/po_delay.sv
+++ b/rtl/po_delay.sv
@@ -0,0 +1,104 @@
+// Position link output delay
+
+module po_delay #(
+  parameter int WIDTH = 9
+) (
+  input  logic [2:0]       sel,
+  input  logic             clk_in,
+  input  logic [WIDTH-1:0] data_in,
+  output logic             clk_out,
+  output logic [WIDTH-1:0] data_out
+);
+
+  localparam int TAPS = 8;
+
+  // Build the tapped line
+  logic [TAPS-1:0] tap;
+  logic            low_half;
+  logic            high_half;
+  logic            selected;
+
+  assign tap[0] = clk_in;
+
+  for (genvar k = 1; k < TAPS; k++) begin : g_line
+    sg13g2_dlygate4sd1_1 u_cell (
+      .A (tap[k-1]),
+      .X (tap[k])
+    );
+  end
+
+  sg13g2_mux4_1 u_mux_low (
+    .A0 (tap[0]),
+    .A1 (tap[1]),
+    .A2 (tap[2]),
+    .A3 (tap[3]),
+    .S0 (sel[0]),
+    .S1 (sel[1]),
+    .X  (low_half)
+  );
+
+  sg13g2_mux4_1 u_mux_high (
+    .A0 (tap[4]),
+    .A1 (tap[5]),
+    .A2 (tap[6]),
+    .A3 (tap[7]),
+    .S0 (sel[0]),
+    .S1 (sel[1]),
+    .X  (high_half)
+  );
+
+  sg13g2_mux2_1 u_mux_out (
+    .A0 (low_half),
+    .A1 (high_half),
+    .S  (sel[2]),
+    .X  (selected)
+  );
+
+  // Drive each pad from a strong buffer, so that the pad's input edge does not follow the wire to it
+  sg13g2_buf_8 u_drive (
+    .A (selected),
+    .X (clk_out)
+  );
+
+  // Delay each data and frame path by one delay cell, so that the reset setting (tap 2) puts po_clk one cell
+  // after the data, where the window's setup and hold slacks are closest, and pass it through multiplexers like
+  // po_clk's on the same select, every input joined, so that data and po_clk take the same multiplexer arcs at
+  // every setting. Multiplexers with tied selects made synthesis leave out every clock gate.
+  for (genvar i = 0; i < WIDTH; i++) begin : g_data
+    logic [1:0] stage;
+    logic       quarter;
+    logic       half;
+
+    assign stage[0] = data_in[i];
+
+    for (genvar k = 1; k < 2; k++) begin : g_cell
+      sg13g2_dlygate4sd1_1 u_cell (
+        .A (stage[k-1]),
+        .X (stage[k])
+      );
+    end
+
+    sg13g2_mux4_1 u_mux (
+      .A0 (stage[1]),
+      .A1 (stage[1]),
+      .A2 (stage[1]),
+      .A3 (stage[1]),
+      .S0 (sel[0]),
+      .S1 (sel[1]),
+      .X  (quarter)
+    );
+
+    sg13g2_mux2_1 u_mux_out (
+      .A0 (quarter),
+      .A1 (quarter),
+      .S  (sel[2]),
+      .X  (half)
+    );
+
+    sg13g2_buf_8 u_drive (
+      .A (half),
+      .X (data_out[i])
+    );
+  end
+
+endmodule
diff -ruN a/rtl/po_tx.sv b/rtl/po_tx.sv
--- a/rtl/po_tx.sv
+++ b/rtl/po_tx.sv
@@ -11,6 +11,8 @@
   input  logic [31:0]  sol_status,
   input  logic         rx_frame_err,
   input  logic         seq_overrun,
+  input  logic [2:0]   po_delay_setting,
+  output logic [2:0]   po_delay_sel,
   output logic         po_clk,
   output logic [7:0]   po_data,
   output logic         po_frame,
@@ -148,4 +150,20 @@
     end
   end
 
+  // Load the delay select from PO_DELAY at the clk edge one period after po_clk falls. po_clk is high for one
+  // period and low for two, so every tap of the delay line is low then, and a change never cuts or stretches a
+  // po_clk pulse at the pin.
+  logic po_clk_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      po_clk_last  <= 1'b0;
+      po_delay_sel <= 3'd2;
+    end else begin
+      po_clk_last <= po_clk;
+      if (po_clk_last && !po_clk)
+        po_delay_sel <= po_delay_setting;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/spc_core.sv b/rtl/spc_core.sv
--- a/rtl/spc_core.sv
+++ b/rtl/spc_core.sv
@@ -84,6 +84,11 @@
   logic [31:0]  sol_status;
   logic         po_sent;
   logic [223:0] po_words_flat;
+  logic [2:0]   po_delay_setting;
+  logic [2:0]   po_delay_sel;
+  logic         po_launch_clk;
+  logic [7:0]   po_launch_data;
+  logic         po_launch_frame;
 
   // Map unit
   logic         spot_we;
@@ -235,7 +240,8 @@
     .mem_ack             (mem_ack),
     .mem_rdata           (mem_rdata),
     .prof_access_pending (prof_access_pending),
-    .cal_access_pending  (cal_access_pending)
+    .cal_access_pending  (cal_access_pending),
+    .po_delay_setting    (po_delay_setting)
   );
 
   // Route host accesses to the unit that owns the memory
@@ -253,13 +259,26 @@
     .sol_status    (sol_status),
     .rx_frame_err  (rx_frame_err),
     .seq_overrun   (seq_overrun),
-    .po_clk        (po_clk),
-    .po_data       (po_data),
-    .po_frame      (po_frame),
+    .po_delay_setting (po_delay_setting),
+    .po_delay_sel  (po_delay_sel),
+    .po_clk        (po_launch_clk),
+    .po_data       (po_launch_data),
+    .po_frame      (po_launch_frame),
     .po_sent       (po_sent),
     .po_words_flat (po_words_flat)
   );
 
+  // Delay po_clk against the data by the host's setting, between the launch registers and the pads
+  po_delay #(
+    .WIDTH (9)
+  ) u_po_delay (
+    .sel      (po_delay_sel),
+    .clk_in   (po_launch_clk),
+    .data_in  ({po_launch_frame, po_launch_data}),
+    .clk_out  (po_clk),
+    .data_out ({po_frame, po_data})
+  );
+
   seq_ctrl #(
     .LANES (LANES)
   ) u_seq (
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/map_unit.sv",
     "rtl/ph_rx.sv",
     "rtl/po_tx.sv",
+    "rtl/po_delay.sv",
     "rtl/spi_if.sv",
     "rtl/csr.sv",
     "rtl/clk_rst.sv",
diff -ruN a/tb/cells/sg13g2_buf_8.v b/tb/cells/sg13g2_buf_8.v
--- a/tb/cells/sg13g2_buf_8.v
+++ b/tb/cells/sg13g2_buf_8.v
@@ -0,0 +1,8 @@
+// Buffer cell model for simulation
+
+module sg13g2_buf_8 (X, A);
+  output X;
+  input  A;
+
+  assign X = A;
+endmodule
diff -ruN a/tb/cells/sg13g2_dlygate4sd1_1.v b/tb/cells/sg13g2_dlygate4sd1_1.v
--- a/tb/cells/sg13g2_dlygate4sd1_1.v
+++ b/tb/cells/sg13g2_dlygate4sd1_1.v
@@ -0,0 +1,8 @@
+// Delay cell model for simulation
+
+module sg13g2_dlygate4sd1_1 (X, A);
+  output X;
+  input  A;
+
+  assign X = A;
+endmodule
diff -ruN a/tb/cells/sg13g2_mux2_1.v b/tb/cells/sg13g2_mux2_1.v
--- a/tb/cells/sg13g2_mux2_1.v
+++ b/tb/cells/sg13g2_mux2_1.v
@@ -0,0 +1,10 @@
+// Two-input multiplexer cell model for simulation
+
+module sg13g2_mux2_1 (X, A0, A1, S);
+  output X;
+  input  A0;
+  input  A1;
+  input  S;
+
+  assign X = S ? A1 : A0;
+endmodule
