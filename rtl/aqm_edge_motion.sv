// ============================================================================
// aqm_edge_motion.sv                  Gradient energy and temporal SAD
// ============================================================================

module aqm_edge_motion (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        p01_valid,
  input  logic [39:0] p01_source,
  input  logic [39:0] p01_previous,
  input  logic [7:0]  p01_beat,
  output logic [21:0] edge_energy,
  output logic [19:0] temporal_sad
);

  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // --------------------------------------------------------------------------
  // Rows of the current sub-block
  // --------------------------------------------------------------------------

  // row_above holds the previous row of the sub-block, and row_start the
  // left half of the current row until its right half arrives.
  logic        half;
  logic        upper_row;
  logic [79:0] row_above;
  logic [39:0] row_start;

  assign half      = p01_beat[0];
  assign upper_row = (p01_beat[3:1] != 3'd0);

  always_ff @(posedge clk) begin
    if (p01_valid) begin
      if (half) begin
        row_above <= {p01_source, row_start};
      end else begin
        row_start <= p01_source;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pixel pairs of the beat
  // --------------------------------------------------------------------------

  // Lane i holds pixel x = 4 h + i. window[j] is the pixel above at x = 4 h + j - 1.
  logic [3:0][9:0]  source;
  logic [3:0][9:0]  previous;
  logic [7:0][9:0]  above;
  logic [5:0][9:0]  window;
  logic [15:0][9:0] edge_term;
  logic [15:0]      edge_used;
  logic [3:0][9:0]  temporal_term;

  assign source   = p01_source;
  assign previous = p01_previous;
  assign above    = row_above;

  assign window[0] = above[3];
  assign window[1] = half ? above[4] : above[0];
  assign window[2] = half ? above[5] : above[1];
  assign window[3] = half ? above[6] : above[2];
  assign window[4] = half ? above[7] : above[3];
  assign window[5] = above[4];

  always_comb begin
    // Horizontal, the first pair across the two halves of the row
    edge_term[0] = distance(source[0], row_start[39:30]);
    edge_used[0] = half;
    for (int i = 1; i < 4; i++) begin
      edge_term[i] = distance(source[i], source[i-1]);
      edge_used[i] = 1'b1;
    end

    // Vertical, diagonal and anti-diagonal against the row above
    for (int i = 0; i < 4; i++) begin
      edge_term[4+i]  = distance(source[i], window[i+1]);
      edge_term[8+i]  = distance(source[i], window[i]);
      edge_term[12+i] = distance(source[i], window[i+2]);
      edge_used[4+i]  = upper_row;
      edge_used[8+i]  = upper_row & ((i != 0) | half);
      edge_used[12+i] = upper_row & ((i != 3) | ~half);
    end

    for (int i = 0; i < 4; i++) begin
      temporal_term[i] = distance(source[i], previous[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Absolute differences p02
  // --------------------------------------------------------------------------

  logic             p02_valid;
  logic             p02_first;
  logic             p02_last;
  logic [15:0][9:0] p02_edge_term;
  logic [3:0][9:0]  p02_temporal_term;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p02_valid <= 1'b0;
    end else begin
      p02_valid <= p01_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p01_valid) begin
      p02_first <= (p01_beat == 8'd0);
      p02_last  <= (p01_beat == 8'd255);
      for (int i = 0; i < 16; i++) begin
        p02_edge_term[i] <= edge_used[i] ? edge_term[i] : 10'd0;
      end
      p02_temporal_term <= temporal_term;
    end
  end

  // --------------------------------------------------------------------------
  // Sums by direction p03
  // --------------------------------------------------------------------------

  logic             p03_valid;
  logic             p03_first;
  logic             p03_last;
  logic [3:0][11:0] p03_direction;
  logic [1:0][10:0] p03_temporal_pair;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p03_valid <= 1'b0;
    end else begin
      p03_valid <= p02_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p02_valid) begin
      p03_first <= p02_first;
      p03_last  <= p02_last;
      for (int d = 0; d < 4; d++) begin
        p03_direction[d] <= 12'(p02_edge_term[4*d])   + 12'(p02_edge_term[4*d+1])
                          + 12'(p02_edge_term[4*d+2]) + 12'(p02_edge_term[4*d+3]);
      end
      p03_temporal_pair[0] <= 11'(p02_temporal_term[0]) + 11'(p02_temporal_term[1]);
      p03_temporal_pair[1] <= 11'(p02_temporal_term[2]) + 11'(p02_temporal_term[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Sums of the beat p04
  // --------------------------------------------------------------------------

  logic        p04_valid;
  logic        p04_first;
  logic        p04_last;
  logic [13:0] p04_edge;
  logic [11:0] p04_temporal;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p04_valid <= 1'b0;
    end else begin
      p04_valid <= p03_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p03_valid) begin
      p04_first    <= p03_first;
      p04_last     <= p03_last;
      p04_edge     <= 14'(p03_direction[0]) + 14'(p03_direction[1])
                    + 14'(p03_direction[2]) + 14'(p03_direction[3]);
      p04_temporal <= 12'(p03_temporal_pair[0]) + 12'(p03_temporal_pair[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Block sums p05
  // --------------------------------------------------------------------------

  logic        p05_last;
  logic [21:0] p05_edge_sum;
  logic [19:0] p05_temporal_sum;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p05_last <= 1'b0;
    end else begin
      p05_last <= p04_valid & p04_last;
    end
  end

  always_ff @(posedge clk) begin
    if (p04_valid) begin
      p05_edge_sum     <= (p04_first ? 22'd0 : p05_edge_sum) + 22'(p04_edge);
      p05_temporal_sum <= (p04_first ? 20'd0 : p05_temporal_sum) + 20'(p04_temporal);
    end
  end

  // --------------------------------------------------------------------------
  // Hold and output p06 to p08
  // --------------------------------------------------------------------------

  // The next block's beat 0 may restart the sums while the last beat moves
  // on, so the totals wait in p06 until the last beat reaches p08
  logic        p06_last;
  logic        p07_last;
  logic [21:0] p06_edge_energy;
  logic [19:0] p06_temporal_sad;
  logic [21:0] p08_edge_energy;
  logic [19:0] p08_temporal_sad;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p06_last <= 1'b0;
      p07_last <= 1'b0;
    end else begin
      p06_last <= p05_last;
      p07_last <= p06_last;
    end
  end

  always_ff @(posedge clk) begin
    if (p05_last) begin
      p06_edge_energy  <= p05_edge_sum;
      p06_temporal_sad <= p05_temporal_sum;
    end
    if (p07_last) begin
      p08_edge_energy  <= p06_edge_energy;
      p08_temporal_sad <= p06_temporal_sad;
    end
  end

  assign edge_energy  = p08_edge_energy;
  assign temporal_sad = p08_temporal_sad;

endmodule
