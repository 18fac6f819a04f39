`timescale 1ns/1ps

package vrx_gate_totals;
  int gates = 0;
  int edges = 0;
  int closed_edges = 0;
  int unknown_edges = 0;
endpackage

// every clock gate, judged against its own enable
module vrx_gate_monitor (
  input clock,
  input enable,
  input gated_clock
);

  // the gate's latch without its test enable, because every run of the bench holds test_mode at 0
  logic open_in_use;
  int closed_edges = 0;
  realtime first_closed = 0.0;

  always_latch begin
    if (!clock) begin
      open_in_use = enable;
    end
  end

  initial begin
    vrx_gate_totals::gates++;
  end

  always @(posedge gated_clock) begin
    vrx_gate_totals::edges++;
    if ($isunknown(open_in_use)) begin
      vrx_gate_totals::unknown_edges++;
    end else if (!open_in_use) begin
      vrx_gate_totals::closed_edges++;
      if (closed_edges == 0) begin
        first_closed = $realtime;
      end
      closed_edges++;
    end
  end

  final begin
    string name;
    if (closed_edges > 0) begin
      // the gate's own path, without this monitor's instance name
      name = $sformatf("%m");
      name = name.substr(0, name.len() - 16);
      $display("POOL GATE %s: %0d edges with the enable low, the first at %0.3f ns", name, closed_edges, first_closed);
      $display("POOL FAIL gated clock pulsed with its enable low in %s", name);
    end
  end

endmodule

module vrx_pool_monitor #(
  parameter BANKS = 8,
  parameter GATES = 8,
  parameter [3*GATES-1:0] GATE_BANK = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}
) (
  input             clock,
  input             reset,
  input [BANKS-1:0] access,
  input [GATES-1:0] gated_clock,
  input [BANKS-1:0] low_enable,
  input [BANKS-1:0] high_enable
);

  bit judging = 1'b0;
  int cycles = 0;
  int unknown_cycles = 0;
  logic reset_before;
  logic [BANKS-1:0] access_before;

  int cycle_edges [GATES];
  int access_edges [GATES];
  int reset_edges [GATES];
  int idle_edges [GATES];
  int missed_edges [GATES];

  int accesses [BANKS];
  int low_enables [BANKS];
  int high_enables [BANKS];
  int idle_enables [BANKS];
  int missed_enables [BANKS];
  int unknown_enables [BANKS];

  genvar gate_index;

  generate
    for (gate_index = 0; gate_index < GATES; gate_index++) begin : g_gate
      always @(posedge gated_clock[gate_index]) begin
        cycle_edges[gate_index]++;
      end
    end
  endgenerate

  // macro enable against the access one cycle before
  function automatic void judge_enable(int bank, logic enable, logic expected, ref int enables);
    if ($isunknown(enable)) begin
      unknown_enables[bank]++;
    end else if (enable) begin
      enables++;
      if (!expected) begin
        idle_enables[bank]++;
      end
    end else if (expected) begin
      missed_enables[bank]++;
    end
  endfunction

  // the gate latches access or reset while the clock is low, so a gated edge belongs to the cycle
  // that it ends, and the macros see the access one cycle later through the bank enable register.
  // access and reset are registers of this clock, sampled at the falling edge where they have settled
  always @(negedge clock) begin
    if (judging) begin
      cycles++;
      // access may still be unknown in the first cycle of a reset, which opens the gate alone
      if ($isunknown(reset_before) || (!reset_before && $isunknown(access_before))) begin
        unknown_cycles++;
      end else begin
        for (int gate = 0; gate < GATES; gate++) begin
          int bank;
          bank = GATE_BANK[3*gate +: 3];
          if (reset_before || access_before[bank] === 1'b1) begin
            if (cycle_edges[gate] == 0) begin
              missed_edges[gate]++;
            end else if (reset_before) begin
              reset_edges[gate]++;
            end else begin
              access_edges[gate]++;
            end
            if (cycle_edges[gate] > 1) begin
              idle_edges[gate] += cycle_edges[gate] - 1;
            end
          end else begin
            idle_edges[gate] += cycle_edges[gate];
          end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          judge_enable(bank, low_enable[bank], access_before[bank] === 1'b1 && !reset_before, low_enables[bank]);
          judge_enable(bank, high_enable[bank], access_before[bank] === 1'b1 && !reset_before, high_enables[bank]);
        end
      end
    end

    if (reset === 1'b1) begin
      judging = 1'b1;
    end
    if (judging && reset === 1'b0) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (access[bank] === 1'b1) begin
          accesses[bank]++;
        end
      end
    end
    reset_before = reset;
    access_before = access;
    for (int gate = 0; gate < GATES; gate++) begin
      cycle_edges[gate] = 0;
    end
  end

  final begin
    int failures;
    failures = 0;

    for (int bank = 0; bank < BANKS; bank++) begin
      int gates;
      int at_access;
      int in_reset;
      int idle;
      int missed;
      gates = 0;
      at_access = 0;
      in_reset = 0;
      idle = 0;
      missed = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (GATE_BANK[3*gate +: 3] == bank) begin
          gates++;
          at_access += access_edges[gate];
          in_reset += reset_edges[gate];
          idle += idle_edges[gate];
          missed += missed_edges[gate];
        end
      end
      $display("POOL BANK %0d: %0d accesses; %0d gate(s), edges %0d at accesses, %0d in reset, %0d idle, %0d missed; macro enables %0d low, %0d high, %0d idle, %0d missed, %0d unknown",
               bank, accesses[bank], gates, at_access, in_reset, idle, missed, low_enables[bank], high_enables[bank],
               idle_enables[bank], missed_enables[bank], unknown_enables[bank]);
      if (gates == 0) begin
        $display("POOL FAIL bank %0d: no gated clock is watched", bank);
        failures++;
      end
      if (accesses[bank] == 0) begin
        $display("POOL FAIL bank %0d: no access seen", bank);
        failures++;
      end
      if (idle > 0) begin
        $display("POOL FAIL bank %0d: gated clock pulsed in idle cycles", bank);
        failures++;
      end
      if (missed > 0) begin
        $display("POOL FAIL bank %0d: gated clock missed an access", bank);
        failures++;
      end
      if (idle_enables[bank] > 0) begin
        $display("POOL FAIL bank %0d: macro enabled in idle cycles", bank);
        failures++;
      end
      if (missed_enables[bank] + unknown_enables[bank] > 0) begin
        $display("POOL FAIL bank %0d: macro enable missed an access or was unknown", bank);
        failures++;
      end
    end

    if (cycles == 0) begin
      $display("POOL FAIL no cycle judged");
      failures++;
    end
    if (unknown_cycles > 0) begin
      $display("POOL FAIL %0d cycles with an unknown access or reset", unknown_cycles);
      failures++;
    end

    // every clock gate
    $display("POOL GATES %0d clock gates: %0d edges, %0d with the enable low, %0d before the enable was known",
             vrx_gate_totals::gates, vrx_gate_totals::edges, vrx_gate_totals::closed_edges,
             vrx_gate_totals::unknown_edges);
    if (vrx_gate_totals::gates == 0) begin
      $display("POOL FAIL no clock gate is watched");
      failures++;
    end
    failures += vrx_gate_totals::closed_edges;

    if (failures == 0) begin
      $display("POOL PASS %0d cycles judged in %0d banks", cycles, BANKS);
    end
  end

endmodule

`ifndef VRX_POOL_NETLIST

