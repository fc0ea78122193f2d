// ============================================================================
// aqm_tb_clock_check.sv               Checks of the forwarded register clock
// ============================================================================

module aqm_tb_clock_check (
  input  logic clk,
  input  logic axil_clock,
  input  logic enable,
  input  real  period_ns,
  input  int   cycle,
  input  int   both_count,
  input  logic axil_was_reset,
  output int   last_rise_cycle,
  output int   stops_seen,
  output int   restarts_checked,
  output logic failed
);

  timeunit 1ns;
  timeprecision 1ps;

  logic rise_pending     = 1'b0;
  logic have_rise        = 1'b0;
  real  last_rise_time   = 0.0;
  int   rise_cycle       = -1;
  int   gap              = 0;
  int   since_both       = 0;
  logic after_stop       = 1'b0;
  logic axil_reset_prior = 1'b0;
  int   rises_in_reset   = 0;
  int   stops            = 0;
  int   restarts         = 0;

  initial failed = 1'b0;

  assign last_rise_cycle  = rise_cycle;
  assign stops_seen       = stops;
  assign restarts_checked = restarts;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL: s_axil_aclk: %s (time %0.3f ns, clk edge %0d)", message, $realtime, cycle);
    failed = 1'b1;
    $finish(0);
  endtask

  // Period
  always @(posedge axil_clock) begin
    if (enable && have_rise && $realtime - last_rise_time < 2.0 * period_ns * 0.999)
      fail($sformatf("period %0.3f ns is shorter than two clk periods", $realtime - last_rise_time));
    have_rise      = 1'b1;
    last_rise_time = $realtime;
    rise_cycle     = cycle;
    rise_pending   = 1'b1;
  end

  // Edge pattern, judged half a clk period after each rising clk edge
  always @(negedge clk) begin
    logic rose;
    rose         = rise_pending;
    rise_pending = 1'b0;
    if (!enable) begin
      gap        = 0;
      since_both = 4;
      have_rise  = 1'b0;
    end else begin
      if (axil_clock !== 1'b0) fail("not low while clk is low");

      // Stop while both domains are in reset
      if (both_count >= 4 && rose)
        fail("rose although both domains had been in reset for three clk cycles");
      if (both_count >= 4) begin
        if (!after_stop) stops++;
        after_stop     = 1'b1;
        rises_in_reset = 0;
      end

      // Running in every other case
      since_both = (both_count >= 4) ? 0 : since_both + 1;
      gap        = rose ? 0 : gap + 1;
      if (gap >= 2 && since_both > 3)
        fail($sformatf("no rising edge for %0d clk cycles outside a reset of both domains", gap));

      // Edges seen by the register domain in reset after a stop
      if (rose && axil_was_reset) rises_in_reset++;
      if (axil_reset_prior && !axil_was_reset && after_stop) begin
        if (rises_in_reset < 3)
          fail($sformatf("register domain saw %0d edges in reset after the clock restarted", rises_in_reset));
        restarts++;
        after_stop = 1'b0;
      end
    end
    axil_reset_prior = axil_was_reset;
  end

endmodule
