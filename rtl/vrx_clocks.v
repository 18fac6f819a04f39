module vrx_clocks (
  input  core_pll_clk,
  input  serdes_clk,
  input  core_clk_sel,
  input  mac_clk,
  input  fab_clk,
  input  apb_clk,
  input  scan_clk,
  input  test_mode,
  input  rst_core_n,
  input  rst_mac_n,
  input  rst_fab_n,
  input  rst_apb_n,
  output core_clock,
  output mac_clock,
  output fab_clock,
  output apb_clock,
  output core_reset_root,
  output mac_reset_root,
  output fab_reset_root,
  output apb_reset_root
);

  wire test_mode_n;
  wire pll_clock_n;
  wire serdes_clock_n;
  wire pll_stage0_n;
  wire pll_enable;
  wire serdes_stage0_n;
  wire serdes_enable;
  wire pll_request;
  wire serdes_request;
  wire pll_enable_gated;
  wire serdes_enable_gated;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // glitch-free core clock mux
  assign pll_request = ~core_clk_sel & ~serdes_enable;
  assign serdes_request = core_clk_sel & ~pll_enable;

  // the select flops are cleared asynchronously so that a reset with the pll
  // stopped still leaves both enables off; they are kept out of the scan chains
  DFFASRHQNx1_ASAP7_75t_R u_pll_select0 (
    .CLK    (core_pll_clk),
    .D      (pll_request),
    .RESETN (rst_core_n),
    .SETN   (1'b1),
    .QN     (pll_stage0_n)
  );

  INVx1_ASAP7_75t_R u_pll_clock_inv (
    .A (core_pll_clk),
    .Y (pll_clock_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_pll_select1 (
    .CLK    (pll_clock_n),
    .D      (pll_stage0_n),
    .RESETN (1'b1),
    .SETN   (rst_core_n),
    .QN     (pll_enable)
  );

  DFFASRHQNx1_ASAP7_75t_R u_serdes_select0 (
    .CLK    (serdes_clk),
    .D      (serdes_request),
    .RESETN (rst_core_n),
    .SETN   (1'b1),
    .QN     (serdes_stage0_n)
  );

  INVx1_ASAP7_75t_R u_serdes_clock_inv (
    .A (serdes_clk),
    .Y (serdes_clock_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_serdes_select1 (
    .CLK    (serdes_clock_n),
    .D      (serdes_stage0_n),
    .RESETN (1'b1),
    .SETN   (rst_core_n),
    .QN     (serdes_enable)
  );

  AND2x2_ASAP7_75t_R u_pll_enable_gate (
    .A (pll_enable),
    .B (test_mode_n),
    .Y (pll_enable_gated)
  );

  AND2x2_ASAP7_75t_R u_serdes_enable_gate (
    .A (serdes_enable),
    .B (test_mode_n),
    .Y (serdes_enable_gated)
  );

  // scan_clk enters at the output stage, so shift never passes the handshake
  AO222x2_ASAP7_75t_R u_core_mux (
    .A1 (core_pll_clk),
    .A2 (pll_enable_gated),
    .B1 (serdes_clk),
    .B2 (serdes_enable_gated),
    .C1 (scan_clk),
    .C2 (test_mode),
    .Y  (core_clock)
  );

  // test muxes
  AO22x2_ASAP7_75t_R u_mac_mux (
    .A1 (mac_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (mac_clock)
  );

  AO22x2_ASAP7_75t_R u_fab_mux (
    .A1 (fab_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (fab_clock)
  );

  AO22x2_ASAP7_75t_R u_apb_mux (
    .A1 (apb_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (apb_clock)
  );

  // core reset synchronizer
  // asserted at once, even with core_clock stopped, and released on the fourth
  // core_clock edge; stages alternate clear and set because the cell has only QN
  wire core_stage0_n;
  wire core_stage1_n;
  wire core_stage2_n;
  wire core_stage3_n;

  DFFASRHQNx1_ASAP7_75t_R u_core_reset_sync0 (
    .CLK    (core_clock),
    .D      (1'b1),
    .RESETN (rst_core_n),
    .SETN   (1'b1),
    .QN     (core_stage0_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_core_reset_sync1 (
    .CLK    (core_clock),
    .D      (core_stage0_n),
    .RESETN (1'b1),
    .SETN   (rst_core_n),
    .QN     (core_stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_core_reset_sync2 (
    .CLK    (core_clock),
    .D      (core_stage1_n),
    .RESETN (rst_core_n),
    .SETN   (1'b1),
    .QN     (core_stage2_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_core_reset_sync3 (
    .CLK    (core_clock),
    .D      (core_stage2_n),
    .RESETN (1'b1),
    .SETN   (rst_core_n),
    .QN     (core_stage3_n)
  );

  assign core_reset_root = ~core_stage3_n;

  // reset synchronizers of the other domains
  wire mac_reset_n;
  wire fab_reset_n;
  wire apb_reset_n;

  vrx_sync u_mac_reset_sync (
    .clock    (mac_clock),
    .reset    (1'b0),
    .data_in  (rst_mac_n),
    .data_out (mac_reset_n)
  );

  vrx_sync u_fab_reset_sync (
    .clock    (fab_clock),
    .reset    (1'b0),
    .data_in  (rst_fab_n),
    .data_out (fab_reset_n)
  );

  vrx_sync u_apb_reset_sync (
    .clock    (apb_clock),
    .reset    (1'b0),
    .data_in  (rst_apb_n),
    .data_out (apb_reset_n)
  );

  assign mac_reset_root = ~mac_reset_n;
  assign fab_reset_root = ~fab_reset_n;
  assign apb_reset_root = ~apb_reset_n;

endmodule
