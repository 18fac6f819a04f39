`timescale 1ns/1ps

module vrx_clock_monitor (
  input clock,
  input reset_n
);

  // half the pll period in force, less half a step of the 1 ps time grid
  real pll_period_ns;
  real least_pulse_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", pll_period_ns))
      pll_period_ns = 0.678;
    least_pulse_ns = pll_period_ns / 2.0 - 0.0005;
    $display("CLOCK least pulse %0.4f ns", least_pulse_ns);
  end

  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime least_high = 1.0e9;
  realtime least_low = 1.0e9;
  integer pulses = 0;
  integer short_pulses = 0;

  // pulses cut by the asynchronous clear of a reset are not judged
  always @(posedge clock) begin
    if (reset_n && last_fall >= 0.0) begin
      pulses = pulses + 1;
      if ($realtime - last_fall < least_low) begin
        least_low = $realtime - last_fall;
      end
      if ($realtime - last_fall < least_pulse_ns) begin
        short_pulses = short_pulses + 1;
        $display("CLOCK SHORT low pulse of %0.3f ns ending at %0.3f ns", $realtime - last_fall, $realtime);
      end
    end
    last_rise = $realtime;
  end

  always @(negedge clock) begin
    if (reset_n && last_rise >= 0.0) begin
      pulses = pulses + 1;
      if ($realtime - last_rise < least_high) begin
        least_high = $realtime - last_rise;
      end
      if ($realtime - last_rise < least_pulse_ns) begin
        short_pulses = short_pulses + 1;
        $display("CLOCK SHORT high pulse of %0.3f ns ending at %0.3f ns", $realtime - last_rise, $realtime);
      end
    end
    last_fall = $realtime;
  end

  always @(negedge reset_n) begin
    last_rise = -1.0;
    last_fall = -1.0;
  end

  final begin
    $display("CLOCK PULSES %0d judged, %0d short, least high %0.3f ns, least low %0.3f ns",
             pulses, short_pulses, least_high, least_low);
  end

endmodule

bind vrx_clocks vrx_clock_monitor u_clock_monitor (
  .clock   (core_clock),
  .reset_n (rst_core_n)
);
