// ============================================================================
// aqm_plane_predictor.sv              Plane mode prediction and residual
// ============================================================================

module aqm_plane_predictor (
  input  logic             clk,
  input  logic [7:0][9:0]  p02_top,
  input  logic [7:0][9:0]  p02_left,
  input  logic [9:0]       p02_corner,
  input  logic [2:0]       p02_row,
  input  logic             p03_half,
  input  logic [3:0][9:0]  p04_source,
  output logic [3:0][10:0] p05_residual
);

  // --------------------------------------------------------------------------
  // Gradients
  // --------------------------------------------------------------------------

  logic signed [15:0] top_difference  [4];
  logic signed [15:0] left_difference [4];
  logic signed [15:0] horizontal_gradient;
  logic signed [15:0] vertical_gradient;

  // Index 3 reaches the corner, which stands in for T[-1] and L[-1]
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      top_difference[i]  = $signed({6'd0, p02_top[4 + i]})  - $signed({6'd0, p02_top[2 - i]});
      left_difference[i] = $signed({6'd0, p02_left[4 + i]}) - $signed({6'd0, p02_left[2 - i]});
    end
    top_difference[3]  = $signed({6'd0, p02_top[7]})  - $signed({6'd0, p02_corner});
    left_difference[3] = $signed({6'd0, p02_left[7]}) - $signed({6'd0, p02_corner});
  end

  assign horizontal_gradient = top_difference[0]
                             + 16'sd2 * top_difference[1]
                             + 16'sd3 * top_difference[2]
                             + 16'sd4 * top_difference[3];

  assign vertical_gradient = left_difference[0]
                           + 16'sd2 * left_difference[1]
                           + 16'sd3 * left_difference[2]
                           + 16'sd4 * left_difference[3];

  // --------------------------------------------------------------------------
  // Slopes and base
  // --------------------------------------------------------------------------

  logic signed [13:0] slope_x;
  logic signed [13:0] slope_y;
  logic signed [13:0] p03_slope_x;
  logic signed [13:0] p03_slope_y;
  logic [14:4]        p03_base;

  assign slope_x = 14'((20'sd34 * 20'(horizontal_gradient) + 20'sd32) >>> 6);
  assign slope_y = 14'((20'sd34 * 20'(vertical_gradient) + 20'sd32) >>> 6);

  // The base holds a + 16 = 16 (L[7] + T[7] + 1), so the rounding term needs
  // no adder later. Its low four bits are always 0 and are not registered.
  always_ff @(posedge clk) begin
    p03_slope_x <= slope_x;
    p03_slope_y <= slope_y;
    p03_base    <= 11'(p02_left[7]) + 11'(p02_top[7]) + 11'd1;
  end

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------

  logic signed [3:0]  p03_row_offset;
  logic signed [3:0]  column_offset [4];
  logic signed [17:0] prediction_sum [4];
  logic signed [12:0] p04_prediction [4];

  always_ff @(posedge clk) begin
    p03_row_offset <= $signed({1'b0, p02_row}) - 4'sd3;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      column_offset[lane]  = $signed({1'b0, p03_half, 2'(lane)}) - 4'sd3;
      prediction_sum[lane] = $signed({3'd0, p03_base, 4'd0})
                           + 18'(p03_slope_x) * 18'(column_offset[lane])
                           + 18'(p03_slope_y) * 18'(p03_row_offset);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      p04_prediction[lane] <= prediction_sum[lane][17:5];
    end
  end

  // --------------------------------------------------------------------------
  // Clip and residual
  // --------------------------------------------------------------------------

  logic [9:0] clipped [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (p04_prediction[lane] < 0) begin
        clipped[lane] = 10'd0;
      end else if (p04_prediction[lane] > 13'sd1023) begin
        clipped[lane] = 10'd1023;
      end else begin
        clipped[lane] = p04_prediction[lane][9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      p05_residual[lane] <= {1'b0, p04_source[lane]} - {1'b0, clipped[lane]};
    end
  end

endmodule
