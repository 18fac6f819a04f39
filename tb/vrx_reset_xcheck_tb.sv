`timescale 1ns/1ps

module vrx_reset_xcheck_tb;

  reg core_pll_clk = 1'b0;
  reg serdes_clk = 1'b0;
  reg mac_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_clk_sel = 1'b0;
  reg pll_running = 1'b1;
  reg rst_core_n = 1'b0;
  reg rst_mac_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_apb_n = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;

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

  integer errors = 0;

  always #0.339 core_pll_clk = pll_running ? ~core_pll_clk : 1'b0;
  always #0.6206 serdes_clk = ~serdes_clk;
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
    .rx0_tdata    (512'd0),
    .rx0_tkeep    (64'd0),
    .rx0_tlast    (1'b0),
    .rx0_tuser    (1'b0),
    .rx0_tvalid   (1'b0),
    .rx0_tready   (rx0_tready),
    .rx1_tdata    (512'd0),
    .rx1_tkeep    (64'd0),
    .rx1_tlast    (1'b0),
    .rx1_tuser    (1'b0),
    .rx1_tvalid   (1'b0),
    .rx1_tready   (rx1_tready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (1'b1),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (1'b1),
    .axi_bresp    (2'd0),
    .axi_bvalid   (1'b0),
    .axi_bready   (axi_bready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // the routed netlist has no core clock or core reset net by its rtl name
`ifdef VRX_NETLIST
  wire [7:0] control = {rx0_tready, rx1_tready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready,
                        apb_pready, apb_pslverr};
`else
  wire [9:0] control = {rx0_tready, rx1_tready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready,
                        apb_pready, apb_pslverr, dut.core_clock, dut.core_reset_root};
`endif

  task check_known(input [8*24-1:0] label);
    begin
      if ($isunknown(control)) begin
        $display("XCHECK ERROR %0s: control outputs %b at %0t", label, control, $time);
        errors = errors + 1;
      end
    end
  endtask

  // a read of ID, which must complete with known data within 100 apb_clk cycles
  task read_id(input [8*24-1:0] label);
    integer cycles;
    begin
      @(posedge apb_clk);
      apb_psel <= 1'b1;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      cycles = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && cycles < 100) begin
        if (apb_pready !== 1'b0) begin
          $display("XCHECK ERROR %0s: PREADY %b at %0t", label, apb_pready, $time);
          errors = errors + 1;
          cycles = 100;
        end else begin
          cycles = cycles + 1;
          @(posedge apb_clk);
        end
      end
      if (apb_pready !== 1'b1) begin
        $display("XCHECK ERROR %0s: read of ID got no PREADY by %0t", label, $time);
        errors = errors + 1;
      end else if (apb_prdata !== 32'h5652_5801 || apb_pslverr !== 1'b0) begin
        $display("XCHECK ERROR %0s: read of ID gave %h, PSLVERR %b", label, apb_prdata, apb_pslverr);
        errors = errors + 1;
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // power-up release times in ns, by default in turn 1 ns apart
  real apb_release = 50.0;
  real mac_release = 51.0;
  real fab_release = 52.0;
  real core_release = 53.0;

  // resets at their minimum lengths, then released at those times
  initial begin
    if ($value$plusargs("apb_release=%f", apb_release)) begin
    end
    if ($value$plusargs("mac_release=%f", mac_release)) begin
    end
    if ($value$plusargs("fab_release=%f", fab_release)) begin
    end
    if ($value$plusargs("core_release=%f", core_release)) begin
    end
    fork
      #(apb_release) rst_apb_n = 1'b1;
      #(mac_release) rst_mac_n = 1'b1;
      #(fab_release) rst_fab_n = 1'b1;
      #(core_release) rst_core_n = 1'b1;
    join
    #3000;
    check_known("after reset, pll");
    read_id("after reset, pll");

    // core reset with the pll stopped and the serdes side selected
    pll_running = 1'b0;
    core_clk_sel = 1'b1;
    #20 rst_core_n = 1'b0;
    #10 rst_core_n = 1'b1;
    #3000;
    check_known("after reset, serdes");
    read_id("after reset, serdes");

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

  // sampled on every fab edge once reset has acted
  always @(posedge fab_clk) begin
    if ($time > 2000 && $time < 3020) begin
      check_known("steady, pll");
    end
  end

endmodule
