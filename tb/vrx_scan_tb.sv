`timescale 1ns/1ps

module vrx_scan_tb;

  `include "scan_chains.svh"

  localparam int RANDOM_CYCLES = 2 * SCAN_LENGTH_MAX + 100;
  localparam int FLUSH_CYCLES = SCAN_LENGTH_MAX + 16;
  localparam int TOTAL_CYCLES = RANDOM_CYCLES + 3 * FLUSH_CYCLES;

  // both core sources stop and rst_core_n clears both mux enables inside the random phase
  localparam int STOP_FIRST = SCAN_LENGTH_MAX / 2;
  localparam int STOP_LAST = STOP_FIRST + 40;
  localparam int RESET_FIRST = SCAN_LENGTH_MAX + 20;
  localparam int RESET_LAST = RESET_FIRST + 30;

  reg core_pll_clk = 1'b0;
  reg serdes_clk = 1'b0;
  reg mac_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_sources_running = 1'b1;
  reg core_clk_sel = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_mac_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_apb_n = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = 16'd0;

  reg [511:0] rx0_tdata = 512'd0;
  reg [63:0]  rx0_tkeep = 64'd0;
  reg [511:0] rx1_tdata = 512'd0;
  reg [63:0]  rx1_tkeep = 64'd0;
  reg [3:0]   rx_control = 4'd0;
  reg [3:0]   rx_other = 4'd0;
  reg [2:0]   axi_inputs = 3'd0;
  reg [1:0]   axi_bresp = 2'd0;
  reg [2:0]   apb_control = 3'd0;
  reg [11:0]  apb_paddr = 12'd0;
  reg [31:0]  apb_pwdata = 32'd0;

  wire        rx0_tready;
  wire        rx1_tready;
  wire [31:0] axi_awaddr;
  wire [7:0]  axi_awlen;
  wire [2:0]  axi_awsize;
  wire [1:0]  axi_awburst;
  wire        axi_awvalid;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire        axi_wlast;
  wire        axi_wvalid;
  wire        axi_bready;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  // functional clocks at their own periods, scan clock at the shift period
  always #0.339 core_pll_clk = core_sources_running ? ~core_pll_clk : 1'b0;
  always #0.6206 serdes_clk = core_sources_running ? ~serdes_clk : 1'b0;
  always #1.5515 mac_clk = ~mac_clk;
  always #0.5 fab_clk = ~fab_clk;
  always #5 apb_clk = ~apb_clk;

  vrx_top dut (
    .core_pll_clk (core_pll_clk),
    .serdes_clk   (serdes_clk),
    .core_clk_sel (core_clk_sel),
    .mac_clk      (mac_clk),
    .fab_clk      (fab_clk),
    .apb_clk      (apb_clk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_mac_n    (rst_mac_n),
    .rst_fab_n    (rst_fab_n),
    .rst_apb_n    (rst_apb_n),
    .rx0_tdata    (rx0_tdata),
    .rx0_tkeep    (rx0_tkeep),
    .rx0_tlast    (rx_control[0]),
    .rx0_tuser    (rx_control[1]),
    .rx0_tvalid   (rx_control[2]),
    .rx0_tready   (rx0_tready),
    .rx1_tdata    (rx1_tdata),
    .rx1_tkeep    (rx1_tkeep),
    .rx1_tlast    (rx_other[0]),
    .rx1_tuser    (rx_other[1]),
    .rx1_tvalid   (rx_other[2]),
    .rx1_tready   (rx1_tready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_inputs[0]),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_inputs[1]),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_inputs[2]),
    .axi_bready   (axi_bready),
    .apb_psel     (apb_control[0]),
    .apb_penable  (apb_control[1]),
    .apb_pwrite   (apb_control[2]),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // xorshift generator, so that a seed gives the same patterns in every simulator
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // bit shifted into chain i on scan_clk rising edge n
  bit history [SCAN_CHAINS][TOTAL_CYCLES + 1];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int unknowns [SCAN_CHAINS];
  int first_miss [SCAN_CHAINS];
  int cycle = 0;
  bit done = 1'b0;

  function automatic bit [15:0] pattern_bits(input int edge_number);
    longint unsigned word;
    if (edge_number <= RANDOM_CYCLES) begin
      word = next_random();
      return word[15:0];
    end else if (edge_number <= RANDOM_CYCLES + FLUSH_CYCLES) begin
      return 16'h0000;
    end else if (edge_number <= RANDOM_CYCLES + 2 * FLUSH_CYCLES) begin
      return 16'hFFFF;
    end else begin
      return ((edge_number - RANDOM_CYCLES) % 4) < 2 ? 16'h0000 : 16'hFFFF;
    end
  endfunction

  task automatic randomize_inputs();
    longint unsigned word;
    for (int part = 0; part < 8; part++) begin
      rx0_tdata[part * 64 +: 64] = next_random();
      rx1_tdata[part * 64 +: 64] = next_random();
    end
    rx0_tkeep = next_random();
    rx1_tkeep = next_random();
    word = next_random();
    rx_control = word[3:0];
    rx_other = word[7:4];
    axi_inputs = word[10:8];
    axi_bresp = word[12:11];
    apb_control = word[15:13];
    apb_paddr = word[27:16];
    apb_pwdata = word[63:32];

    // the select changes every few cycles, so the handshake runs during shift
    if (word[30:28] == 3'd0) begin
      core_clk_sel = ~core_clk_sel;
    end
  endtask

  // compare, then drive the next bit, half a period from each rising edge
  always @(negedge scan_clk) begin
    if (cycle > 0 && cycle <= TOTAL_CYCLES) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= SCAN_LENGTH[chain]) begin
          bit expected;
          expected = history[chain][cycle - SCAN_LENGTH[chain] + 1] ^ SCAN_INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_miss[chain] = cycle;
            end
            mismatches[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknowns[chain]++;
            end
          end
        end
      end
    end

    if (cycle < TOTAL_CYCLES) begin
      bit [15:0] bits;
      bits = pattern_bits(cycle + 1);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        history[chain][cycle + 1] = bits[chain];
      end
      scan_in = bits;
      randomize_inputs();
    end else begin
      done = 1'b1;
    end

    core_sources_running = !(cycle >= STOP_FIRST && cycle < STOP_LAST);
    rst_core_n = !(cycle >= RESET_FIRST && cycle < RESET_LAST);
  end

  always @(posedge scan_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int seed;
    int failed;
    if ($value$plusargs("seed=%d", seed)) begin
      state = state ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    end
    if (state == 0) begin
      state = 1;
    end
    $display("SCAN seed %0d, %0d chains, longest %0d, %0d shift cycles", seed, SCAN_CHAINS, SCAN_LENGTH_MAX,
             TOTAL_CYCLES);

    // resets pulsed with the clocks running, then released before shift starts
    #40;
    rst_apb_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    #20;

    forever begin
      #5 scan_clk = ~scan_clk;
      if (done) begin
        break;
      end
    end

    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != TOTAL_CYCLES - SCAN_LENGTH[chain] + 1) begin
        failed++;
      end
      $display("SCAN CHAIN %2d length %4d inverted %0d compared %5d mismatches %0d unknown %0d first at cycle %0d",
               chain, SCAN_LENGTH[chain], SCAN_INVERT[chain], compared[chain], mismatches[chain], unknowns[chain],
               mismatches[chain] == 0 ? 0 : first_miss[chain]);
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
