// ============================================================================
// aqm_hadamard_row.sv                 Eight-point row Hadamard transform
// ============================================================================

module aqm_hadamard_row #(
  parameter bit UNSIGNED_SAMPLE = 1'b0
) (
  input  logic             clk,
  input  logic [3:0][10:0] p05_sample,
  input  logic             p06_first_half,
  output logic [7:0][13:0] p07_row
);

  // --------------------------------------------------------------------------
  // Four-point transform of each half row
  // --------------------------------------------------------------------------

  // Element 0 is held apart from the others. For unsigned samples it is a
  // sum of four values below 1024, so it is held without its sign bit.
  localparam int SUM_WIDTH = UNSIGNED_SAMPLE ? 12 : 13;

  logic signed [12:0]   sample [4];
  logic [SUM_WIDTH-1:0] p06_sum;
  logic signed [12:0]   p06_transform [1:3];
  logic signed [12:0]   transform [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sample[lane] = 13'($signed(p05_sample[lane]));
    end
  end

  always_ff @(posedge clk) begin
    p06_sum          <= SUM_WIDTH'(sample[0] + sample[1] + sample[2] + sample[3]);
    p06_transform[1] <= sample[0] - sample[1] + sample[2] - sample[3];
    p06_transform[2] <= sample[0] + sample[1] - sample[2] - sample[3];
    p06_transform[3] <= sample[0] - sample[1] - sample[2] + sample[3];
  end

  assign transform[0] = 13'(p06_sum);
  assign transform[1] = p06_transform[1];
  assign transform[2] = p06_transform[2];
  assign transform[3] = p06_transform[3];

  // --------------------------------------------------------------------------
  // Combination of the two halves
  // --------------------------------------------------------------------------

  // The left half is held, because bubbles may separate it from the right half
  logic [SUM_WIDTH-1:0] p07_first_sum;
  logic signed [12:0]   p07_first_transform [1:3];
  logic signed [12:0]   first_transform [4];

  always_ff @(posedge clk) begin
    if (p06_first_half) begin
      p07_first_sum       <= p06_sum;
      p07_first_transform <= p06_transform;
    end
  end

  assign first_transform[0] = 13'(p07_first_sum);
  assign first_transform[1] = p07_first_transform[1];
  assign first_transform[2] = p07_first_transform[2];
  assign first_transform[3] = p07_first_transform[3];

  // --------------------------------------------------------------------------
  // Output row
  // --------------------------------------------------------------------------

  // Element 0 of the row is again held apart, one bit wider than the halves
  logic [SUM_WIDTH:0] p07_sum;
  logic [7:1][13:0]   p07_word;

  always_ff @(posedge clk) begin
    p07_sum     <= (SUM_WIDTH + 1)'(14'(first_transform[0]) + 14'(transform[0]));
    p07_word[4] <= 14'(first_transform[0]) - 14'(transform[0]);
    for (int lane = 1; lane < 4; lane++) begin
      p07_word[lane]     <= 14'(first_transform[lane]) + 14'(transform[lane]);
      p07_word[lane + 4] <= 14'(first_transform[lane]) - 14'(transform[lane]);
    end
  end

  assign p07_row = {p07_word, 14'(p07_sum)};

endmodule
