// ============================================================================
// aqm_source_modes.sv                 DC, horizontal and vertical SATD
// ============================================================================

module aqm_source_modes (
  input  logic              clk,
  input  logic              hold_clk,
  input  logic [7:0][9:0]   p02_top,
  input  logic [7:0][9:0]   p02_left,
  input  logic              p02_top_available,
  input  logic              p02_left_available,
  input  logic [63:0][16:0] p08_coefficient,
  output logic              p03_top_available,
  output logic              p03_left_available,
  output logic [16:0]       p10_dc_satd,
  output logic [16:0]       p10_horizontal_satd,
  output logic [16:0]       p10_vertical_satd
);

  // --------------------------------------------------------------------------
  // Quadrant DC values
  // --------------------------------------------------------------------------

  logic [11:0] top_sum    [2];
  logic [11:0] left_sum   [2];
  logic [12:0] joint_sum  [2];
  logic [9:0]  top_mean   [2];
  logic [9:0]  left_mean  [2];
  logic [9:0]  joint_mean [2];
  logic [9:0]  quadrant_dc [4];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      top_sum[q]    = 12'(p02_top[4 * q]) + 12'(p02_top[4 * q + 1])
                    + 12'(p02_top[4 * q + 2]) + 12'(p02_top[4 * q + 3]);
      left_sum[q]   = 12'(p02_left[4 * q]) + 12'(p02_left[4 * q + 1])
                    + 12'(p02_left[4 * q + 2]) + 12'(p02_left[4 * q + 3]);
      joint_sum[q]  = 13'(top_sum[q]) + 13'(left_sum[q]) + 13'd4;
      top_mean[q]   = 10'((top_sum[q] + 12'd2) >> 2);
      left_mean[q]  = 10'((left_sum[q] + 12'd2) >> 2);
      joint_mean[q] = joint_sum[q][12:3];
    end
  end

  // Index 2 qy + qx. The diagonal quadrants use both edges, the others
  // prefer the edge that they touch.
  always_comb begin
    case ({p02_top_available, p02_left_available})
      2'b11: begin
        quadrant_dc[0] = joint_mean[0];
        quadrant_dc[1] = top_mean[1];
        quadrant_dc[2] = left_mean[1];
        quadrant_dc[3] = joint_mean[1];
      end
      2'b01: begin
        quadrant_dc[0] = left_mean[0];
        quadrant_dc[1] = left_mean[0];
        quadrant_dc[2] = left_mean[1];
        quadrant_dc[3] = left_mean[1];
      end
      2'b10: begin
        quadrant_dc[0] = top_mean[0];
        quadrant_dc[1] = top_mean[1];
        quadrant_dc[2] = top_mean[0];
        quadrant_dc[3] = top_mean[1];
      end
      default: begin
        quadrant_dc[0] = 10'd512;
        quadrant_dc[1] = 10'd512;
        quadrant_dc[2] = 10'd512;
        quadrant_dc[3] = 10'd512;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Edge transforms
  // --------------------------------------------------------------------------

  function automatic logic [7:0][13:0] hadamard_8(input logic [7:0][9:0] pixel);
    logic signed [13:0] word [8];
    logic signed [13:0] low;
    logic signed [13:0] high;
    logic [7:0][13:0]   result;
    for (int j = 0; j < 8; j++) begin
      word[j] = 14'(pixel[j]);
    end
    for (int span = 4; span > 0; span = span / 2) begin
      for (int j = 0; j < 8; j++) begin
        if ((j & span) == 0) begin
          low            = word[j];
          high           = word[j + span];
          word[j]        = low + high;
          word[j + span] = low - high;
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      result[j] = word[j];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Sub-block hold
  // --------------------------------------------------------------------------

  // Loaded with the last beat of a sub-block and read up to p10. Element 0
  // of each edge transform is a sum of eight pixels, so it is held without
  // its sign bit.
  logic [7:0][13:0] left_transform;
  logic [7:0][13:0] top_transform;
  logic [9:0]       p03_quadrant_dc [4];
  logic [12:0]      p03_left_sum;
  logic [12:0]      p03_top_sum;
  logic [7:1][13:0] p03_left_transform;
  logic [7:1][13:0] p03_top_transform;

  assign left_transform = hadamard_8(p02_left);
  assign top_transform  = hadamard_8(p02_top);

  always_ff @(posedge hold_clk) begin
    p03_quadrant_dc    <= quadrant_dc;
    p03_left_sum       <= left_transform[0][12:0];
    p03_top_sum        <= top_transform[0][12:0];
    p03_left_transform <= left_transform[7:1];
    p03_top_transform  <= top_transform[7:1];
    p03_top_available  <= p02_top_available;
    p03_left_available <= p02_left_available;
  end

  // --------------------------------------------------------------------------
  // Prediction coefficients
  // --------------------------------------------------------------------------

  logic [16:0] source [8][8];
  logic [16:0] dc_scaled [4];
  logic [16:0] dc_prediction [4];

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        source[v][u] = p08_coefficient[8 * v + u];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      dc_scaled[q] = {3'd0, p03_quadrant_dc[q], 4'd0};
    end
    dc_prediction[0] = dc_scaled[0] + dc_scaled[1] + dc_scaled[2] + dc_scaled[3];
    dc_prediction[1] = dc_scaled[0] - dc_scaled[1] + dc_scaled[2] - dc_scaled[3];
    dc_prediction[2] = dc_scaled[0] + dc_scaled[1] - dc_scaled[2] - dc_scaled[3];
    dc_prediction[3] = dc_scaled[0] - dc_scaled[1] - dc_scaled[2] + dc_scaled[3];
  end

  // --------------------------------------------------------------------------
  // Residual coefficients at the sparse sets
  // --------------------------------------------------------------------------

  // Only the low 17 bits are kept, which is exact because every residual
  // coefficient lies within 17-bit two's complement
  logic [16:0] p09_dc_difference [4];
  logic [16:0] p09_horizontal_difference [8];
  logic [16:0] p09_vertical_difference [8];

  always_ff @(posedge clk) begin
    p09_dc_difference[0] <= source[0][0] - dc_prediction[0];
    p09_dc_difference[1] <= source[0][4] - dc_prediction[1];
    p09_dc_difference[2] <= source[4][0] - dc_prediction[2];
    p09_dc_difference[3] <= source[4][4] - dc_prediction[3];
    p09_horizontal_difference[0] <= source[0][0] - {1'b0, p03_left_sum, 3'd0};
    p09_vertical_difference[0]   <= source[0][0] - {1'b0, p03_top_sum, 3'd0};
    for (int k = 1; k < 8; k++) begin
      p09_horizontal_difference[k] <= source[k][0] - {p03_left_transform[k], 3'd0};
      p09_vertical_difference[k]   <= source[0][k] - {p03_top_transform[k], 3'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Source magnitudes outside the sparse sets
  // --------------------------------------------------------------------------

  // Each mode adds the source magnitudes that its prediction leaves
  // unchanged to the residual magnitudes of its sparse set. The source
  // words are grouped for that: the 48 words off row 0, column 0 and
  // (4, 4), row 0 and column 0 without positions 0 and 4, and the words
  // (0, 4), (4, 0) and (4, 4).
  function automatic logic [18:0] magnitude(input logic [16:0] word);
    return 19'(word[15:0] ^ {16{word[16]}}) + 19'(word[16]);
  endfunction

  logic [18:0] inner_sum [3];
  logic [18:0] row_sum;
  logic [18:0] column_sum;
  logic [18:0] p09_inner_sum [3];
  logic [18:0] p09_row_sum;
  logic [18:0] p09_column_sum;
  logic [17:0] p09_horizontal_kept;
  logic [17:0] p09_vertical_kept;

  always_comb begin
    int inner_count;
    for (int group = 0; group < 3; group++) begin
      inner_sum[group] = 19'd0;
    end
    inner_count = 0;
    for (int v = 1; v < 8; v++) begin
      for (int u = 1; u < 8; u++) begin
        if (v != 4 || u != 4) begin
          inner_sum[inner_count / 16] = inner_sum[inner_count / 16] + magnitude(source[v][u]);
          inner_count = inner_count + 1;
        end
      end
    end
    row_sum    = 19'd0;
    column_sum = 19'd0;
    for (int k = 1; k < 8; k++) begin
      if (k != 4) begin
        row_sum    = row_sum + magnitude(source[0][k]);
        column_sum = column_sum + magnitude(source[k][0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    p09_inner_sum       <= inner_sum;
    p09_row_sum         <= row_sum;
    p09_column_sum      <= column_sum;
    p09_horizontal_kept <= 18'(magnitude(source[0][4]) + magnitude(source[4][4]));
    p09_vertical_kept   <= 18'(magnitude(source[4][0]) + magnitude(source[4][4]));
  end

  // --------------------------------------------------------------------------
  // Mode SATDs
  // --------------------------------------------------------------------------

  // Each rounded sum lies in 2 to 523,778, so the 17 bits kept after the
  // shift are exact
  logic [19:0] dc_sum;
  logic [19:0] horizontal_sum;
  logic [19:0] vertical_sum;

  always_comb begin
    dc_sum         = 20'(p09_inner_sum[0]) + 20'(p09_inner_sum[1]) + 20'(p09_inner_sum[2])
                   + 20'(p09_row_sum) + 20'(p09_column_sum) + 20'd2;
    horizontal_sum = 20'(p09_inner_sum[0]) + 20'(p09_inner_sum[1]) + 20'(p09_inner_sum[2])
                   + 20'(p09_row_sum) + 20'(p09_horizontal_kept) + 20'd2;
    vertical_sum   = 20'(p09_inner_sum[0]) + 20'(p09_inner_sum[1]) + 20'(p09_inner_sum[2])
                   + 20'(p09_column_sum) + 20'(p09_vertical_kept) + 20'd2;
    for (int k = 0; k < 4; k++) begin
      dc_sum = dc_sum + 20'(magnitude(p09_dc_difference[k]));
    end
    for (int k = 0; k < 8; k++) begin
      horizontal_sum = horizontal_sum + 20'(magnitude(p09_horizontal_difference[k]));
      vertical_sum   = vertical_sum + 20'(magnitude(p09_vertical_difference[k]));
    end
  end

  always_ff @(posedge clk) begin
    p10_dc_satd         <= 17'(dc_sum >> 2);
    p10_horizontal_satd <= 17'(horizontal_sum >> 2);
    p10_vertical_satd   <= 17'(vertical_sum >> 2);
  end

endmodule
