// ============================================================================
// aqm_neighbors.sv                    Sub-block neighbour store
// ============================================================================

module aqm_neighbors (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [6:0]  frame_width,

  input  logic        p01_valid,
  input  logic [39:0] p01_source,
  input  logic [7:0]  p01_beat,
  input  logic [6:0]  p01_block_x,
  input  logic [6:0]  p01_block_y,

  output logic        line_read_enable,
  output logic [9:0]  line_read_address,
  input  logic [39:0] line_read_data,
  output logic        line_write_enable,
  output logic [9:0]  line_write_address,
  output logic [39:0] line_write_data,

  output logic [79:0] top,
  output logic [79:0] left,
  output logic [9:0]  corner,
  output logic        top_available,
  output logic        left_available
);

  // Neighbours of the sub-block in p01
  logic [79:0] p01_top;
  logic [79:0] p01_left;
  logic [9:0]  p01_corner;

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------

  logic [1:0] column;
  logic [1:0] band;
  logic [2:0] row;
  logic       half;
  logic       bottom_band;
  logic       one_wide;
  logic       row_end;
  logic       sub_block_end;
  logic       band_end;

  assign column      = p01_beat[5:4];
  assign band        = p01_beat[7:6];
  assign row         = p01_beat[3:1];
  assign half        = p01_beat[0];
  assign bottom_band = (band == 2'd3);
  assign one_wide    = (frame_width == 7'd1);

  assign row_end       = p01_valid & (row == 3'd7);
  assign sub_block_end = p01_valid & (p01_beat[3:0] == 4'd15);
  assign band_end      = sub_block_end & (column == 2'd3);

  // --------------------------------------------------------------------------
  // Line buffer writes
  // --------------------------------------------------------------------------

  // Bottom row of the block, words 8 bx to 8 bx + 7
  assign line_write_enable  = row_end & bottom_band;
  assign line_write_address = {p01_block_x, column, half};
  assign line_write_data    = p01_source;

  // --------------------------------------------------------------------------
  // Line buffer prefetch
  // --------------------------------------------------------------------------

  // The next block's top row is read on row 0 of sub-blocks 12 to 15, once
  // each column of the row store has given this block its last top row. The
  // next block's corner is pixel 3 of word 8 bx + 7, which this block
  // overwrites on beat 255, so that word is read on beat 242 and the pixel is
  // kept in corner_store.
  logic [6:0] next_block_x;
  logic       fetch_row;
  logic       fetch_corner;
  logic       p02_fetch_row;
  logic       p02_fetch_corner;
  logic [1:0] p02_fetch_column;
  logic       p02_fetch_half;

  always_ff @(posedge clk) begin
    if (p01_valid && p01_beat == 8'd0) begin
      next_block_x <= (p01_block_x == frame_width - 7'd1) ? 7'd0 : p01_block_x + 7'd1;
    end
  end

  assign fetch_row    = p01_valid & bottom_band & (row == 3'd0) & ~one_wide;
  assign fetch_corner = p01_valid & (p01_beat == 8'd242) & (next_block_x != 7'd0);

  assign line_read_enable  = fetch_row | fetch_corner;
  assign line_read_address = fetch_corner ? {p01_block_x, 3'b111}
                                          : {next_block_x, column, half};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p02_fetch_row    <= 1'b0;
      p02_fetch_corner <= 1'b0;
    end else begin
      p02_fetch_row    <= fetch_row;
      p02_fetch_corner <= fetch_corner;
    end
  end

  always_ff @(posedge clk) begin
    p02_fetch_column <= column;
    p02_fetch_half   <= half;
  end

  // --------------------------------------------------------------------------
  // Row store
  // --------------------------------------------------------------------------

  // One row for each sub-block column: the bottom row of the sub-block
  // above, which is the top row of the one below. Between blocks it holds the
  // row above the next block, as prefetched. In a frame one block wide the
  // block above is the previous block, whose last words are written too late
  // for a prefetch, so its bottom row stays here and no prefetch is made.
  logic [3:0][79:0] row_store;

  for (genvar c = 0; c < 4; c++) begin : g_row_column
    for (genvar h = 0; h < 2; h++) begin : g_row_half
      logic        from_source;
      logic        from_line;
      logic        gated_clk;
      logic [39:0] stored;

      assign from_source = row_end & (column == 2'(c)) & (half == 1'(h))
                         & (~bottom_band | one_wide);
      assign from_line   = p02_fetch_row & (p02_fetch_column == 2'(c))
                         & (p02_fetch_half == 1'(h));

      aqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (from_source | from_line | core_reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= from_line ? line_read_data : p01_source;
      end

      assign row_store[c][40*h +: 40] = stored;
    end
  end

  // --------------------------------------------------------------------------
  // Column store
  // --------------------------------------------------------------------------

  // Right column of sub-blocks 3, 7, 11 and 15, the left column of the next
  // block's sub-blocks 0, 4, 8 and 12. The previous block's column of band m
  // is replaced on the last beat of sub-block 4 m + 3, the same edge at which
  // its row 7 pixel moves out as the corner of sub-block 4 m + 4.
  logic [3:0][79:0] column_store;
  logic [79:0]      right_column;

  assign right_column = {p01_source[39:30], p01_left[79:10]};

  for (genvar m = 0; m < 4; m++) begin : g_column
    logic        gated_clk;
    logic [79:0] stored;

    aqm_clock_gate u_gate (
      .clk       (clk),
      .enable    ((band_end & (band == 2'(m))) | core_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= right_column;
    end

    assign column_store[m] = stored;
  end

  // --------------------------------------------------------------------------
  // Corner of sub-block 0
  // --------------------------------------------------------------------------

  logic [9:0] corner_store;

  always_ff @(posedge clk) begin
    if (p02_fetch_corner) begin
      corner_store <= line_read_data[39:30];
    end
  end

  // --------------------------------------------------------------------------
  // Neighbours of the next sub-block
  // --------------------------------------------------------------------------

  // Loaded on the last beat of the sub-block before, so they hold while the
  // next sub-block's beat 0 is in p01. The left column shifts in pixel 3 of
  // every second beat and so ends each sub-block as its right column.
  logic [1:0]  next_column;
  logic        left_clk;
  logic        top_clk;

  assign next_column = column + 2'd1;

  aqm_clock_gate u_left_gate (
    .clk       (clk),
    .enable    ((p01_valid & half) | core_reset),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    p01_left <= band_end ? column_store[band + 2'd1] : right_column;
  end

  aqm_clock_gate u_top_gate (
    .clk       (clk),
    .enable    (sub_block_end | core_reset),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

  // The corner of sub-block k is the last top pixel of sub-block k - 1 inside
  // a band. For sub-blocks 4, 8 and 12 it is row 7 of the previous block's
  // right column in the band above, and for sub-block 0 the prefetched pixel.
  always_ff @(posedge top_clk) begin
    p01_top <= row_store[next_column];
    if (column != 2'd3) begin
      p01_corner <= p01_top[79:70];
    end else if (bottom_band) begin
      p01_corner <= corner_store;
    end else begin
      p01_corner <= column_store[band][79:70];
    end
  end

  assign top    = p01_top;
  assign left   = p01_left;
  assign corner = p01_corner;

  // --------------------------------------------------------------------------
  // Availability
  // --------------------------------------------------------------------------

  assign top_available  = (band != 2'd0) | (p01_block_y != 7'd0);
  assign left_available = (column != 2'd0) | (p01_block_x != 7'd0);

endmodule
