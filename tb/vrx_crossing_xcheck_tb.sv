`timescale 1ns/1ps

module vrx_crossing_xcheck_tb;

  real side_period = 3.103;
  real core_release = 50.0;
  real side_release = 50.0;

  reg side_clock = 1'b0;
  reg pll_clock = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_side_n = 1'b0;

  initial begin
    #0.31;
    forever #(side_period / 2.0) side_clock = ~side_clock;
  end

  always #0.339 pll_clock = ~pll_clock;

  // core clock, stopped at once by the core reset and restarted two pll edges after its release
  reg [1:0] core_enable_stages = 2'b00;
  reg       core_enable = 1'b0;
  wire      core_clock = pll_clock & core_enable;

  always @(negedge pll_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_enable_stages <= 2'b00;
      core_enable <= 1'b0;
    end else begin
      core_enable_stages <= {core_enable_stages[0], 1'b1};
      core_enable <= core_enable_stages[1];
    end
  end

  // core root reset, asserted at once and released on the fourth core edge
  reg [3:0] core_root_stages = 4'b1111;
  wire      core_reset_root = core_root_stages[3];

  always @(posedge core_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_root_stages <= 4'b1111;
    end else begin
      core_root_stages <= {core_root_stages[2:0], 1'b0};
    end
  end

  // side a root reset through two flops without reset, and the unit stages of both sides
  reg  side_sync0;
  reg  side_sync1;
  reg  side_reset;
  reg  core_reset;
  wire side_reset_root = ~side_sync1;

  always @(posedge side_clock) begin
    side_sync0 <= rst_side_n;
    side_sync1 <= side_sync0;
    side_reset <= side_reset_root;
  end

  always @(posedge core_clock) begin
    core_reset <= core_reset_root;
  end

  wire a_hold;
  wire a_clear;
  wire b_hold;
  wire b_clear;

  // the ingest and register crossings have the core on side b, the tile writer's on side a
`ifdef VRX_CORE_SIDE_A
  vrx_xing_reset dut (
    .a_clock         (core_clock),
    .a_reset         (core_reset),
    .a_partner_reset (side_reset_root),
    .a_stopped       (1'b1),
    .b_clock         (side_clock),
    .b_reset         (side_reset),
    .b_partner_reset (core_reset_root),
    .b_stopped       (1'b1),
    .a_hold          (b_hold),
    .a_clear         (b_clear),
    .b_hold          (a_hold),
    .b_clear         (a_clear)
  );
`else
  vrx_xing_reset dut (
    .a_clock         (side_clock),
    .a_reset         (side_reset),
    .a_partner_reset (core_reset_root),
    .a_stopped       (1'b1),
    .b_clock         (core_clock),
    .b_reset         (core_reset),
    .b_partner_reset (side_reset_root),
    .b_stopped       (1'b1),
    .a_hold          (a_hold),
    .a_clear         (a_clear),
    .b_hold          (b_hold),
    .b_clear         (b_clear)
  );
`endif

  integer errors = 0;
  integer samples = 0;
  reg     judging = 1'b0;

  // both sides must run again within 40 periods of side a after the later release
  initial begin
    if ($value$plusargs("side_period=%f", side_period)) begin
    end
    if ($value$plusargs("core_release=%f", core_release)) begin
    end
    if ($value$plusargs("side_release=%f", side_release)) begin
    end
    fork
      #(core_release) rst_core_n = 1'b1;
      #(side_release) rst_side_n = 1'b1;
    join
    #(40 * side_period);
    judging = 1'b1;
    #(100 * side_period);
    if (a_hold !== 1'b0 || b_hold !== 1'b0) begin
      $display("CROSSING ERROR holds a %b b %b at %0t, both should be 0", a_hold, b_hold, $time);
      errors = errors + 1;
    end
    if (samples == 0) begin
      $display("CROSSING ERROR nothing judged");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("CROSSING PASS side a period %0.3f ns, core released at %0.1f ns, side a at %0.1f ns",
               side_period, core_release, side_release);
    end else begin
      $display("CROSSING FAIL %0d errors, side a period %0.3f ns, core released at %0.1f ns, side a at %0.1f ns",
               errors, side_period, core_release, side_release);
    end
    $finish;
  end

  always @(posedge side_clock) begin
    if (judging) begin
      samples = samples + 1;
      if ($isunknown({a_hold, a_clear, b_hold, b_clear}) && errors < 5) begin
        $display("CROSSING ERROR a_hold %b a_clear %b b_hold %b b_clear %b at %0t", a_hold, a_clear, b_hold,
                 b_clear, $time);
        errors = errors + 1;
      end
    end
  end

endmodule
