// ============================================================================
// aqm_column_accumulator.sv           Column Hadamard accumulation, 64 words
// ============================================================================

module aqm_column_accumulator (
  input  logic              accumulator_clk,
  input  logic              p07_first_row,
  input  logic [7:0]        p07_subtract,
  input  logic [7:0][13:0]  p07_row,
  output logic [63:0][16:0] p08_coefficient
);

  logic [16:0] row_value [8];
  logic [16:0] next_coefficient [64];

  // Row 0 is loaded, as all its signs are positive
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      row_value[u] = 17'($signed(p07_row[u]));
    end
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        if (p07_first_row) begin
          next_coefficient[8 * v + u] = row_value[u];
        end else if (p07_subtract[v]) begin
          next_coefficient[8 * v + u] = p08_coefficient[8 * v + u] - row_value[u];
        end else begin
          next_coefficient[8 * v + u] = p08_coefficient[8 * v + u] + row_value[u];
        end
      end
    end
  end

  // The clock runs only in cycles that complete a row
  always_ff @(posedge accumulator_clk) begin
    for (int k = 0; k < 64; k++) begin
      p08_coefficient[k] <= next_coefficient[k];
    end
  end

endmodule
