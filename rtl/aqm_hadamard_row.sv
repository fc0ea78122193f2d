// ============================================================================
// aqm_hadamard_row.sv                 Eight-point row Hadamard transform
// ============================================================================

module aqm_hadamard_row (
  input  logic             clk,
  input  logic [3:0][10:0] p05_sample,
  input  logic             p06_first_half,
  output logic [7:0][13:0] p07_row
);

  // --------------------------------------------------------------------------
  // Four-point transform of each half row
  // --------------------------------------------------------------------------

  logic signed [12:0] sample [4];
  logic signed [12:0] p06_transform [4];
  logic signed [12:0] p07_first_transform [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sample[lane] = 13'($signed(p05_sample[lane]));
    end
  end

  always_ff @(posedge clk) begin
    p06_transform[0] <= sample[0] + sample[1] + sample[2] + sample[3];
    p06_transform[1] <= sample[0] - sample[1] + sample[2] - sample[3];
    p06_transform[2] <= sample[0] + sample[1] - sample[2] - sample[3];
    p06_transform[3] <= sample[0] - sample[1] - sample[2] + sample[3];
  end

  // --------------------------------------------------------------------------
  // Combination of the two halves
  // --------------------------------------------------------------------------

  // The left half is held, because bubbles may separate it from the right half
  always_ff @(posedge clk) begin
    if (p06_first_half) begin
      p07_first_transform <= p06_transform;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      p07_row[lane]     <= 14'(p07_first_transform[lane]) + 14'(p06_transform[lane]);
      p07_row[lane + 4] <= 14'(p07_first_transform[lane]) - 14'(p06_transform[lane]);
    end
  end

endmodule
