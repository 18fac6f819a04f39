diff -ruN a/constraints/vrx_full.sdc b/constraints/vrx_full.sdc
--- a/constraints/vrx_full.sdc	2026-12-26 04:32:00.813527033 +0000
+++ b/constraints/vrx_full.sdc	2026-12-26 04:32:00.816780142 +0000
@@ -1,2 +1,8 @@
 source constraints/vrx_full_functional.sdc
 source constraints/vrx_scan_ports.sdc
+
+# interrupt, with the apb outputs' budget
+# the released files that this mode sources stay as they are, so the port is constrained here
+set irq_arrival [at_mean_arrival apb_clk]
+set_output_delay {*}$irq_arrival -max 5500 [get_ports irq]
+set_output_delay {*}$irq_arrival -min 0 [get_ports irq]
diff -ruN a/constraints/vrx_lite.sdc b/constraints/vrx_lite.sdc
--- a/constraints/vrx_lite.sdc	2026-12-26 04:32:00.813732297 +0000
+++ b/constraints/vrx_lite.sdc	2026-12-26 04:32:00.819818467 +0000
@@ -16,3 +16,9 @@
 source constraints/vrx_derates.sdc
 source constraints/vrx_ports.sdc
 source constraints/vrx_interfaces.sdc
+
+# interrupt, with the apb outputs' budget
+# the released files that this mode sources stay as they are, so the port is constrained here
+set irq_arrival [at_mean_arrival apb_clk]
+set_output_delay {*}$irq_arrival -max 5500 [get_ports irq]
+set_output_delay {*}$irq_arrival -min 0 [get_ports irq]
diff -ruN a/constraints/vrx_shift.sdc b/constraints/vrx_shift.sdc
--- a/constraints/vrx_shift.sdc	2026-12-26 04:32:00.813885774 +0000
+++ b/constraints/vrx_shift.sdc	2026-12-26 04:32:00.826382796 +0000
@@ -29,7 +29,7 @@
 # scan and data ports are driven and strobed on scan_clk, half a period each way
 set tester_arrival [at_mean_arrival scan_clk]
 set tester_inputs [get_ports -filter "direction == input" {rx* axi_* apb_p* scan_in*}]
-set tester_outputs [get_ports -filter "direction == output" {rx* axi_* apb_p* scan_out*}]
+set tester_outputs [get_ports -filter "direction == output" {rx* axi_* apb_p* irq scan_out*}]
 set_input_delay {*}$tester_arrival -max 5000 $tester_inputs
 set_input_delay {*}$tester_arrival -min 0 $tester_inputs
 set_output_delay {*}$tester_arrival -max 5000 $tester_outputs