bind vrx_clock_gate vrx_gate_monitor u_gate_monitor (
  .clock       (clock),
  .enable      (enable),
  .gated_clock (gated_clock)
);

bind vrx_pool vrx_pool_monitor u_pool_monitor (
  .clock       (clock),
  .reset       (reset),
  .access      (launch_valid),
  .gated_clock ({g_bank[7].u_bank.gated_clock, g_bank[6].u_bank.gated_clock, g_bank[5].u_bank.gated_clock,
                 g_bank[4].u_bank.gated_clock, g_bank[3].u_bank.gated_clock, g_bank[2].u_bank.gated_clock,
                 g_bank[1].u_bank.gated_clock, g_bank[0].u_bank.gated_clock}),
  .low_enable  ({g_bank[7].u_bank.u_ram_low.u_macro.ce_in, g_bank[6].u_bank.u_ram_low.u_macro.ce_in,
                 g_bank[5].u_bank.u_ram_low.u_macro.ce_in, g_bank[4].u_bank.u_ram_low.u_macro.ce_in,
                 g_bank[3].u_bank.u_ram_low.u_macro.ce_in, g_bank[2].u_bank.u_ram_low.u_macro.ce_in,
                 g_bank[1].u_bank.u_ram_low.u_macro.ce_in, g_bank[0].u_bank.u_ram_low.u_macro.ce_in}),
  .high_enable ({g_bank[7].u_bank.u_ram_high.u_macro.ce_in, g_bank[6].u_bank.u_ram_high.u_macro.ce_in,
                 g_bank[5].u_bank.u_ram_high.u_macro.ce_in, g_bank[4].u_bank.u_ram_high.u_macro.ce_in,
                 g_bank[3].u_bank.u_ram_high.u_macro.ce_in, g_bank[2].u_bank.u_ram_high.u_macro.ce_in,
                 g_bank[1].u_bank.u_ram_high.u_macro.ce_in, g_bank[0].u_bank.u_ram_high.u_macro.ce_in})
);

`endif
