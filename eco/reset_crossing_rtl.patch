# release 1.1: side a of the crossing reset handshake takes the partner's acknowledge only while the partner is out of reset, so that its state after a power-up reset never rests on an acknowledge that the partner's reset has not yet defined
--- a/rtl/vrx_xing_reset.v
+++ b/rtl/vrx_xing_reset.v
@@ -30,6 +30,7 @@
   wire       a_partner_in_reset;
   wire       a_peer_request;
   wire       a_peer_acknowledge;
+  wire       a_acknowledge;
 
   reg  [1:0] b_state;
   reg        b_request;
@@ -73,6 +74,11 @@
 
   assign a_partner_in_reset = a_partner_reset_sync | a_partner_reset_late;
 
+  // the acknowledge counts only once the partner is out of reset. at power-up
+  // the partner's acknowledge stays unknown until its clock has run its reset,
+  // and side a must not take its state from that value.
+  assign a_acknowledge = a_peer_acknowledge & ~a_partner_in_reset;
+
   // side a handshake
   // a reset holds the request high whatever its earlier value, so the
   // request never falls before the acknowledge has answered it. the reset
@@ -84,7 +90,7 @@
     a_clear_pulse <= 1'b0;
     if (a_reset) begin
       a_request <= 1'b1;
-      if (a_peer_acknowledge) begin
+      if (a_acknowledge) begin
         a_state <= A_CLEARED;
       end else begin
         a_state <= A_STOP;
@@ -98,19 +104,19 @@
           end
         end
         A_STOP: begin
-          if (a_peer_acknowledge && a_stopped) begin
+          if (a_acknowledge && a_stopped) begin
             a_state <= A_CLEARED;
             a_clear_pulse <= 1'b1;
           end
         end
         A_CLEARED: begin
-          if (!a_clear_pulse && !a_peer_request && !a_partner_in_reset && a_peer_acknowledge) begin
+          if (!a_clear_pulse && !a_peer_request && !a_partner_in_reset && a_acknowledge) begin
             a_state <= A_RELEASE;
             a_request <= 1'b0;
           end
         end
         default: begin
-          if (!a_peer_acknowledge) begin
+          if (!a_acknowledge) begin
             if (a_peer_request || a_partner_in_reset) begin
               a_state <= A_STOP;
               a_request <= 1'b1;
