// ============================================================================
// aqm_intra.sv                        Intra prediction and SATD unit
// ============================================================================

module aqm_intra (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        p01_valid,
  input  logic [39:0] p01_source,
  input  logic [7:0]  p01_beat,
  input  logic [79:0] top,
  input  logic [79:0] left,
  input  logic [9:0]  corner,
  input  logic        top_available,
  input  logic        left_available,
  output logic        intra_valid,
  output logic [20:0] intra_cost
);

  // --------------------------------------------------------------------------
  // Beat control
  // --------------------------------------------------------------------------

  logic       p02_valid;
  logic       p03_valid;
  logic       p04_valid;
  logic       p05_valid;
  logic       p06_valid;
  logic       p07_valid;
  logic [7:0] p02_beat;
  logic [7:0] p03_beat;
  logic [7:0] p04_beat;
  logic [7:0] p05_beat;
  logic [7:0] p06_beat;
  logic [7:0] p07_beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p02_valid <= 1'b0;
      p03_valid <= 1'b0;
      p04_valid <= 1'b0;
      p05_valid <= 1'b0;
      p06_valid <= 1'b0;
      p07_valid <= 1'b0;
    end else begin
      p02_valid <= p01_valid;
      p03_valid <= p02_valid;
      p04_valid <= p03_valid;
      p05_valid <= p04_valid;
      p06_valid <= p05_valid;
      p07_valid <= p06_valid;
    end
  end

  always_ff @(posedge clk) begin
    p02_beat <= p01_beat;
    p03_beat <= p02_beat;
    p04_beat <= p03_beat;
    p05_beat <= p04_beat;
    p06_beat <= p05_beat;
    p07_beat <= p06_beat;
  end

  // --------------------------------------------------------------------------
  // Sub-block events
  // --------------------------------------------------------------------------

  // Last beat of a sub-block and of a block, from the stage that holds the
  // complete column sums
  logic p08_subblock_end;
  logic p09_subblock_end;
  logic p10_subblock_end;
  logic p11_subblock_end;
  logic p08_block_end;
  logic p09_block_end;
  logic p10_block_end;
  logic p11_block_end;
  logic p12_block_end;
  logic p08_block_first;
  logic p09_block_first;
  logic p10_block_first;
  logic p11_block_first;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p08_subblock_end <= 1'b0;
      p09_subblock_end <= 1'b0;
      p10_subblock_end <= 1'b0;
      p11_subblock_end <= 1'b0;
      p08_block_end    <= 1'b0;
      p09_block_end    <= 1'b0;
      p10_block_end    <= 1'b0;
      p11_block_end    <= 1'b0;
      p12_block_end    <= 1'b0;
    end else begin
      p08_subblock_end <= p07_valid & (p07_beat[3:0] == 4'd15);
      p09_subblock_end <= p08_subblock_end;
      p10_subblock_end <= p09_subblock_end;
      p11_subblock_end <= p10_subblock_end;
      p08_block_end    <= p07_valid & (p07_beat == 8'd255);
      p09_block_end    <= p08_block_end;
      p10_block_end    <= p09_block_end;
      p11_block_end    <= p10_block_end;
      p12_block_end    <= p11_block_end;
    end
  end

  always_ff @(posedge clk) begin
    p08_block_first <= (p07_beat[7:4] == 4'd0);
    p09_block_first <= p08_block_first;
    p10_block_first <= p09_block_first;
    p11_block_first <= p10_block_first;
  end

  // --------------------------------------------------------------------------
  // Neighbours
  // --------------------------------------------------------------------------

  // Sampled with beat 0, the only cycle in which they are valid
  logic            neighbor_load;
  logic [7:0][9:0] p02_top;
  logic [7:0][9:0] p02_left;
  logic [9:0]      p02_corner;
  logic            p02_top_available;
  logic            p02_left_available;

  assign neighbor_load = p01_valid & (p01_beat[3:0] == 4'd0);

  always_ff @(posedge clk) begin
    if (neighbor_load) begin
      p02_top            <= top;
      p02_left           <= left;
      p02_corner         <= corner;
      p02_top_available  <= top_available;
      p02_left_available <= left_available;
    end
  end

  // --------------------------------------------------------------------------
  // Source alignment and plane residual
  // --------------------------------------------------------------------------

  logic [3:0][9:0]  p02_source;
  logic [3:0][9:0]  p03_source;
  logic [3:0][9:0]  p04_source;
  logic [3:0][9:0]  p05_source;
  logic [3:0][10:0] p05_residual;

  always_ff @(posedge clk) begin
    p02_source <= p01_source;
    p03_source <= p02_source;
    p04_source <= p03_source;
    p05_source <= p04_source;
  end

  aqm_plane_predictor u_plane_predictor (
    .clk          (clk),
    .p02_top      (p02_top),
    .p02_left     (p02_left),
    .p02_corner   (p02_corner),
    .p02_row      (p02_beat[3:1]),
    .p03_half     (p03_beat[0]),
    .p04_source   (p04_source),
    .p05_residual (p05_residual)
  );

  // --------------------------------------------------------------------------
  // Row transforms
  // --------------------------------------------------------------------------

  logic [3:0][10:0] source_sample;
  logic             first_half;
  logic [7:0][13:0] p07_source_row;
  logic [7:0][13:0] p07_residual_row;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      source_sample[lane] = {1'b0, p05_source[lane]};
    end
  end

  assign first_half = p06_valid & ~p06_beat[0];

  aqm_hadamard_row #(
    .UNSIGNED_SAMPLE (1'b1)
  ) u_source_row (
    .clk            (clk),
    .p05_sample     (source_sample),
    .p06_first_half (first_half),
    .p07_row        (p07_source_row)
  );

  aqm_hadamard_row u_residual_row (
    .clk            (clk),
    .p05_sample     (p05_residual),
    .p06_first_half (first_half),
    .p07_row        (p07_residual_row)
  );

  // --------------------------------------------------------------------------
  // Column accumulation
  // --------------------------------------------------------------------------

  logic              accumulate_enable;
  logic              accumulator_clk;
  logic              p07_first_row;
  logic [7:1]        p07_subtract;
  logic [63:0][16:0] p08_source_coefficient;
  logic [63:0][16:0] p08_residual_coefficient;

  // The gate also opens in reset, as every clock gate of the block does
  assign accumulate_enable = (p07_valid & p07_beat[0]) | core_reset;

  // Sign of row r in output row v is (-1)^popcount(v & r). Output row 0
  // never subtracts, so it has no register and is tied to 0 at the ports.
  always_ff @(posedge clk) begin
    p07_first_row <= (p06_beat[3:1] == 3'd0);
    for (int v = 1; v < 8; v++) begin
      p07_subtract[v] <= ^(3'(v) & p06_beat[3:1]);
    end
  end

  aqm_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  aqm_column_accumulator u_source_columns (
    .accumulator_clk (accumulator_clk),
    .p07_first_row   (p07_first_row),
    .p07_subtract    ({p07_subtract, 1'b0}),
    .p07_row         (p07_source_row),
    .p08_coefficient (p08_source_coefficient)
  );

  aqm_column_accumulator u_residual_columns (
    .accumulator_clk (accumulator_clk),
    .p07_first_row   (p07_first_row),
    .p07_subtract    ({p07_subtract, 1'b0}),
    .p07_row         (p07_residual_row),
    .p08_coefficient (p08_residual_coefficient)
  );

  // --------------------------------------------------------------------------
  // Plane SATD
  // --------------------------------------------------------------------------

  logic [3:0][18:0] p09_plane_partial;
  logic [19:0]      plane_sum;
  logic [16:0]      p10_plane_satd;

  aqm_satd_sum u_plane_sum (
    .clk             (clk),
    .p08_coefficient (p08_residual_coefficient),
    .p09_partial_sum (p09_plane_partial)
  );

  assign plane_sum = 20'(p09_plane_partial[0]) + 20'(p09_plane_partial[1])
                   + 20'(p09_plane_partial[2]) + 20'(p09_plane_partial[3]) + 20'd2;

  always_ff @(posedge clk) begin
    p10_plane_satd <= 17'(plane_sum >> 2);
  end

  // --------------------------------------------------------------------------
  // DC, horizontal and vertical SATDs
  // --------------------------------------------------------------------------

  logic        hold_enable;
  logic        hold_clk;
  logic        p03_top_available;
  logic        p03_left_available;
  logic [16:0] p10_dc_satd;
  logic [16:0] p10_horizontal_satd;
  logic [16:0] p10_vertical_satd;

  assign hold_enable = (p02_valid & (p02_beat[3:0] == 4'd15)) | core_reset;

  aqm_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  aqm_source_modes u_source_modes (
    .clk                 (clk),
    .hold_clk            (hold_clk),
    .p02_top             (p02_top),
    .p02_left            (p02_left),
    .p02_top_available   (p02_top_available),
    .p02_left_available  (p02_left_available),
    .p08_coefficient     (p08_source_coefficient),
    .p03_top_available   (p03_top_available),
    .p03_left_available  (p03_left_available),
    .p10_dc_satd         (p10_dc_satd),
    .p10_horizontal_satd (p10_horizontal_satd),
    .p10_vertical_satd   (p10_vertical_satd)
  );

  // --------------------------------------------------------------------------
  // Sub-block cost
  // --------------------------------------------------------------------------

  // A mode that is not evaluated takes the largest value, above any SATD
  logic [16:0] horizontal_candidate;
  logic [16:0] vertical_candidate;
  logic [16:0] plane_candidate;
  logic [16:0] first_minimum;
  logic [16:0] second_minimum;
  logic [16:0] p11_cost;

  assign horizontal_candidate = p03_left_available ? p10_horizontal_satd : '1;
  assign vertical_candidate   = p03_top_available ? p10_vertical_satd : '1;
  assign plane_candidate      = (p03_top_available & p03_left_available) ? p10_plane_satd : '1;

  assign first_minimum  = (p10_dc_satd < horizontal_candidate) ? p10_dc_satd : horizontal_candidate;
  assign second_minimum = (vertical_candidate < plane_candidate) ? vertical_candidate : plane_candidate;

  always_ff @(posedge clk) begin
    p11_cost <= (first_minimum < second_minimum) ? first_minimum : second_minimum;
  end

  // --------------------------------------------------------------------------
  // Block sum
  // --------------------------------------------------------------------------

  logic [20:0] p12_block_cost;

  always_ff @(posedge clk) begin
    if (p11_subblock_end) begin
      p12_block_cost <= (p11_block_first ? 21'd0 : p12_block_cost) + 21'(p11_cost);
    end
  end

  assign intra_valid = p12_block_end;
  assign intra_cost  = p12_block_cost;

endmodule
