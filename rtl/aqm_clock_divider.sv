// ============================================================================
// aqm_clock_divider.sv                Register clock at half the core rate
// ============================================================================

module aqm_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic axil_reset,
  output logic clk_axil,
  output logic stopped,
  output logic phase
);

  // --------------------------------------------------------------------------
  // Stop after both resets are held
  // --------------------------------------------------------------------------

  // Fills with ones while both domains are in reset. Its value is known after
  // three cycles of reset even from an unknown power-on state.
  logic [2:0] stop_shift;

  always_ff @(posedge clk) begin
    if (core_reset && axil_reset) begin
      stop_shift <= {stop_shift[1:0], 1'b1};
    end else begin
      stop_shift <= 3'b000;
    end
  end

  assign stopped = &stop_shift;

  // --------------------------------------------------------------------------
  // Phase and gate
  // --------------------------------------------------------------------------

  // The phase flop never stays high for two cycles, so clk_axil never passes
  // two clk pulses in a row. It restarts from 0 when either reset ends.
  logic enable;

  always_ff @(posedge clk) begin
    phase <= ~phase & ~stopped;
  end

  assign enable = phase & ~stopped;

  aqm_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (clk_axil)
  );

endmodule
