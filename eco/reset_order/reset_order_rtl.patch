# the reset order of the crossings: the register response keeps its value through a core reset, and side b of the crossing reset handshake takes side a's request only while side a is out of reset
--- a/rtl/vrx_regs.v
+++ b/rtl/vrx_regs.v
@@ -116,6 +116,8 @@
   reg         request_write;
   wire        acknowledge_sync;
   reg         acknowledge_toggle;
+  // no reset clears the response, because the apb side can still take it
+  // after rst_core_n falls, until the hold of the crossing reaches it
   reg  [31:0] response_data;
 
   vrx_sync u_acknowledge_sync (
@@ -243,7 +245,6 @@
       request_seen <= 1'b0;
       executing <= 1'b0;
       acknowledge_toggle <= 1'b0;
-      response_data <= 32'd0;
       port_enable <= 2'b00;
       table_address <= 8'd0;
       table_entry <= 64'd0;
--- a/rtl/vrx_xing_reset.v
+++ b/rtl/vrx_xing_reset.v
@@ -162,8 +162,9 @@
   // its partner's, and falls once side b has cleared. side a may end a round
   // on an acknowledge given before side b saw the request fall and rise
   // again, and this request then starts the round that side b still needs.
-  // side b leaves the cleared state only once side a is out of reset, since
-  // the request of side a is defined only from the second cycle of its reset.
+  // side b leaves the stopped and the cleared states only once side a is out
+  // of reset, since the request of side a is defined only from the second
+  // cycle of its reset, and a stopped clock can hold that reset open.
   // in a reset the acknowledge falls one cycle after the request rises,
   // so side a sees the request no later than the falling acknowledge.
   always @(posedge b_clock) begin
@@ -182,7 +183,7 @@
         end
         B_STOP: begin
           b_acknowledge <= 1'b0;
-          if (b_peer_request && b_stopped) begin
+          if (b_peer_request && !b_partner_in_reset && b_stopped) begin
             b_state <= B_CLEARED;
             b_request <= 1'b0;
             b_clear_pulse <= 1'b1;
