diff -ruN a/tb/vrx_reset_xcheck_tb.sv b/tb/vrx_reset_xcheck_tb.sv
--- a/tb/vrx_reset_xcheck_tb.sv	2026-12-26 05:03:45.980250299 +0000
+++ b/tb/vrx_reset_xcheck_tb.sv	2026-12-26 05:03:45.989699275 +0000
@@ -30,6 +30,7 @@
   wire [31:0] apb_prdata;
   wire        apb_pready;
   wire        apb_pslverr;
+  wire        irq;
   wire [15:0] scan_out;
 
   integer errors = 0;
@@ -86,6 +87,7 @@
     .apb_prdata   (apb_prdata),
     .apb_pready   (apb_pready),
     .apb_pslverr  (apb_pslverr),
+    .irq          (irq),
     .test_mode    (1'b0),
     .scan_en      (1'b0),
     .scan_in      (16'd0),
@@ -97,8 +99,8 @@
 
   task check_known(input [8*24-1:0] label);
     begin
-      if ($isunknown(control)) begin
-        $display("XCHECK ERROR %0s: control outputs %b at %0t", label, control, $time);
+      if ($isunknown({control, irq})) begin
+        $display("XCHECK ERROR %0s: control outputs %b and irq %b at %0t", label, control, irq, $time);
         errors = errors + 1;
       end
     end
diff -ruN a/tb/vrx_tb.sv b/tb/vrx_tb.sv
--- a/tb/vrx_tb.sv	2026-12-26 05:03:45.975721784 +0000
+++ b/tb/vrx_tb.sv	2026-12-26 05:05:02.728056945 +0000
@@ -44,6 +44,7 @@
   localparam bit [7:0] OP_HEADER_SIZES = 8'h7E;
   localparam bit [7:0] OP_HEADER = 8'h7F;
 
+  localparam int PACE_BACK_TO_BACK = 0;
   localparam int PACE_LINE_RATE = 1;
   localparam int PACE_RANDOM = 2;
 
@@ -62,13 +63,27 @@
   // a MAC holds one maximum frame (1518 bytes and 20 of preamble and gap) before it must drop
   localparam real MAC_BUFFER_NS = 1538 * 0.08;
 
+  localparam bit [11:0] REG_ID = 12'h000;
   localparam bit [11:0] REG_CTRL = 12'h004;
   localparam bit [11:0] REG_STATUS = 12'h008;
+  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
+  localparam bit [11:0] REG_TABLE_ADDR = 12'h010;
+  localparam bit [11:0] REG_TABLE_LO = 12'h014;
+  localparam bit [11:0] REG_TABLE_HI = 12'h018;
+  localparam bit [11:0] REG_TABLE_CMD = 12'h01C;
+  localparam bit [11:0] REG_GEOM0_LO = 12'h020;
+  localparam bit [11:0] REG_GEOM0_HI = 12'h024;
+  localparam bit [11:0] REG_GEOM1_LO = 12'h028;
+  localparam bit [11:0] REG_GEOM1_HI = 12'h02C;
   localparam bit [11:0] REG_FLOW_CMD = 12'h030;
+  localparam bit [11:0] REG_IRQ_ENABLE = 12'h034;
   localparam bit [11:0] REG_CTX6 = 12'h058;
   localparam bit [11:0] REG_AXI_ERRORS = 12'h148;
+  localparam bit [31:0] ID_VALUE = 32'h5652_5801;
   localparam bit [31:0] STATUS_IDLE = 32'h2;
   localparam bit [31:0] STATUS_CMD_BUSY = 32'h4;
+  localparam bit [31:0] STATUS_TABLE_BUSY = 32'h8;
+  localparam bit [31:0] STATUS_CLOCK_SELECT = 32'h10;
 
   // clocks, resets and static pins
 
@@ -90,6 +105,7 @@
 
   real pll_period = 0.678;
   bit pll_running = 1'b1;
+  bit apb_running = 1'b1;
 
   always begin
     #(pll_period / 2.0);
@@ -112,9 +128,14 @@
     forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
   end
 
+  // apb_clk stops only while low, like the PLL
   initial begin
     #1.7;
-    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
+    forever begin
+      #(APB_PERIOD / 2.0);
+      if (apb_running || apb_clk)
+        apb_clk = ~apb_clk;
+    end
   end
 
   initial begin
@@ -154,6 +175,7 @@
   wire [31:0] apb_prdata;
   wire apb_pready;
   wire apb_pslverr;
+  wire irq;
 
   vrx_top dut (
     .core_pll_clk(core_pll_clk),
@@ -201,6 +223,7 @@
     .apb_prdata(apb_prdata),
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
+    .irq(irq),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in),
@@ -292,9 +315,13 @@
 
   task automatic load_vectors();
     string base;
+    string folder;
     int handle;
     logic [127:0] header;
-    base = {"tests/cases/", test_name};
+    // release 1.1 reads its own vectors, written by its copy of the generator
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases/";
+    base = {folder, test_name};
     handle = $fopen({base, ".cmd.hex"}, "r");
     if (handle == 0) begin
       fail($sformatf("no vectors for test %s", test_name));
@@ -421,6 +448,8 @@
   bit apb_result_error = 1'b0;
   bit apb_result_abandoned = 1'b0;
   bit apb_result_error_required = 1'b0;
+  real apb_result_ready = 0.0;
+  logic apb_result_irq = 1'b0;
 
   always @(posedge apb_clk) begin
     case (apb_state)
@@ -450,6 +479,8 @@
         else if (apb_pready) begin
           apb_result_data = apb_prdata;
           apb_result_error = apb_pslverr;
+          apb_result_ready = $realtime - APB_PERIOD;
+          apb_result_irq = irq;
           if ($realtime - apb_rise < 2 * APB_PERIOD)
             fail($sformatf("APB access to 0x%03h completed in the second cycle after rst_apb_n rose", apb_request_address));
           apb_finish(1'b0);
@@ -921,6 +952,8 @@
   bit [7:0] response_delay = 8'd0;
   bit [31:0] slave_random = 32'h9E37_79B9;
   bit axi_hold = 1'b0;
+  int responses_allowed = -1;
+  real response_time = 0.0;
   bit trap_armed = 1'b0;
   bit trap_fired = 1'b0;
   int trap_length = 0;
@@ -1185,10 +1218,14 @@
       if (axi_bvalid && axi_bready) begin
         if (axi_bresp != 2'b00)
           axi_error_count++;
+        response_time = $realtime;
+        if (responses_allowed > 0)
+          responses_allowed--;
         void'(response_due.pop_front());
         void'(response_code.pop_front());
       end
-      if (response_due.size() > 0 && response_due[0] <= $realtime && !(axi_bvalid && !axi_bready)) begin
+      if (response_due.size() > 0 && response_due[0] <= $realtime && !(axi_bvalid && !axi_bready)
+          && responses_allowed != 0) begin
         axi_bvalid <= 1'b1;
         axi_bresp <= response_code[0];
       end else if (!(axi_bvalid && !axi_bready))
@@ -1464,6 +1501,24 @@
     end
   endtask
 
+  task automatic start_send(int port, int count, int repeats, int pacing);
+    wait (!send_busy[port]);
+    send_first[port] = port_position[port];
+    send_frames[port] = count;
+    send_repeat[port] = repeats;
+    send_pacing[port] = pacing;
+    sent_frames[port] = 0;
+    sent_rounds[port] = 0;
+    beat_index[port] = port_position[port];
+    in_frame[port] = 1'b0;
+    idle_cycles[port] = 0;
+    if (line_next[port] < $realtime)
+      line_next[port] = $realtime;
+    scheduled[port] = line_next[port];
+    port_position[port] = skip_frames(port, port_position[port], count);
+    send_busy[port] = 1'b1;
+  endtask
+
   task automatic wait_edges(int clock, int count);
     for (int index = 0; index < count; index++) begin
       case (clock)
@@ -1476,6 +1531,543 @@
     end
   endtask
 
+  // interrupt run
+
+  localparam int IRQ_FREE = 0;
+  localparam int IRQ_LOW = 1;
+  localparam int IRQ_HIGH = 2;
+  localparam real INTERRUPT_WATCHDOG_NS = 500000.0;
+
+  // the key of the interface specification's hash example, which lies in bucket 0x70
+  localparam bit [31:0] FLOW_GROUP = 32'hEF01_0203;
+  localparam bit [15:0] FLOW_UDP_PORT = 16'd5004;
+  localparam bit [7:0] FLOW_BUCKET = 8'h70;
+  localparam bit [6:0] FLOW_NUMBER = 7'd9;
+  localparam bit [31:0] STRANGER_GROUP = 32'hEF0A_0B0C;
+  localparam bit [15:0] STRANGER_UDP_PORT = 16'd6000;
+
+  // every row of one pixel group starts two bytes before a 4 KiB boundary and takes two bursts
+  localparam bit [31:0] TILE_BASE = 32'h4000_0000;
+  localparam int TILE_OFFSET = 4094;
+  localparam int TILE_STRIDE = 4096;
+  localparam int TILE_WIDTH = 16;
+  localparam int TILE_HEIGHT = 4095;
+
+  localparam int FRAME_VIDEO = 0;
+  localparam int FRAME_LENGTH = 1;
+  localparam int FRAME_FORMAT = 2;
+
+  bit [11:0] event_counter [8] = '{12'h104, 12'h108, 12'h10C, 12'h124, 12'h128, 12'h12C, 12'h140, 12'h148};
+  bit [31:0] event_base [8] = '{8{32'h0}};
+  bit [8:0] model_status = 9'h000;
+  bit [8:0] model_enable = 9'h000;
+  int irq_rule = IRQ_FREE;
+  string irq_reason = "";
+  bit irq_reported = 1'b0;
+  bit irq_known = 1'b0;
+  real irq_rise = -1.0;
+  bit [7:0] built_frame [$];
+  int frame_sequence = 0;
+  int next_row = 0;
+
+  // figures of full (0) and lite (1)
+  real response_least [2] = '{1.0e9, 1.0e9};
+  real response_most [2] = '{-1.0e9, -1.0e9};
+  int response_samples [2] = '{0, 0};
+  real enable_least [2] = '{1.0e9, 1.0e9};
+  real enable_most [2] = '{-1.0e9, -1.0e9};
+  int enable_samples [2] = '{0, 0};
+  int falls_by_ready [2] = '{0, 0};
+
+  real apb_edge = -1.0;
+
+  always @(posedge apb_clk)
+    apb_edge = $realtime;
+
+  always @(irq) begin
+    if (irq === 1'b1)
+      irq_rise = $realtime;
+    if (irq_known && $realtime != apb_edge)
+      fail("irq changed between apb_clk edges");
+  end
+
+  // irq comes from a flop on apb_clk, so it is judged between the edges
+  always @(negedge apb_clk) begin
+    if (!irq_reported) begin
+      if (irq_known && $isunknown(irq)) begin
+        irq_reported = 1'b1;
+        fail("irq unknown after reset");
+      end else if (irq_rule == IRQ_LOW && irq !== 1'b0) begin
+        irq_reported = 1'b1;
+        fail($sformatf("irq high %s", irq_reason));
+      end else if (irq_rule == IRQ_HIGH && irq !== 1'b1) begin
+        irq_reported = 1'b1;
+        fail($sformatf("irq low %s", irq_reason));
+      end
+    end
+  end
+
+  function automatic void irq_expect(int rule, string reason);
+    irq_rule = rule;
+    irq_reason = reason;
+    irq_reported = 1'b0;
+  endfunction
+
+  function automatic bit model_level();
+    return |(model_status & model_enable);
+  endfunction
+
+  function automatic void irq_expect_level();
+    if (model_enable == 9'h000)
+      irq_expect(IRQ_LOW, "with IRQ_ENABLE 0");
+    else
+      irq_expect(model_level() ? IRQ_HIGH : IRQ_LOW,
+                 $sformatf("with IRQ_STATUS 0x%03h and IRQ_ENABLE 0x%03h", model_status, model_enable));
+  endfunction
+
+  function automatic real core_period();
+    return core_clk_sel ? SERDES_PERIOD : pll_period;
+  endfunction
+
+  function automatic int mode();
+    return core_clk_sel ? 1 : 0;
+  endfunction
+
+  // after a change that the bench does not time, irq shows the level within a core period and 30 ns
+  task automatic irq_follow();
+    irq_expect(IRQ_FREE, "");
+    #(core_period() + 30.0);
+    irq_expect_level();
+  endtask
+
+  // A write that raises the level must raise irq after the access has started and within a core
+  // period and 30 ns of its PREADY, and one that clears it must have irq low in its PREADY cycle.
+  task automatic irq_write(bit [11:0] address, bit [31:0] data);
+    bit level_before;
+    bit level_after;
+    real latest;
+    level_before = model_level();
+    if (address == REG_IRQ_STATUS)
+      model_status &= ~data[8:0];
+    else
+      model_enable = data[8:0];
+    level_after = model_level();
+    if (level_before != level_after)
+      irq_expect(IRQ_FREE, "");
+    apb_write(address, data);
+    if (apb_result_error || apb_result_abandoned)
+      fail($sformatf("write of 0x%08h to 0x%03h did not complete", data, address));
+    if (level_before && !level_after) begin
+      falls_by_ready[mode()]++;
+      if (apb_result_irq !== 1'b0)
+        fail($sformatf("irq still high in the PREADY cycle of the write of 0x%08h to 0x%03h", data, address));
+    end
+    if (!level_before && level_after) begin
+      latest = apb_result_ready + core_period() + 30.0;
+      while (irq !== 1'b1 && $realtime < latest + APB_PERIOD)
+        @(negedge apb_clk);
+      if (irq !== 1'b1 || irq_rise > latest || irq_rise <= apb_start + core_period() + 10.0)
+        fail($sformatf("irq rose %s after the write of 0x%08h to 0x%03h, whose PREADY came at %0.3f ns",
+                       irq === 1'b1 ? $sformatf("at %0.3f ns", irq_rise) : "not", data, address, apb_result_ready));
+      else begin
+        if (irq_rise - apb_result_ready < enable_least[mode()])
+          enable_least[mode()] = irq_rise - apb_result_ready;
+        if (irq_rise - apb_result_ready > enable_most[mode()])
+          enable_most[mode()] = irq_rise - apb_result_ready;
+        enable_samples[mode()]++;
+      end
+    end
+    irq_expect_level();
+  endtask
+
+  task automatic expect_register(bit [11:0] address, bit [31:0] value, string what);
+    bit [31:0] data;
+    apb_read(address, data);
+    if (data != value)
+      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h %s", address, data, value, what));
+  endtask
+
+  task automatic read_status();
+    bit [31:0] status;
+    apb_read(REG_IRQ_STATUS, status);
+    model_status = status[8:0];
+  endtask
+
+  task automatic take_event_base();
+    bit [31:0] count;
+    for (int index = 0; index < 8; index++) begin
+      apb_read(event_counter[index], count);
+      event_base[index] = count;
+    end
+  endtask
+
+  // With the ports and the frame store quiet, each of bits 0 to 7 is set exactly when its counter has
+  // moved since the base was taken. The events given must have counted, and bit 8 reads as given.
+  task automatic check_bits(bit [8:0] counted, bit init_bit);
+    bit [31:0] status;
+    bit [31:0] count;
+    apb_read(REG_IRQ_STATUS, status);
+    model_status = status[8:0];
+    if (status[31:9] != 0)
+      fail($sformatf("IRQ_STATUS reads 0x%08h, with undefined bits set", status));
+    if (status[8] != init_bit)
+      fail($sformatf("IRQ_STATUS bit 8 (init_done) reads %0d, expected %0d", status[8], init_bit));
+    for (int index = 0; index < 8; index++) begin
+      apb_read(event_counter[index], count);
+      if (status[index] != (count != event_base[index]))
+        fail($sformatf("IRQ_STATUS bit %0d reads %0d, but its counter at 0x%03h moved by %0d", index, status[index],
+                       event_counter[index], count - event_base[index]));
+      else if (counted[index] && count == event_base[index])
+        fail($sformatf("the event of IRQ_STATUS bit %0d did not count at 0x%03h", index, event_counter[index]));
+    end
+  endtask
+
+  // While the event of one bit is on its way, a counter that has moved is followed by the bit in the
+  // next IRQ_STATUS read, and a read that shows the bit by a counter that has moved.
+  task automatic watch_event(int index, real timeout_ns);
+    bit [31:0] count;
+    bit [31:0] status;
+    real limit;
+    limit = $realtime + timeout_ns;
+    forever begin
+      apb_read(event_counter[index], count);
+      apb_read(REG_IRQ_STATUS, status);
+      if (count != event_base[index] && !status[index]) begin
+        fail($sformatf("counter 0x%03h moved, and IRQ_STATUS bit %0d was clear in the read after it",
+                       event_counter[index], index));
+        break;
+      end
+      if (status[index]) begin
+        apb_read(event_counter[index], count);
+        if (count == event_base[index])
+          fail($sformatf("IRQ_STATUS bit %0d was set before its counter at 0x%03h moved", index, event_counter[index]));
+        break;
+      end
+      if ($realtime > limit) begin
+        fail($sformatf("IRQ_STATUS bit %0d was not set within %0.0f ns", index, timeout_ns));
+        break;
+      end
+    end
+  endtask
+
+  // init_done sets bit 8 at the end of its first cycle, so a STATUS read that shows init_done is
+  // followed by the bit in the next IRQ_STATUS read, and the bit is never seen before init_done
+  task automatic wait_init_bit();
+    bit [31:0] status;
+    bit [31:0] irq_status;
+    bit done;
+    real limit;
+    done = 1'b0;
+    limit = $realtime + 20000.0;
+    forever begin
+      apb_read(REG_IRQ_STATUS, irq_status);
+      if (done && !irq_status[8]) begin
+        fail("STATUS.init_done read 1, and IRQ_STATUS bit 8 was clear in the read after it");
+        break;
+      end
+      apb_read(REG_STATUS, status);
+      if (irq_status[8] && !status[0]) begin
+        fail("IRQ_STATUS bit 8 was set before STATUS.init_done read 1");
+        break;
+      end
+      if (irq_status[8])
+        break;
+      done = status[0];
+      if ($realtime > limit) begin
+        fail("no STATUS.init_done within 20 us of the core reset");
+        break;
+      end
+    end
+    model_status = irq_status[8:0];
+  endtask
+
+  function automatic void put(bit [31:0] value, int count);
+    for (int index = count - 1; index >= 0; index--)
+      built_frame.push_back(value[8 * index +: 8]);
+  endfunction
+
+  // a frame of rows of pixel groups at offset 0; FRAME_LENGTH claims four IP bytes that are not sent
+  function automatic void build_frame(bit [31:0] group, bit [15:0] udp_port, int rows, int first_row, int groups,
+                                      int fault);
+    int udp_length;
+    udp_length = 22 + 6 * rows + 5 * rows * groups;
+    built_frame.delete();
+    put(32'h0100_5E00 | group[22:16], 4);
+    put(group[15:0], 2);
+    put(32'h0200_0000, 4);
+    put(32'h1001, 2);
+    put(fault == FRAME_FORMAT ? 32'h86DD : 32'h0800, 2);
+    put(32'h4500, 2);
+    put(20 + udp_length + (fault == FRAME_LENGTH ? 4 : 0), 2);
+    put(frame_sequence, 2);
+    put(32'h0000_4011, 4);
+    put(32'h0000, 2);
+    put(32'hC0A8_0A02, 4);
+    put(group, 4);
+    put(32'hC000, 2);
+    put(udp_port, 2);
+    put(udp_length, 2);
+    put(32'h0000, 2);
+    put(32'h8060, 2);
+    put(frame_sequence, 2);
+    put(32'h1000_0000 + frame_sequence * 90, 4);
+    put(32'h5EED_0000, 4);
+    put(frame_sequence >> 16, 2);
+    for (int row = 0; row < rows; row++) begin
+      put(5 * groups, 2);
+      put(first_row + row, 2);
+      put(row < rows - 1 ? 32'h8000 : 32'h0000, 2);
+    end
+    for (int index = 0; index < 5 * rows * groups; index++)
+      put(frame_sequence * 37 + index * 11 + 3, 1);
+    frame_sequence++;
+  endfunction
+
+  function automatic void add_frame(int port, bit error);
+    int index;
+    index = beat_count[port];
+    for (int first = 0; first < built_frame.size(); first += 64) begin
+      logic [579:0] line;
+      int count;
+      count = built_frame.size() - first < 64 ? built_frame.size() - first : 64;
+      line = '0;
+      for (int lane = 0; lane < count; lane++)
+        line[8 * lane +: 8] = built_frame[first + lane];
+      line[575:512] = count == 64 ? 64'hFFFF_FFFF_FFFF_FFFF : (64'h1 << count) - 64'h1;
+      line[576] = first + 64 >= built_frame.size();
+      line[577] = line[576] && error;
+      if (index >= BEATS - 1)
+        fail("interrupt run exceeds the beat arrays");
+      else if (port == 0)
+        beats0[index] = line;
+      else
+        beats1[index] = line;
+      index++;
+    end
+    beat_count[port] = index;
+  endfunction
+
+  function automatic void expect_byte(bit [31:0] address, bit [7:0] value);
+    if (memory_line_count >= MEMORY_LINES) begin
+      fail("interrupt run exceeds the memory lines");
+      return;
+    end
+    if (!expected_sets.exists(address))
+      expected_sets[address] = 64'h0;
+    expected_sets[address][0] = 1'b1;
+    set_value[{8'd0, address}] = value;
+    memory_lines[memory_line_count] = {8'd0, address & ~32'h1F, 32'h1 << address[4:0],
+                                       256'(value) << (8 * address[4:0])};
+    memory_line_count++;
+  endfunction
+
+  // bursts of one row: each ends at the first of 16 beats, a 4 KiB boundary and the end of the row
+  function automatic void expect_bursts(bit [31:0] address, int length);
+    bit [31:0] start;
+    bit [31:0] last;
+    int predecessor;
+    start = address;
+    last = address + length - 1;
+    predecessor = 0;
+    forever begin
+      bit [31:0] base;
+      bit [31:0] stop;
+      bit [7:0] beats;
+      bit [31:0] first_strobe;
+      bit [31:0] last_strobe;
+      bit [103:0] key;
+      base = {start[31:5], 5'd0};
+      stop = last;
+      if (stop > base + 511)
+        stop = base + 511;
+      if (stop > {base[31:12], 12'hFFF})
+        stop = {base[31:12], 12'hFFF};
+      beats = 8'((stop - base) >> 5);
+      first_strobe = 32'hFFFF_FFFF << start[4:0];
+      last_strobe = 32'hFFFF_FFFF >> (31 - stop[4:0]);
+      if (beats == 0) begin
+        first_strobe &= last_strobe;
+        last_strobe = first_strobe;
+      end
+      key = {base, beats, first_strobe, last_strobe};
+      if (burst_line_count >= BURST_LINES) begin
+        fail("interrupt run exceeds the burst lines");
+        return;
+      end
+      burst_lines[burst_line_count] = {8'd0, 16'(predecessor), 16'd1, key};
+      burst_same_key[burst_line_count] = burst_by_key.exists(key) ? burst_by_key[key] : -1;
+      burst_by_key[key] = burst_line_count;
+      burst_same_address[burst_line_count] = burst_by_address.exists(key[103:64]) ? burst_by_address[key[103:64]] : -1;
+      burst_by_address[key[103:64]] = burst_line_count;
+      burst_line_count++;
+      predecessor = burst_line_count;
+      if (stop == last)
+        break;
+      start = stop + 1;
+    end
+  endfunction
+
+  // the rows of the frame just built, in buffer 0 of the interrupt run's flow
+  function automatic void expect_rows(int rows, int first_row, int groups);
+    int payload;
+    payload = 56 + 6 * rows;
+    for (int row = 0; row < rows; row++) begin
+      bit [31:0] address;
+      address = TILE_BASE + TILE_OFFSET + (first_row + row) * TILE_STRIDE;
+      for (int group = 0; group < groups; group++) begin
+        bit [39:0] value;
+        bit [39:0] written;
+        for (int index = 0; index < 5; index++)
+          value[39 - 8 * index -: 8] = built_frame[payload + 5 * (row * groups + group) + index];
+        written = {value[9:0], value[19:10], value[29:20], value[39:30]};
+        for (int index = 0; index < 5; index++)
+          expect_byte(address + 5 * group + index, written[8 * index +: 8]);
+      end
+      expect_bursts(address, 5 * groups);
+    end
+  endfunction
+
+  task automatic install_flow();
+    bit [63:0] geometry;
+    geometry = {12'(TILE_HEIGHT), 12'(TILE_WIDTH), 16'(TILE_STRIDE), 24'(TILE_OFFSET)};
+    apb_write(REG_TABLE_ADDR, {24'h0, FLOW_BUCKET});
+    apb_write(REG_TABLE_LO, FLOW_GROUP);
+    apb_write(REG_TABLE_HI, {1'b1, 8'h00, FLOW_NUMBER, FLOW_UDP_PORT});
+    apb_write(REG_TABLE_CMD, 32'h1);
+    apb_poll(REG_STATUS, 32'h0, STATUS_TABLE_BUSY, 20);
+    apb_write(REG_GEOM0_LO, TILE_BASE);
+    apb_write(REG_GEOM0_HI, TILE_BASE + 32'h0800_0000);
+    apb_write(REG_GEOM1_LO, geometry[31:0]);
+    apb_write(REG_GEOM1_HI, geometry[63:32]);
+    apb_write(REG_FLOW_CMD, {22'h0, 2'd1, 1'b0, FLOW_NUMBER});
+    apb_poll(REG_STATUS, 32'h0, STATUS_CMD_BUSY, 20);
+  endtask
+
+  // frames through the block and their bursts through the slave; responses may still be held
+  task automatic wait_written(int timeout_us);
+    real limit;
+    int quiet;
+    limit = $realtime + timeout_us * 1000.0;
+    wait (!send_busy[0] && !send_busy[1]);
+    apb_poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, timeout_us);
+    quiet = 0;
+    while (quiet < 16 && $realtime < limit) begin
+      @(posedge fab_clk);
+      if (axi_awvalid || axi_wvalid || burst_active || aw_queue_address.size() > 0)
+        quiet = 0;
+      else
+        quiet++;
+    end
+    if (quiet < 16)
+      fail("AXI writes did not stop");
+  endtask
+
+  // accepted frames of three rows of one group, six bursts a frame, with their responses held
+  task automatic send_accepted(int port, int frames);
+    responses_allowed = 0;
+    for (int frame = 0; frame < frames; frame++) begin
+      build_frame(FLOW_GROUP, FLOW_UDP_PORT, 3, next_row, 1, FRAME_VIDEO);
+      expect_rows(3, next_row, 1);
+      next_row += 3;
+      add_frame(port, 1'b0);
+    end
+    start_send(port, frames, 1, PACE_BACK_TO_BACK);
+    wait_written(50);
+  endtask
+
+  task automatic release_response(output real handshake);
+    responses_allowed = 1;
+    wait (responses_allowed == 0);
+    handshake = response_time;
+  endtask
+
+  // Bit 7 is set at the fifth or sixth core clock edge after the fab_clk edge of the handshake, the
+  // level follows at the next, and irq at the second or third apb_clk edge after that.
+  task automatic measure_response(real handshake);
+    real least;
+    real most;
+    least = handshake + 5 * core_period() + 10.0;
+    most = handshake + 7 * core_period() + 30.0;
+    while (irq !== 1'b1 && $realtime < most + APB_PERIOD)
+      @(negedge apb_clk);
+    if (irq !== 1'b1 || irq_rise <= least || irq_rise > most)
+      fail($sformatf("irq rose %s after an error response at %0.3f ns, expected after %0.3f ns and by %0.3f ns",
+                     irq === 1'b1 ? $sformatf("at %0.3f ns", irq_rise) : "not", handshake, least, most));
+    else begin
+      if (irq_rise - handshake < response_least[mode()])
+        response_least[mode()] = irq_rise - handshake;
+      if (irq_rise - handshake > response_most[mode()])
+        response_most[mode()] = irq_rise - handshake;
+      response_samples[mode()]++;
+    end
+  endtask
+
+  // error responses given one at a time to a clear bit 7 that is enabled, at ten phases of apb_clk
+  task automatic response_latency(int port, int samples);
+    real handshake;
+    int given;
+    int errors;
+    error_chance = 8'hFF;
+    send_accepted(port, (samples + 5) / 6);
+    if (!model_enable[7])
+      irq_write(REG_IRQ_ENABLE, {23'h0, model_enable | 9'h080});
+    given = 0;
+    errors = axi_error_count;
+    while (given < samples && response_due.size() > 0) begin
+      wait_edges(3, 3 * given % 10 + 1);
+      if (response_code[0] != 2'b00) begin
+        irq_expect(IRQ_FREE, "");
+        release_response(handshake);
+        measure_response(handshake);
+        model_status[7] = 1'b1;
+        irq_expect_level();
+        irq_write(REG_IRQ_STATUS, 32'h080);
+        given++;
+      end else
+        release_response(handshake);
+    end
+    irq_expect(IRQ_FREE, "");
+    responses_allowed = response_due.size();
+    wait (responses_allowed == 0);
+    #(7 * core_period() + 2 * APB_PERIOD);
+    read_status();
+    irq_follow();
+    if (model_status[7])
+      irq_write(REG_IRQ_STATUS, 32'h080);
+    expect_register(REG_AXI_ERRORS, event_base[7] + axi_error_count - errors, "after the error responses given");
+    take_event_base();
+  endtask
+
+  task automatic send_drop(int port, int fault, bit error);
+    build_frame(STRANGER_GROUP, STRANGER_UDP_PORT, 1, 0, 1, fault);
+    add_frame(port, error);
+    start_send(port, 1, 1, PACE_BACK_TO_BACK);
+    wait_written(20);
+  endtask
+
+  // all bits clear and the counters taken as the base, then bit 6 set by a frame without a flow
+  task automatic restart_bits(bit [8:0] enable);
+    read_status();
+    if (model_status != 9'h000)
+      irq_write(REG_IRQ_STATUS, {23'h0, model_status});
+    take_event_base();
+    irq_write(REG_IRQ_ENABLE, {23'h0, enable});
+    irq_expect(IRQ_FREE, "");
+    send_drop(0, FRAME_VIDEO, 1'b0);
+    check_bits(9'h040, 1'b0);
+    irq_follow();
+  endtask
+
+  task automatic wait_mid_frame(int port);
+    real limit;
+    limit = $realtime + 2000.0;
+    while (!(in_frame[port] && !frame_start[port]) && $realtime < limit)
+      @(posedge mac_clk);
+    if (!(in_frame[port] && !frame_start[port]))
+      fail($sformatf("rx%0d never was in the middle of a frame", port));
+    wait_edges(2, 3);
+  endtask
+
   // command interpreter
 
   int variant = -1;
@@ -1569,23 +2161,8 @@
           for (int port = 0; port < 2; port++) begin
             int count;
             count = port == 0 ? int'(a) : int'(b);
-            if (count > 0) begin
-              wait (!send_busy[port]);
-              send_first[port] = port_position[port];
-              send_frames[port] = count;
-              send_repeat[port] = int'(c);
-              send_pacing[port] = int'(x[3:0]);
-              sent_frames[port] = 0;
-              sent_rounds[port] = 0;
-              beat_index[port] = port_position[port];
-              in_frame[port] = 1'b0;
-              idle_cycles[port] = 0;
-              if (line_next[port] < $realtime)
-                line_next[port] = $realtime;
-              scheduled[port] = line_next[port];
-              port_position[port] = skip_frames(port, port_position[port], count);
-              send_busy[port] = 1'b1;
-            end
+            if (count > 0)
+              start_send(port, count, int'(c), int'(x[3:0]));
           end
           if (!x[4]) begin
             if (a > 0)
@@ -1734,6 +2311,502 @@
     end
   endtask
 
+  int event_bit [8] = '{0, 1, 2, 3, 4, 5, 6, 6};
+  int event_port [8] = '{0, 0, 0, 1, 1, 1, 0, 1};
+  bit reset_checked = 1'b0;
+
+  task automatic run_interrupt();
+    bit [31:0] data;
+    bit [31:0] status;
+    bit [31:0] count_before;
+    bit [31:0] count_after;
+    bit [31:0] count_last;
+    real handshake;
+    int errors;
+    int set_after;
+    int clear_before;
+    int either;
+    int clears;
+    int remaining;
+
+    allowed_sets = 64'h1;
+
+    // power-up with all resets asserted and apb_clk starting only during them
+    phase = 1;
+    apb_running = 1'b0;
+    core_fall = $realtime;
+    mac_fall = $realtime;
+    fab_fall = $realtime;
+    #100.0;
+    apb_running = 1'b1;
+    wait_edges(4, 4);
+    irq_known = 1'b1;
+    irq_expect(IRQ_LOW, "from the fourth apb_clk edge of power-up");
+    #(200.137 - $realtime);
+    rst_core_n = 1'b1;
+    rst_mac_n = 1'b1;
+    rst_fab_n = 1'b1;
+    rst_apb_n = 1'b1;
+    core_rise = $realtime;
+    apb_rise = $realtime;
+    irq_expect_level();
+    wait_init_bit();
+    expect_register(REG_ID, ID_VALUE, "");
+    check_bits(9'h000, 1'b1);
+    expect_register(REG_IRQ_ENABLE, 32'h0, "after power-up");
+
+    // reads and writes of both registers
+    phase = 2;
+    expect_register(REG_IRQ_STATUS, 32'h100, "in a second read");
+    irq_write(REG_IRQ_STATUS, 32'h0);
+    expect_register(REG_IRQ_STATUS, 32'h100, "after a write of 0");
+    irq_write(REG_IRQ_STATUS, 32'hFFFF_FE00);
+    expect_register(REG_IRQ_STATUS, 32'h100, "after a write of ones to its undefined bits");
+    for (int offset = 1; offset < 4; offset++) begin
+      apb_write(REG_IRQ_STATUS + offset, 32'h1FF);
+      apb_write(REG_IRQ_ENABLE + offset, 32'h1FF);
+      expect_register(REG_IRQ_STATUS + offset, 32'h0, "at a misaligned address");
+      expect_register(REG_IRQ_ENABLE + offset, 32'h0, "at a misaligned address");
+    end
+    expect_register(REG_IRQ_STATUS, 32'h100, "after writes to misaligned addresses");
+    expect_register(REG_IRQ_ENABLE, 32'h0, "after writes to misaligned addresses");
+    irq_write(REG_IRQ_ENABLE, 32'hFFFF_FEFF);
+    expect_register(REG_IRQ_ENABLE, 32'h0FF, "after a write of 0xFFFFFEFF");
+    #(core_period() + 40.0);
+    irq_write(REG_IRQ_ENABLE, 32'h1FF);
+    expect_register(REG_IRQ_STATUS, 32'h100, "in a third read");
+    irq_write(REG_IRQ_ENABLE, 32'h0FF);
+    irq_write(REG_IRQ_ENABLE, 32'h100);
+    irq_write(REG_IRQ_STATUS, 32'h100);
+    expect_register(REG_IRQ_STATUS, 32'h0, "after a write of 1 to its set bit");
+    irq_write(REG_IRQ_STATUS, 32'h1FF);
+    expect_register(REG_IRQ_STATUS, 32'h0, "after a write of ones to clear bits");
+    irq_write(REG_IRQ_ENABLE, 32'h0);
+
+    // each drop alone on its port, first with every other bit enabled, then with its own
+    phase = 3;
+    install_flow();
+    apb_write(REG_CTRL, 32'h3);
+    take_event_base();
+    for (int index = 0; index < 8; index++) begin
+      int bit_number;
+      bit_number = event_bit[index];
+      irq_write(REG_IRQ_ENABLE, 32'h1FF & ~(32'h1 << bit_number));
+      for (int round = 0; round < 2; round++) begin
+        if (bit_number == 6)
+          build_frame(STRANGER_GROUP, STRANGER_UDP_PORT, 1, 0, 1, FRAME_VIDEO);
+        else
+          build_frame(STRANGER_GROUP, STRANGER_UDP_PORT, 1, 0, 1,
+                      bit_number % 3 == 0 ? FRAME_FORMAT : (bit_number % 3 == 2 ? FRAME_LENGTH : FRAME_VIDEO));
+        add_frame(event_port[index], bit_number % 3 == 1 && bit_number < 6);
+        start_send(event_port[index], 1, 1, PACE_BACK_TO_BACK);
+        if (round == 0)
+          watch_event(bit_number, 5000.0);
+        else
+          irq_expect(IRQ_FREE, "");
+        wait_written(20);
+        check_bits(9'h1 << bit_number, 1'b0);
+        if (round == 0)
+          irq_write(REG_IRQ_ENABLE, 32'h1 << bit_number);
+        else
+          irq_follow();
+        irq_write(REG_IRQ_STATUS, 32'h1 << bit_number);
+        take_event_base();
+      end
+    end
+
+    // responses: OKAY ones set nothing, and an error one sets bit 7 whatever the enable holds
+    phase = 4;
+    irq_write(REG_IRQ_ENABLE, 32'h17F);
+    error_chance = 8'h00;
+    send_accepted(0, 1);
+    responses_allowed = response_due.size();
+    wait (responses_allowed == 0);
+    #(7 * core_period() + 2 * APB_PERIOD);
+    check_bits(9'h000, 1'b0);
+    take_event_base();
+    error_chance = 8'hFF;
+    send_accepted(1, 1);
+    while (response_due.size() > 1 && response_code[0] == 2'b00)
+      release_response(handshake);
+    release_response(handshake);
+    #(7 * core_period() + 2 * APB_PERIOD);
+    check_bits(9'h080, 1'b0);
+    irq_write(REG_IRQ_ENABLE, 32'h080);
+    irq_write(REG_IRQ_STATUS, 32'h080);
+    take_event_base();
+
+    // several error responses back to back
+    errors = axi_error_count;
+    irq_expect(IRQ_FREE, "");
+    responses_allowed = response_due.size();
+    wait (responses_allowed == 0);
+    #(7 * core_period() + 2 * APB_PERIOD);
+    check_bits(9'h080, 1'b0);
+    expect_register(REG_AXI_ERRORS, event_base[7] + axi_error_count - errors, "after error responses back to back");
+    irq_follow();
+    irq_write(REG_IRQ_STATUS, 32'h080);
+    take_event_base();
+    response_latency(0, 10);
+
+    // A clearing write against a stream of format drops that ends before, during or after it. The
+    // bit must end set when the counter moved after the write, and clear when it did not move after
+    // the read before the write. Between the two reads either outcome is allowed.
+    phase = 5;
+    irq_write(REG_IRQ_ENABLE, 32'h008);
+    set_after = 0;
+    clear_before = 0;
+    either = 0;
+    for (int trial = 0; trial < 24; trial++) begin
+      for (int frame = 0; frame < 48; frame++) begin
+        build_frame(STRANGER_GROUP, STRANGER_UDP_PORT, 1, 0, 1, FRAME_FORMAT);
+        add_frame(1, 1'b0);
+      end
+      irq_expect(IRQ_FREE, "");
+      start_send(1, 48, 1, PACE_BACK_TO_BACK);
+      #(trial * 15.0);
+      apb_read(event_counter[3], count_before);
+      apb_write(REG_IRQ_STATUS, 32'h008);
+      apb_read(event_counter[3], count_after);
+      wait_written(20);
+      apb_read(event_counter[3], count_last);
+      read_status();
+      if (model_status != (model_status & 9'h008))
+        fail($sformatf("IRQ_STATUS reads 0x%03h after a stream of format drops on port 1", model_status));
+      if (count_after != count_last) begin
+        set_after++;
+        if (!model_status[3])
+          fail("FORMAT_DROPS of port 1 counted after the clearing write, and IRQ_STATUS bit 3 ended clear");
+      end else if (count_before == count_last) begin
+        clear_before++;
+        if (model_status[3])
+          fail({"FORMAT_DROPS of port 1 did not count after the read before the clearing write, ",
+                "and IRQ_STATUS bit 3 ended set"});
+      end else
+        either++;
+      irq_follow();
+      if (model_status[3])
+        irq_write(REG_IRQ_STATUS, 32'h008);
+    end
+    $display("interrupt: clearing write against a stream of format drops, %0d trials: %0d with a drop after it,",
+             set_after + clear_before + either, set_after, " %0d with none after the read before it, %0d free",
+             clear_before, either);
+    if (set_after == 0 || clear_before == 0)
+      fail("the clearing writes did not meet both ends of the stream");
+    take_event_base();
+
+    // apb reset alone at its minimum length, with a format drop during it and an access right after it
+    phase = 6;
+    restart_bits(9'h048);
+    build_frame(STRANGER_GROUP, STRANGER_UDP_PORT, 1, 0, 1, FRAME_FORMAT);
+    add_frame(1, 1'b0);
+    reset_checked = 1'b0;
+    fork
+      begin
+        wait (!rst_apb_n);
+        irq_expect(IRQ_FREE, "");
+        start_send(1, 1, 1, PACE_BACK_TO_BACK);
+        wait_edges(4, 5);
+        @(negedge apb_clk);
+        if (irq !== 1'b0)
+          fail("irq not low at the fifth apb_clk edge after rst_apb_n fell");
+        reset_checked = 1'b1;
+      end
+    join_none
+    apply_resets(4'h8, 0.0, 32'h0004_0000, 1'b0, 1'b0, 1'b1, REG_IRQ_STATUS);
+    wait (!apb_busy);
+    wait (reset_checked);
+    if (apb_result_irq !== 1'b1)
+      fail("irq did not show the level before the first access after the APB reset completed");
+    wait_written(20);
+    check_bits(9'h048, 1'b0);
+    expect_register(REG_IRQ_ENABLE, 32'h048, "after the APB reset");
+    irq_expect_level();
+
+    // apb reset in each apb_clk cycle of a write to either register: the write takes effect or not
+    for (int cycle = 0; cycle < 9; cycle++) begin
+      for (int target = 0; target < 2; target++) begin
+        if (model_status != 9'h040)
+          restart_bits(9'h040);
+        if (model_enable != 9'h040)
+          irq_write(REG_IRQ_ENABLE, 32'h040);
+        irq_expect(IRQ_FREE, "");
+        fork
+          apb_transfer(1'b1, target == 0 ? REG_IRQ_STATUS : REG_IRQ_ENABLE, target == 0 ? 32'h040 : 32'h000, 1'b0);
+        join_none
+        @(posedge apb_psel);
+        #(cycle * APB_PERIOD + 0.137);
+        resets_active++;
+        pulse(3, 0.0, 4 * APB_PERIOD);
+        wait (!apb_busy);
+        apb_read(REG_IRQ_STATUS, status);
+        apb_read(REG_IRQ_ENABLE, data);
+        if (target == 0 && (!(status == 32'h040 || status == 32'h000) || data != 32'h040))
+          fail($sformatf("IRQ_STATUS 0x%03h and IRQ_ENABLE 0x%03h after an APB reset in cycle %0d of a write %s",
+                         status, data, cycle, "of 0x040 to IRQ_STATUS"));
+        if (target == 1 && (status != 32'h040 || !(data == 32'h040 || data == 32'h000)))
+          fail($sformatf("IRQ_STATUS 0x%03h and IRQ_ENABLE 0x%03h after an APB reset in cycle %0d of a write %s",
+                         status, data, cycle, "of 0 to IRQ_ENABLE"));
+        model_status = status[8:0];
+        model_enable = data[8:0];
+        irq_follow();
+      end
+    end
+
+    // mac reset alone in mid-frame on both ports, with irq high throughout
+    phase = 7;
+    restart_bits(9'h07F);
+    for (int port = 0; port < 2; port++) begin
+      build_frame(STRANGER_GROUP, STRANGER_UDP_PORT, 1, 0, 300, FRAME_VIDEO);
+      add_frame(port, 1'b0);
+      start_send(port, 1, 1, PACE_RANDOM);
+    end
+    wait_mid_frame(0);
+    apply_resets(4'h2, 0.0, 32'h0000_0004, 1'b0, 1'b0, 1'b1, REG_IRQ_STATUS);
+    wait (!apb_busy);
+    wait_written(20);
+    check_bits(9'h040, 1'b0);
+    irq_expect_level();
+
+    // fab reset alone while error responses are given, with irq high throughout
+    phase = 8;
+    restart_bits(9'h0C0);
+    errors = axi_error_count;
+    error_chance = 8'hFF;
+    for (int trial = 0; trial < 3; trial++) begin
+      send_accepted(trial % 2, 1);
+      responses_allowed = -1;
+      reset_checked = 1'b0;
+      fork
+        begin
+          wait (!rst_fab_n);
+          wait_edges(3, 2);
+          @(negedge fab_clk);
+          if (axi_bready !== 1'b1)
+            fail("axi_bready fell before the third fab_clk edge after rst_fab_n fell");
+          wait_edges(3, 2);
+          @(negedge fab_clk);
+          if (axi_bready !== 1'b0)
+            fail("axi_bready still high after the fourth fab_clk edge after rst_fab_n fell");
+          reset_checked = 1'b1;
+        end
+      join_none
+      #(trial * 2.3);
+      apply_resets(4'h4, 0.0, 32'h0000_0400, 1'b0, 1'b0, 1'b1, REG_IRQ_STATUS);
+      wait (!apb_busy);
+      wait (reset_checked);
+      responses_allowed = 0;
+      #(7 * core_period() + 2 * APB_PERIOD);
+      check_bits(9'h040, 1'b0);
+      expect_register(REG_AXI_ERRORS, event_base[7] + axi_error_count - errors, "after a fab reset");
+      irq_expect_level();
+    end
+
+    // core reset alone with irq high, frames in flight and responses taken during it
+    phase = 9;
+    restart_bits(9'h040);
+    send_accepted(0, 1);
+    build_frame(STRANGER_GROUP, STRANGER_UDP_PORT, 1, 0, 300, FRAME_VIDEO);
+    add_frame(1, 1'b0);
+    start_send(1, 1, 1, PACE_RANDOM);
+    reset_checked = 1'b0;
+    fork
+      begin
+        wait (!rst_core_n);
+        irq_expect(IRQ_FREE, "");
+        fork
+          begin
+            #20.0;
+            responses_allowed = -1;
+          end
+        join_none
+        wait_edges(4, 4);
+        model_status = 9'h000;
+        model_enable = 9'h000;
+        irq_expect(IRQ_LOW, "from the fourth apb_clk edge after rst_core_n fell, with IRQ_ENABLE cleared");
+        reset_checked = 1'b1;
+      end
+    join_none
+    wait_mid_frame(1);
+    apply_resets(4'h1, 300.0, 32'h0, 1'b0, 1'b0, 1'b1, REG_IRQ_STATUS);
+    wait (!apb_busy);
+    wait (reset_checked);
+    if (response_due.size() != 0)
+      fail("error responses held for the core reset were not all taken during it");
+    responses_allowed = 0;
+    event_base = '{8{32'h0}};
+    wait_init_bit();
+    expect_register(REG_IRQ_ENABLE, 32'h0, "after the core reset");
+    wait_written(20);
+    check_bits(9'h000, 1'b1);
+    expect_register(REG_AXI_ERRORS, 32'h0, "after error responses taken during the core reset");
+    irq_write(REG_IRQ_ENABLE, 32'h100);
+    irq_write(REG_IRQ_ENABLE, 32'h000);
+
+    // core reset in each apb_clk cycle of a write to IRQ_ENABLE: the write takes effect or not
+    for (int cycle = 0; cycle < 8; cycle++) begin
+      irq_expect(IRQ_FREE, "");
+      fork
+        apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h1FF, 1'b0);
+      join_none
+      @(posedge apb_psel);
+      #(cycle * APB_PERIOD + 0.137);
+      resets_active++;
+      pulse(0, 0.0, 10.0);
+      wait (!apb_busy);
+      wait_init_bit();
+      apb_read(REG_IRQ_ENABLE, data);
+      if (data != 32'h0 && data != 32'h1FF)
+        fail($sformatf("IRQ_ENABLE reads 0x%08h after a core reset in cycle %0d of a write of 0x1FF", data, cycle));
+      model_enable = data[8:0];
+      check_bits(9'h000, 1'b1);
+      irq_follow();
+      if (model_enable != 9'h000)
+        irq_write(REG_IRQ_ENABLE, 32'h000);
+    end
+
+    // core reset with irq high and apb_clk stopped: irq keeps its value until apb_clk runs again
+    phase = 10;
+    irq_write(REG_IRQ_ENABLE, 32'h100);
+    apb_running = 1'b0;
+    #(2 * APB_PERIOD + 0.137);
+    irq_expect(IRQ_FREE, "");
+    resets_active++;
+    fork
+      pulse(0, 0.0, 300.0);
+    join_none
+    #100.0;
+    if (irq !== 1'b1)
+      fail("irq changed while apb_clk was stopped in a core reset");
+    apb_running = 1'b1;
+    wait_edges(4, 4);
+    model_status = 9'h000;
+    model_enable = 9'h000;
+    irq_expect(IRQ_LOW, "from the fourth apb_clk edge received in a core reset, with IRQ_ENABLE cleared");
+    wait (resets_active == 0);
+    wait_init_bit();
+    expect_register(REG_IRQ_ENABLE, 32'h0, "after the core reset with apb_clk stopped");
+    check_bits(9'h000, 1'b1);
+
+    // all four resets together at their minimum lengths, with irq high
+    phase = 11;
+    irq_write(REG_IRQ_ENABLE, 32'h100);
+    reset_checked = 1'b0;
+    fork
+      begin
+        wait (!rst_core_n);
+        irq_expect(IRQ_FREE, "");
+        wait_edges(4, 4);
+        model_status = 9'h000;
+        model_enable = 9'h000;
+        irq_expect(IRQ_LOW, "from the fourth apb_clk edge after rst_core_n fell with the other resets");
+        reset_checked = 1'b1;
+      end
+    join_none
+    apply_resets(4'hF, 10.0, 32'h0004_0404, 1'b1, 1'b0, 1'b1, REG_IRQ_STATUS);
+    wait (!apb_busy);
+    wait (reset_checked);
+    wait_init_bit();
+    expect_register(REG_IRQ_ENABLE, 32'h0, "after all resets");
+    check_bits(9'h000, 1'b1);
+    irq_write(REG_IRQ_ENABLE, 32'h100);
+    irq_write(REG_IRQ_STATUS, 32'h100);
+    irq_write(REG_IRQ_ENABLE, 32'h000);
+
+    // lite: the SerDes clock, the PLL stopped and port 0 alone
+    phase = 12;
+    install_flow();
+    apb_poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, 20);
+    core_clk_sel = 1'b1;
+    apb_poll(REG_STATUS, STATUS_CLOCK_SELECT, STATUS_CLOCK_SELECT, 20);
+    #50.0;
+    pll_running = 1'b0;
+    #100.0;
+    apb_write(REG_CTRL, 32'h1);
+    irq_write(REG_IRQ_ENABLE, 32'h07E);
+    send_drop(0, FRAME_FORMAT, 1'b0);
+    check_bits(9'h001, 1'b0);
+    irq_write(REG_IRQ_ENABLE, 32'h001);
+    irq_write(REG_IRQ_STATUS, 32'h001);
+    irq_write(REG_IRQ_ENABLE, 32'h000);
+    take_event_base();
+    response_latency(0, 10);
+
+    // pairs of error responses back to back, at several phases: in lite some pairs fall in one core
+    // cycle, and AXI_ERRORS then counts by two in that cycle
+    irq_write(REG_IRQ_ENABLE, 32'h000);
+    send_accepted(0, 4);
+    for (int pair = 0; pair < 12; pair++) begin
+      wait_edges(3, pair % 5 + 1);
+      responses_allowed = 2;
+      wait (responses_allowed == 0);
+      #(7 * core_period() + 2 * APB_PERIOD);
+      check_bits(9'h080, 1'b0);
+      irq_write(REG_IRQ_STATUS, 32'h080);
+      apb_read(REG_AXI_ERRORS, data);
+      event_base[7] = data;
+    end
+
+    // In lite fab_clk is faster than the core clock, so error responses back to back count in every
+    // core cycle, and each clearing write of bit 7 meets an event in its own cycle. The bit and irq
+    // must stay set, and end set because responses still came after the last write.
+    phase = 13;
+    error_chance = 8'hFF;
+    errors = axi_error_count;
+    irq_write(REG_IRQ_ENABLE, 32'h080);
+    send_accepted(0, 360);
+    irq_expect(IRQ_FREE, "");
+    responses_allowed = -1;
+    while (irq !== 1'b1 && response_due.size() > 0)
+      @(negedge apb_clk);
+    model_status = 9'h080;
+    irq_expect(IRQ_HIGH, "while error responses count in every core cycle and IRQ_STATUS bit 7 is cleared");
+    clears = 0;
+    while (response_due.size() > 300) begin
+      apb_write(REG_IRQ_STATUS, 32'h080);
+      clears++;
+      if (clears % 4 == 0) begin
+        apb_read(REG_IRQ_STATUS, status);
+        if (!status[7])
+          fail("IRQ_STATUS bit 7 read clear while error responses counted in every core cycle");
+      end
+    end
+    remaining = response_due.size();
+    wait (response_due.size() == 0);
+    #(7 * core_period() + 2 * APB_PERIOD);
+    expect_register(REG_IRQ_STATUS, 32'h080, "after error responses that went on after the last clearing write");
+    expect_register(REG_AXI_ERRORS, event_base[7] + axi_error_count - errors, "after the stream of error responses");
+    $display("interrupt: %0d clearing writes of bit 7 met error responses in every core cycle, %0d responses %s",
+             clears, remaining, "after the last");
+    if (clears < 16)
+      fail($sformatf("only %0d clearing writes met the stream of error responses", clears));
+    irq_write(REG_IRQ_STATUS, 32'h080);
+
+    // end of the run: every expected write made, and bit 8 set only once after each core reset
+    phase = 14;
+    responses_allowed = -1;
+    wait_quiet(16, 20);
+    check_memory_set(0);
+    check_burst_set(0);
+    check_only(64'h1);
+    expect_register(REG_IRQ_STATUS, 32'h0, "at the end of the run");
+    for (int index = 0; index < 2; index++) begin
+      string name;
+      real period;
+      name = index == 0 ? "full" : "lite";
+      period = index == 0 ? pll_period : SERDES_PERIOD;
+      if (response_samples[index] == 0 || enable_samples[index] == 0 || falls_by_ready[index] == 0)
+        fail($sformatf("irq latency not measured in %s", name));
+      $display("LATENCY irq %s rise after an error response %0.2f to %0.2f ns (%0d measured), %s %0.2f and at most %0.2f ns",
+               name, response_least[index], response_most[index], response_samples[index], "window over",
+               5 * period + 10.0, 7 * period + 30.0);
+      $display("LATENCY irq %s rise after PREADY of a write that enables a set bit %0.2f to %0.2f ns (%0d measured), %s %0.2f ns",
+               name, enable_least[index], enable_most[index], enable_samples[index], "at most", period + 30.0);
+      $display("LATENCY irq %s low in the PREADY cycle of each of %0d writes that left no enabled bit set", name,
+               falls_by_ready[index]);
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
@@ -1751,17 +2824,27 @@
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%f", pll_period))
       $display("core_pll_clk period %0.4f ns", pll_period);
-    load_vectors();
+    if (test_name == "interrupt") begin
+      watchdog_ns = INTERRUPT_WATCHDOG_NS;
+      $display("test %s: frames and expected writes built by the testbench", test_name);
+    end else begin
+      load_vectors();
+      if (error_count == 0) begin
+        watchdog_ns = commands[0][63:32] * 1000.0;
+        $display("test %s: %0d commands, %0d and %0d beats, %0d memory lines, %0d bursts", test_name,
+                 command_count, beat_count[0], beat_count[1], memory_line_count, burst_line_count);
+      end
+    end
     if (error_count == 0) begin
-      watchdog_ns = commands[0][63:32] * 1000.0;
-      $display("test %s: %0d commands, %0d and %0d beats, %0d memory lines, %0d bursts", test_name,
-               command_count, beat_count[0], beat_count[1], memory_line_count, burst_line_count);
       fork
         begin
           #(watchdog_ns);
           fail($sformatf("watchdog: run still going after %0.0f us", watchdog_ns / 1000.0));
         end
-        run_commands();
+        if (test_name == "interrupt")
+          run_interrupt();
+        else
+          run_commands();
       join_any
     end
     latency_report();
