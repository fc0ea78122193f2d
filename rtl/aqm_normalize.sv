// ============================================================================
// aqm_normalize.sv                    Frame mean, QP offsets and offset stream
// ============================================================================

module aqm_normalize (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        p01_valid,
  input  logic        p01_frame_last,
  input  logic [6:0]  frame_width,
  input  logic [6:0]  frame_height,
  input  logic [23:0] reciprocal,
  input  logic [7:0]  strength,
  input  logic [3:0]  clip,
  input  logic        frame_sum_valid,
  input  logic [28:0] frame_sum,
  input  logic        map_write_idle,

  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_accept,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,

  output logic        busy,
  output logic [10:0] next_address,
  output logic [10:0] address_count,
  output logic        idle,
  output logic        frame_done,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  // Map read credits. A read holds its credit for seven cycles at full rate,
  // and the ninth credit lets the stream resume at full rate after
  // backpressure. The FIFO has two entries fewer than the credits because
  // both output entries are full whenever it grows.
  localparam int DEPTH       = 9;
  localparam int STORE       = DEPTH - 2;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam int COUNT_BITS  = $clog2(STORE + 1);
  localparam int INDEX_BITS  = $clog2(STORE);

  localparam int MEAN_STEPS = 29;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PRODUCT,
    STATE_COUNT,
    STATE_WAIT,
    STATE_MEAN,
    STATE_READ
  } state_t;

  state_t      state;
  logic        frame_start;
  logic        mean_start;
  logic        mean_end;
  logic        sum_ready;
  logic [4:0]  mean_step;
  logic        data_clk;

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] occupancy;
  logic                   beat_sent;
  logic                   beat_sent_last;
  logic                   last_sent_last;

  assign frame_start = p01_valid & p01_frame_last & (state == STATE_IDLE);
  assign mean_start  = (state == STATE_WAIT) & sum_ready & map_write_idle;
  assign mean_end    = (state == STATE_MEAN) & (mean_step == 5'(MEAN_STEPS));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE:    if (frame_start) state <= STATE_PRODUCT;
        STATE_PRODUCT: state <= STATE_COUNT;
        STATE_COUNT:   state <= STATE_WAIT;
        STATE_WAIT:    if (mean_start) state <= STATE_MEAN;
        STATE_MEAN:    if (mean_end) state <= STATE_READ;
        STATE_READ:    if (last_sent_last) state <= STATE_IDLE;
        default:       state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || state == STATE_IDLE) begin
      sum_ready <= 1'b0;
    end else if (frame_sum_valid) begin
      sum_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_MEAN) begin
      mean_step <= 5'd0;
    end else begin
      mean_step <= mean_step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= last_sent_last;
    end
  end

  assign busy = (state == STATE_MEAN) | (state == STATE_READ);
  assign idle = (state == STATE_IDLE) & ~(p01_valid & p01_frame_last);

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------

  // Runs from the frame's last beat to its last offset, and in reset
  aqm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    ((state != STATE_IDLE) | frame_start | core_reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // --------------------------------------------------------------------------
  // Frame settings
  // --------------------------------------------------------------------------

  logic [6:0]  width_latched;
  logic [6:0]  height_latched;
  logic [23:0] reciprocal_latched;
  logic [7:0]  strength_latched;
  logic [3:0]  clip_latched;
  logic [12:0] block_count;
  logic [10:0] last_address;

  always_ff @(posedge data_clk) begin
    if (frame_start) begin
      width_latched      <= frame_width;
      height_latched     <= frame_height;
      reciprocal_latched <= reciprocal;
      strength_latched   <= strength;
      clip_latched       <= clip;
    end
    if (state == STATE_PRODUCT) begin
      block_count <= 13'(width_latched * height_latched);
    end
    if (state == STATE_COUNT) begin
      address_count <= 11'((block_count + 13'd3) >> 2);
      last_address  <= 11'((block_count - 13'd1) >> 2);
    end
  end

  // --------------------------------------------------------------------------
  // Mean
  // --------------------------------------------------------------------------

  // Shift-add multiply of the frame sum by the reciprocal, one sum bit per
  // cycle. The high part starts at 2^23 so that the product comes out
  // rounded, and the low part starts with the frame sum and shifts it out.
  logic [23:0] product_high;
  logic [28:0] product_low;
  logic [24:0] product_sum;
  logic [15:0] mean;

  assign product_sum = {1'b0, product_high} +
                       (product_low[0] ? {1'b0, reciprocal_latched} : 25'd0);

  always_ff @(posedge data_clk) begin
    if (frame_sum_valid && state != STATE_IDLE && state != STATE_MEAN) begin
      product_low <= frame_sum;
    end else if (state == STATE_MEAN && !mean_end) begin
      product_low <= {product_sum[0], product_low[28:1]};
    end

    if (mean_start) begin
      product_high <= 24'h80_0000;
    end else if (state == STATE_MEAN && !mean_end) begin
      product_high <= product_sum[24:1];
    end

    if (mean_end) begin
      mean <= (|product_high[23:11]) ? 16'hFFFF
                                     : {product_high[10:0], product_low[28:24]};
    end
  end

  // --------------------------------------------------------------------------
  // Map reads
  // --------------------------------------------------------------------------

  logic [10:0] issue_address;

  assign read_request = (state == STATE_READ) & (issue_address != address_count) &
                        (occupancy < CREDIT_BITS'(DEPTH));
  assign read_address = issue_address;

  always_ff @(posedge clk) begin
    if (state != STATE_READ) begin
      issue_address <= 11'd0;
    end else if (read_accept) begin
      issue_address <= issue_address + 11'd1;
    end
  end

  // Counts the reads whose data is held in the pipeline, so the map can
  // overwrite those addresses
  always_ff @(posedge clk) begin
    if (state != STATE_READ) begin
      next_address <= 11'd0;
    end else if (read_data_valid) begin
      next_address <= next_address + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + CREDIT_BITS'(read_accept) - CREDIT_BITS'(beat_sent_last);
    end
  end

  // --------------------------------------------------------------------------
  // Offset pipeline
  // --------------------------------------------------------------------------

  // Four stages from the map data to the product, rounded on the way into
  // the FIFO
  logic               capture_valid;
  logic               difference_valid;
  logic               partial_valid;
  logic               product_valid;
  logic               capture_last;
  logic               difference_last;
  logic               partial_last;
  logic               product_last;

  logic [15:0]        capture_log  [4];
  logic signed [16:0] difference   [4];
  logic signed [20:0] partial_low  [4];
  logic signed [20:0] partial_high [4];
  logic signed [24:0] product      [4];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid    <= 1'b0;
      difference_valid <= 1'b0;
      partial_valid    <= 1'b0;
      product_valid    <= 1'b0;
    end else begin
      capture_valid    <= read_data_valid;
      difference_valid <= capture_valid;
      partial_valid    <= difference_valid;
      product_valid    <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_last    <= next_address == last_address;
    difference_last <= capture_last;
    partial_last    <= difference_last;
    product_last    <= partial_last;
  end

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      capture_log[lane]  <= read_data[16*lane +: 16];
      difference[lane]   <= $signed({1'b0, capture_log[lane]}) - $signed({1'b0, mean});
      partial_low[lane]  <= 21'(difference[lane]) * 21'($signed({1'b0, strength_latched[3:0]}));
      partial_high[lane] <= 21'(difference[lane]) * 21'($signed({1'b0, strength_latched[7:4]}));
      product[lane]      <= (25'(partial_high[lane]) <<< 4) + 25'(partial_low[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and clipping
  // --------------------------------------------------------------------------

  // The magnitude is (|p| + 2^16) >> 17. For a negative p this equals
  // (~p >> 17) plus one when bit 16 of ~p is set or p has no bit below 16,
  // which avoids a full-width negation.
  function automatic logic [7:0] offset_of(input logic signed [24:0] value);
    logic        negative;
    logic [7:0]  magnitude_bits;
    logic        round_up;
    logic [7:0]  magnitude;
    logic [7:0]  clipped;

    negative       = value[24];
    magnitude_bits = negative ? ~value[23:16] : value[23:16];
    round_up       = magnitude_bits[0] | (negative & (value[15:0] == 16'd0));
    magnitude      = {1'b0, magnitude_bits[7:1]} + {7'd0, round_up};
    clipped        = (magnitude > 8'd12) ? 8'd12 : magnitude;
    return negative ? -clipped : clipped;
  endfunction

  // Lanes past the frame's last block are sent as 0. The offsets of
  // release 1.2, clipped at 12, stay nets of their own before and after
  // the lane gating, and the clip at CLIP selects after them
  // (aqm_offset_clip).
  logic [1:0]  last_lanes;
  logic [3:0]  lane_used;
  logic [31:0] raw_offsets_base;
  logic [31:0] raw_offsets;
  logic [31:0] offsets_base;
  logic [31:0] offsets;

  assign last_lanes = block_count[1:0];

  always_comb begin
    case (last_lanes)
      2'd1:    lane_used = product_last ? 4'b0001 : 4'b1111;
      2'd2:    lane_used = product_last ? 4'b0011 : 4'b1111;
      2'd3:    lane_used = product_last ? 4'b0111 : 4'b1111;
      default: lane_used = 4'b1111;
    endcase

    for (int lane = 0; lane < 4; lane++) begin
      raw_offsets_base[8*lane +: 8] = offset_of(product[lane]);
      offsets_base[8*lane +: 8]     = lane_used[lane] ? raw_offsets_base[8*lane +: 8] : 8'd0;
      offsets[8*lane +: 8]          = lane_used[lane] ? raw_offsets[8*lane +: 8] : 8'd0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_clip
    aqm_offset_clip u_offset_clip (
      .product (product[lane]),
      .clip    (clip_latched),
      .base    (raw_offsets_base[8*lane +: 8]),
      .offset  (raw_offsets[8*lane +: 8])
    );
  end

  // --------------------------------------------------------------------------
  // Offset FIFO and output entries
  // --------------------------------------------------------------------------

  // Only read_select, entry_valid and output_valid see m_axis_tready, to
  // keep the port's input path short. The rest of the unit takes a sent beat
  // one cycle late from the moved read select.
  logic [32:0]           fifo_entry [STORE];
  logic [INDEX_BITS-1:0] fifo_write;
  logic [INDEX_BITS-1:0] fifo_read;
  logic [COUNT_BITS-1:0] fifo_count;
  logic [32:0]           entry [2];
  logic [1:0]            entry_valid;
  logic                  write_select;
  logic                  read_select;
  logic                  read_select_last;
  logic                  output_valid;
  logic                  entry_load;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic [32:0]           fifo_head;

  // Oldest FIFO beat
  always_comb begin
    fifo_head = fifo_entry[0];
    for (int k = 1; k < STORE; k++) begin
      if (fifo_read == INDEX_BITS'(k)) begin
        fifo_head = fifo_entry[k];
      end
    end
  end

  assign entry_load = ~entry_valid[write_select] & (product_valid | (fifo_count != '0));
  assign fifo_pop   = entry_load & (fifo_count != '0);
  assign fifo_push  = product_valid & ~(entry_load & (fifo_count == '0));

  always_ff @(posedge data_clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= {product_last, offsets};
    end
    for (int i = 0; i < 2; i++) begin
      if (entry_load && write_select == 1'(i)) begin
        entry[i] <= fifo_pop ? fifo_head : {product_last, offsets};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_write       <= '0;
      fifo_read        <= '0;
      fifo_count       <= '0;
      write_select     <= 1'b0;
      read_select_last <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= (fifo_write == INDEX_BITS'(STORE - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == INDEX_BITS'(STORE - 1)) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
      write_select     <= write_select ^ entry_load;
      read_select_last <= read_select;
    end
  end

  // Port state, sent or held
  logic [1:0] entry_valid_held;
  logic [1:0] entry_valid_sent;
  logic       read_select_held;
  logic       read_select_sent;
  logic       output_valid_held;
  logic       output_valid_sent;

  // m_axis_tready arrives late from the east pins, so it only selects
  // between two next states formed from registers, with the reset folded
  // into both. The head is valid after the edge with a newly loaded beat,
  // a second held beat or an unsent head.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_valid_held[i] = ~core_reset & ((entry_load & (write_select == 1'(i))) | entry_valid[i]);
      entry_valid_sent[i] = ~core_reset & ((entry_load & (write_select == 1'(i))) |
                                           (entry_valid[i] & ~(output_valid & (read_select == 1'(i)))));
    end
    read_select_held  = ~core_reset & read_select;
    read_select_sent  = ~core_reset & (read_select ^ output_valid);
    output_valid_held = ~core_reset & (entry_load | (&entry_valid) | output_valid);
    output_valid_sent = ~core_reset & (entry_load | (&entry_valid));
  end

  always_ff @(posedge clk) begin
    entry_valid  <= m_axis_tready ? entry_valid_sent  : entry_valid_held;
    read_select  <= m_axis_tready ? read_select_sent  : read_select_held;
    output_valid <= m_axis_tready ? output_valid_sent : output_valid_held;
  end

  // The stream valid drops in the first cycle of a core reset
  assign beat_sent     = output_valid & m_axis_tready;
  assign m_axis_tvalid = output_valid & ~core_reset;
  assign m_axis_tdata  = read_select ? entry[1][31:0] : entry[0][31:0];
  assign m_axis_tlast  = read_select ? entry[1][32] : entry[0][32];

  // Sent beat seen one cycle late. The sent entry still holds its last flag
  // here, because an entry is reloaded no earlier than the edge after its
  // valid bit clears.
  assign beat_sent_last = read_select ^ read_select_last;
  assign last_sent_last = beat_sent_last &
                          (read_select_last ? entry[1][32] : entry[0][32]);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(entry_load && entry_valid[write_select]))
        else $error("aqm_normalize: offset beat loaded into a full entry");
      assert (!(beat_sent && !entry_valid[read_select]))
        else $error("aqm_normalize: offset beat sent from an empty entry");
      assert (output_valid == entry_valid[read_select])
        else $error("aqm_normalize: offset output valid differs from its entry");
      assert (!(fifo_push && !fifo_pop && fifo_count == COUNT_BITS'(STORE)))
        else $error("aqm_normalize: offset FIFO overflow");
      assert (occupancy <= CREDIT_BITS'(DEPTH))
        else $error("aqm_normalize: more map reads in flight than credits");
    end
  end

endmodule
