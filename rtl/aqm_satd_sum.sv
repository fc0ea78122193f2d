// ============================================================================
// aqm_satd_sum.sv                     Four sums of 16 absolute coefficients
// ============================================================================

module aqm_satd_sum (
  input  logic              clk,
  input  logic [63:0][16:0] p08_coefficient,
  output logic [3:0][18:0]  p09_partial_sum
);

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------

  // A negative word enters as its ones' complement and its sign bit as a
  // carry, so no word is negated before the adder tree
  logic [18:0] partial_sum [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      partial_sum[group] = 19'd0;
      for (int k = 16 * group; k < 16 * group + 16; k++) begin
        partial_sum[group] = partial_sum[group]
                           + 19'(p08_coefficient[k][15:0] ^ {16{p08_coefficient[k][16]}})
                           + 19'(p08_coefficient[k][16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      p09_partial_sum[group] <= partial_sum[group];
    end
  end

endmodule
