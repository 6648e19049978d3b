--- a/rtl/kangaroo_csi.sv
+++ b/rtl/kangaroo_csi.sv
@@ -461,6 +461,11 @@
   );
 
   // REPORT
+  // The packer shares rst_n as its stream reset, which must see TVALID low
+  // from the first cycle of a reset. The internal reset arrives four cycles
+  // later, so the pin is gated straight from rst_n.
+  logic rpt_offer;
+
   csi_report u_report (
     .clk               (clk),
     .rst               (rst[LEAF_REPORT]),
@@ -488,9 +493,11 @@
     .iter_port         (iter_port),
     .iter_atom         (iter_atom),
     .rpt_tdata         (rpt_tdata),
-    .rpt_tvalid        (rpt_tvalid),
+    .rpt_tvalid        (rpt_offer),
     .rpt_tlast         (rpt_tlast),
     .rpt_tready        (rpt_tready)
   );
 
+  assign rpt_tvalid = rpt_offer & rst_n;
+
 endmodule
