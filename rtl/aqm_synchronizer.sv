// ============================================================================
// aqm_synchronizer.sv                 Two-flop synchronizer wrapper
// ============================================================================

module aqm_synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_1;
  logic stage_2;

  // No reset: both edges of the input pass through the two flip-flops
  always_ff @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= stage_1;
  end

  assign q = stage_2;

endmodule
