diff -ruN a/rtl/vrx_regs.v b/rtl/vrx_regs.v
--- a/rtl/vrx_regs.v	2026-12-26 04:31:16.941695870 +0000
+++ b/rtl/vrx_regs.v	2026-12-26 04:31:37.651562540 +0000
@@ -9,6 +9,7 @@
   output reg [31:0] apb_prdata,
   output reg        apb_pready,
   output reg        apb_pslverr,
+  output            irq,
 
   input             clock,
   input             reset_root,
@@ -54,6 +55,7 @@
   localparam [9:0] ADDR_ID = 10'h000;
   localparam [9:0] ADDR_CTRL = 10'h001;
   localparam [9:0] ADDR_STATUS = 10'h002;
+  localparam [9:0] ADDR_IRQ_STATUS = 10'h003;
   localparam [9:0] ADDR_TABLE_ADDR = 10'h004;
   localparam [9:0] ADDR_TABLE_LO = 10'h005;
   localparam [9:0] ADDR_TABLE_HI = 10'h006;
@@ -63,6 +65,7 @@
   localparam [9:0] ADDR_GEOM1_LO = 10'h00A;
   localparam [9:0] ADDR_GEOM1_HI = 10'h00B;
   localparam [9:0] ADDR_FLOW_CMD = 10'h00C;
+  localparam [9:0] ADDR_IRQ_ENABLE = 10'h00D;
   localparam [9:0] ADDR_NOFLOW = 10'h050;
   localparam [9:0] ADDR_ROWS = 10'h051;
   localparam [9:0] ADDR_AXI_ERRORS = 10'h052;
@@ -229,6 +232,7 @@
   reg [63:0] table_entry;
   reg [63:0] geometry0;
   reg [63:0] geometry1;
+  reg [8:0]  interrupt_enable;
   reg [63:0] context_word0;
   reg [63:0] context_word1;
   reg [63:0] context_word2;
@@ -245,6 +249,7 @@
       table_entry <= 64'd0;
       geometry0 <= 64'd0;
       geometry1 <= 64'd0;
+      interrupt_enable <= 9'd0;
       table_req_valid <= 1'b0;
       table_req_write <= 1'b0;
       table_req_bucket <= 8'd0;
@@ -311,6 +316,7 @@
               ADDR_GEOM0_HI: geometry0[63:32] <= request_data;
               ADDR_GEOM1_LO: geometry1[31:0] <= request_data;
               ADDR_GEOM1_HI: geometry1[63:32] <= request_data;
+              ADDR_IRQ_ENABLE: interrupt_enable <= request_data[8:0];
               default: begin
               end
             endcase
@@ -361,6 +367,23 @@
   reg [31:0] axi_errors;
   reg [31:0] pool_stalls;
   reg [1:0]  pool_stall_events;
+  reg [8:0]  interrupt_status;
+  reg        init_done_previous;
+  reg        interrupt_level;
+
+  // interrupt status
+  // an event sets its bit with the strobe of its counter, and wins over a clear in the same cycle
+  wire       access_executes = executing && !core_hold && !(table_command && table_busy) && !(flow_command && cmd_busy);
+  wire [8:0] interrupt_clear = access_executes && is_write && address == ADDR_IRQ_STATUS ? request_data[8:0] : 9'd0;
+  wire [8:0] interrupt_events = {init_done && !init_done_previous,
+                                 ev_axi_errors != 4'd0,
+                                 ev_noflow,
+                                 ev_length_drop[1],
+                                 ev_error_drop[1],
+                                 ev_format_drop[1],
+                                 ev_length_drop[0],
+                                 ev_error_drop[0],
+                                 ev_format_drop[0]};
 
   always @(posedge clock) begin
     if (reset) begin
@@ -379,6 +402,9 @@
       axi_errors <= 32'd0;
       pool_stalls <= 32'd0;
       pool_stall_events <= 2'd0;
+      interrupt_status <= 9'd0;
+      init_done_previous <= 1'b0;
+      interrupt_level <= 1'b0;
     end else begin
       rx_frames0 <= rx_frames0 + {31'd0, ev_frame[0]};
       rx_frames1 <= rx_frames1 + {31'd0, ev_frame[1]};
@@ -395,9 +421,20 @@
       axi_errors <= axi_errors + {28'd0, ev_axi_errors};
       pool_stall_events <= {1'b0, ev_pool_stall[0]} + {1'b0, ev_pool_stall[1]};
       pool_stalls <= pool_stalls + {30'd0, pool_stall_events};
+      interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_events;
+      init_done_previous <= init_done;
+      interrupt_level <= |(interrupt_status & interrupt_enable);
     end
   end
 
+  // the crossing hold resets the synchronizer, so irq is low while the registers cannot be reached
+  vrx_sync u_interrupt_sync (
+    .clock    (apb_clock),
+    .reset    (apb_hold),
+    .data_in  (interrupt_level),
+    .data_out (irq)
+  );
+
   // read data
   wire [31:0] status_value = {27'd0, clock_select_sync, table_busy, cmd_busy, idle, init_done};
 
@@ -406,6 +443,7 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {30'd0, port_enable};
       ADDR_STATUS: read_value = status_value;
+      ADDR_IRQ_STATUS: read_value = {23'd0, interrupt_status};
       ADDR_TABLE_ADDR: read_value = {24'd0, table_address};
       ADDR_TABLE_LO: read_value = table_entry[31:0];
       ADDR_TABLE_HI: read_value = table_entry[63:32];
@@ -413,6 +451,7 @@
       ADDR_GEOM0_HI: read_value = geometry0[63:32];
       ADDR_GEOM1_LO: read_value = geometry1[31:0];
       ADDR_GEOM1_HI: read_value = geometry1[63:32];
+      ADDR_IRQ_ENABLE: read_value = {23'd0, interrupt_enable};
       10'h010: read_value = context_word0[31:0];
       10'h011: read_value = context_word0[63:32];
       10'h012: read_value = context_word1[31:0];
diff -ruN a/rtl/vrx_top.v b/rtl/vrx_top.v
--- a/rtl/vrx_top.v	2026-12-26 04:31:16.942249636 +0000
+++ b/rtl/vrx_top.v	2026-12-26 04:31:26.436116474 +0000
@@ -46,6 +46,7 @@
   output [31:0]    apb_prdata,
   output           apb_pready,
   output           apb_pslverr,
+  output           irq,
   input            test_mode,
   input            scan_en,
   input  [15:0]    scan_in,
@@ -709,6 +710,7 @@
     .apb_prdata            (apb_prdata),
     .apb_pready            (apb_pready),
     .apb_pslverr           (apb_pslverr),
+    .irq                   (irq),
     .clock                 (core_clock),
     .reset_root            (core_reset_root),
     .test_mode             (test_mode),
