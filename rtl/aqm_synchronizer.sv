// ============================================================================
// aqm_synchronizer.sv                 Two-flop synchronizer wrapper
// ============================================================================

module aqm_synchronizer #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              d,
  output logic [COPIES-1:0] q
);

  logic              stage_1;
  logic [COPIES-1:0] stage_2;

  // No reset: both edges of the input pass through the two flip-flops.
  // Every copy of the last stage samples the first stage on the same edge,
  // so all copies release together. A copy drives one group of port gates
  // and is placed beside them, clear of the reset's distribution tree.
  always_ff @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= {COPIES{stage_1}};
  end

  assign q = stage_2;

endmodule
