--- a/constraints/kangaroo_csi_flow.sdc
+++ b/constraints/kangaroo_csi_flow.sdc
@@ -1,7 +1,7 @@
 # The flow repairs hold on rst_n for the shift mode, where the tester drives
 # it as a synchronous input.
 set ::flow_times_reset_hold 1
-source constraints/kangaroo_csi_func.sdc
+source [file join [file dirname [info script]] kangaroo_csi_func.sdc]
 
 # The flow leaves scan_en free so that the scan hops into gated registers are
 # timed and get hold repair. Sign-off holds it by case analysis in each mode.
--- a/constraints/kangaroo_csi_func.sdc
+++ b/constraints/kangaroo_csi_func.sdc
@@ -48,9 +48,15 @@
 
 # RESET
 # rst_n is asynchronous to clk and enters through a two-flop synchronizer, so
-# only its wire to the first stage is bounded and it has no hold check.
+# its wire to the first stage is bounded and it has no hold check.
 set_input_delay {*}$outside 0 [get_ports rst_n]
 set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
+# rst_n also holds rpt_tvalid low through a gate, with no register between
+# the pins. For rst_n launched by a clk register, the packer's 450 ps budget
+# and the setup uncertainty leave 520 ps for that register's own delay and
+# the arc. The launch counts the mean clock arrival at the reference
+# register, which is the share that the driving register gets.
+set_max_delay 970 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports rpt_tvalid]
 # The flow keeps the hold check, because in shift mode rst_n is timed as a
 # synchronous input and its paths need the hold repair.
 if {![info exists ::flow_times_reset_hold]} {
