module reset_crossing_miter #(
  parameter MAC_RESET_MAC_EDGES = 3,
  parameter MAC_RESET_CORE_EDGES = 3,
  parameter CORE_RESET_CORE_EDGES = 3,
  parameter CORE_RESET_MAC_EDGES = 3
) (
  input mac_clock,
  input clock,
  input mac_reset_root,
  input reset_root,
  input mac_stopped,
  input core_stopped
);

  `include "registers.vh"

  // unit reset stages, as in the ingest
  reg mac_reset;
  reg reset;

  always @(posedge mac_clock) begin
    mac_reset <= mac_reset_root;
  end

  always @(posedge clock) begin
    reset <= reset_root;
  end

  // edges that sample each root reset asserted, up to its minimum length
  // a flop clocked in one solver step takes the value of the step before, so
  // an edge counts when the root was asserted in the previous step
  reg       mac_clock_last = 1'b0;
  reg       clock_last = 1'b0;
  reg       mac_root_last = 1'b1;
  reg       root_last = 1'b1;
  reg [2:0] mac_root_mac_edges = 3'd0;
  reg [2:0] mac_root_core_edges = 3'd0;
  reg [2:0] root_core_edges = 3'd0;
  reg [2:0] root_mac_edges = 3'd0;

  wire       mac_edge = mac_clock && !mac_clock_last;
  wire       core_edge = clock && !clock_last;
  wire [2:0] mac_root_mac_seen = mac_root_mac_edges + {2'd0, mac_edge && mac_root_last && mac_root_mac_edges < MAC_RESET_MAC_EDGES};
  wire [2:0] mac_root_core_seen = mac_root_core_edges + {2'd0, core_edge && mac_root_last && mac_root_core_edges < MAC_RESET_CORE_EDGES};
  wire [2:0] root_core_seen = root_core_edges + {2'd0, core_edge && root_last && root_core_edges < CORE_RESET_CORE_EDGES};
  wire [2:0] root_mac_seen = root_mac_edges + {2'd0, mac_edge && root_last && root_mac_edges < CORE_RESET_MAC_EDGES};

  always @($global_clock) begin
    mac_clock_last <= mac_clock;
    clock_last <= clock;
    mac_root_last <= mac_reset_root;
    root_last <= reset_root;
    mac_root_mac_edges <= mac_reset_root ? mac_root_mac_seen : 3'd0;
    mac_root_core_edges <= mac_reset_root ? mac_root_core_seen : 3'd0;
    root_core_edges <= reset_root ? root_core_seen : 3'd0;
    root_mac_edges <= reset_root ? root_mac_seen : 3'd0;
  end

  // assumptions
  // the clocks, both stopped inputs and the roots beyond their minimum
  // lengths are free
  initial begin
    // the first step holds the start state, so no edge falls in it
    assume (!mac_clock && !clock);
    // the integration notes assert all resets together at power-up
    assume (mac_reset_root && reset_root);
  end

  // each root stays asserted until enough edges of both clocks have sampled it
  always @(*) begin
    // rst_mac_n lasts 4 mac_clk cycles, and its synchronizer may miss the first
    if (mac_root_last && mac_root_mac_seen < MAC_RESET_MAC_EDGES) begin
      assume (mac_reset_root);
    end
    // those 3 mac_clk cycles span at least 7 core_clk edges, in lite too
    if (mac_root_last && mac_root_core_seen < MAC_RESET_CORE_EDGES) begin
      assume (mac_reset_root);
    end
    // the core root falls on the fourth core_clk edge after rst_core_n rises
    if (root_last && root_core_seen < CORE_RESET_CORE_EDGES) begin
      assume (reset_root);
    end
    // the core root lasts 12.7 ns, over 4 mac_clk periods, less a first edge lost
    if (root_last && root_mac_seen < CORE_RESET_MAC_EDGES) begin
      assume (reset_root);
    end
  end

  // both copies start in the same unknown state
  wire [3:0]               design_outputs;
  wire [3:0]               mutant_outputs;
  wire [REGISTER_BITS-1:0] design_registers;
  wire [REGISTER_BITS-1:0] mutant_registers;

  initial begin
    assume (mutant_registers == design_registers);
  end

  reset_crossing_design design (
    .a_clock         (mac_clock),
    .a_reset         (mac_reset),
    .a_partner_reset (reset_root),
    .a_stopped       (mac_stopped),
    .b_clock         (clock),
    .b_reset         (reset),
    .b_partner_reset (mac_reset_root),
    .b_stopped       (core_stopped),
    .a_hold          (design_outputs[0]),
    .a_clear         (design_outputs[1]),
    .b_hold          (design_outputs[2]),
    .b_clear         (design_outputs[3]),
    .registers       (design_registers)
  );

  reset_crossing_mutant mutant (
    .a_clock         (mac_clock),
    .a_reset         (mac_reset),
    .a_partner_reset (reset_root),
    .a_stopped       (mac_stopped),
    .b_clock         (clock),
    .b_reset         (reset),
    .b_partner_reset (mac_reset_root),
    .b_stopped       (core_stopped),
    .a_hold          (mutant_outputs[0]),
    .a_clear         (mutant_outputs[1]),
    .b_hold          (mutant_outputs[2]),
    .b_clear         (mutant_outputs[3]),
    .registers       (mutant_registers)
  );

  // outputs compared once each side has taken its first reset
  reg mac_reset_seen = 1'b0;
  reg reset_seen = 1'b0;

  always @(posedge mac_clock) begin
    if (mac_reset) begin
      mac_reset_seen <= 1'b1;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(*) begin
    if (mac_reset_seen && reset_seen) begin
      assert (mutant_outputs == design_outputs);
    end
  end

endmodule
