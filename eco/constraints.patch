--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -51,6 +51,16 @@
 set_output_delay -clock po_clk -max -1.5 $po_outputs
 set_output_delay -clock po_clk -min 1.5 $po_outputs
 
+# Hold the delay select at its reset setting (2). It is a configuration register that loads from PO_DELAY only at
+# the clk edge one period after po_clk falls, when every tap of the line is low and the data in the line hold
+# still, so no timed edge ever passes a changing select. The data multiplexers share it, with their inputs joined.
+# The board check times each setting apart.
+set_case_analysis 0 [get_pins {u_core.u_po_delay.u_mux_low/S0 u_core.u_po_delay.u_mux_high/S0
+                               u_core.u_po_delay.g_data*.u_mux/S0}]
+set_case_analysis 1 [get_pins {u_core.u_po_delay.u_mux_low/S1 u_core.u_po_delay.u_mux_high/S1
+                               u_core.u_po_delay.g_data*.u_mux/S1}]
+set_case_analysis 0 [get_pins {u_core.u_po_delay.u_mux_out/S u_core.u_po_delay.g_data*.u_mux_out/S}]
+
 # The data registers run on clk with a one-in-three enable in phase with po_clk, so only the clk edge that
 # coincides with the po_clk edge launches. Compare data and clock on that same edge.
 set_multicycle_path 0 -setup -start -to $po_outputs
