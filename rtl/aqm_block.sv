// ============================================================================
// aqm_block.sv                        Block cost, log2 and record FIFO
// ============================================================================

module aqm_block (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        p01_valid,
  input  logic [7:0]  p01_beat,
  input  logic [6:0]  p01_block_x,
  input  logic [6:0]  p01_block_y,
  input  logic        p01_frame_last,
  input  logic [7:0]  edge_weight,
  input  logic        block_admit,

  input  logic        intra_valid,
  input  logic [20:0] intra_cost,
  input  logic [21:0] edge_energy,
  input  logic [19:0] temporal_sad,

  output logic        record_slot_free,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        log_valid,
  output logic [15:0] log_value,
  output logic        log_frame_last,
  output logic        frame_sum_valid,
  output logic [28:0] frame_sum
);

  // --------------------------------------------------------------------------
  // Block context p02
  // --------------------------------------------------------------------------

  // Taken with the block's last beat in p01. The next block's last beat
  // follows at least 256 cycles later, long after the record is written.
  logic [6:0] p02_block_x;
  logic [6:0] p02_block_y;
  logic       p02_frame_last;
  logic [7:0] p02_edge_weight;

  always_ff @(posedge clk) begin
    if (p01_valid && p01_beat == 8'd255) begin
      p02_block_x     <= p01_block_x;
      p02_block_y     <= p01_block_y;
      p02_frame_last  <= p01_frame_last;
      p02_edge_weight <= edge_weight;
    end
  end

  // --------------------------------------------------------------------------
  // Weighted edge energy p09 and p10
  // --------------------------------------------------------------------------

  // The product runs freely, because edge energy and weight hold for a whole
  // block. It has settled by the time the last beat reaches p10.
  logic [25:0] p09_product_low;
  logic [25:0] p09_product_high;
  logic [21:0] p10_weighted;
  logic [21:0] weighted;

  assign weighted = 22'((30'(p09_product_low) + {p09_product_high, 4'd0}) >> 8);

  always_ff @(posedge clk) begin
    p09_product_low  <= edge_energy * p02_edge_weight[3:0];
    p09_product_high <= edge_energy * p02_edge_weight[7:4];
    p10_weighted     <= weighted;
  end

  // --------------------------------------------------------------------------
  // Cost p13 and p14
  // --------------------------------------------------------------------------

  logic        temporal_lower;
  logic        p13_valid;
  logic        p13_temporal;
  logic [19:0] p13_minimum;
  logic        p14_valid;
  logic        p14_temporal;
  logic [22:0] p14_cost;

  assign temporal_lower = (21'(temporal_sad) < intra_cost);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p13_valid <= 1'b0;
      p14_valid <= 1'b0;
    end else begin
      p13_valid <= intra_valid;
      p14_valid <= p13_valid;
    end
  end

  // The minimum never exceeds the SAD, so it fits 20 bits.
  always_ff @(posedge clk) begin
    p13_temporal <= temporal_lower;
    p13_minimum  <= temporal_lower ? temporal_sad : intra_cost[19:0];
    p14_temporal <= p13_temporal;
    p14_cost     <= 23'(p13_minimum) + 23'(p10_weighted);
  end

  // --------------------------------------------------------------------------
  // Log2 p15 and p16
  // --------------------------------------------------------------------------

  logic        p15_valid;
  logic        p15_temporal;
  logic [4:0]  p15_lead;
  logic [22:0] p15_cost;
  logic        p16_valid;
  logic        p16_temporal;
  logic [15:0] p16_log;
  logic [22:0] p16_cost;
  logic [4:0]  lead;
  logic [10:0] fraction;

  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 23; i++) begin
      if (p14_cost[i]) begin
        lead = 5'(i);
      end
    end
  end

  // The leading one is moved to bit 22, and the 11 bits below it are the
  // fraction.
  assign fraction = 11'((p15_cost << (5'd22 - p15_lead)) >> 11);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p15_valid <= 1'b0;
      p16_valid <= 1'b0;
    end else begin
      p15_valid <= p14_valid;
      p16_valid <= p15_valid;
    end
  end

  always_ff @(posedge clk) begin
    p15_temporal <= p14_temporal;
    p15_lead     <= lead;
    p15_cost     <= p14_cost;
    p16_temporal <= p15_temporal;
    p16_log      <= {p15_lead, fraction};
    p16_cost     <= p15_cost;
  end

  // --------------------------------------------------------------------------
  // Record p17, frame number and log
  // --------------------------------------------------------------------------

  logic [63:0] record;
  logic [8:0]  frame_number;
  logic        p17_log_valid;
  logic [15:0] p17_log;
  logic        p17_frame_last;

  assign record = {frame_number, p16_cost, p02_frame_last, p16_temporal,
                   p02_block_y, p02_block_x, p16_log};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p17_log_valid <= 1'b0;
      frame_number  <= 9'd0;
    end else begin
      p17_log_valid <= p16_valid;
      if (p16_valid && p02_frame_last) begin
        frame_number <= frame_number + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p16_valid) begin
      p17_log        <= p16_log;
      p17_frame_last <= p02_frame_last;
    end
  end

  assign log_valid      = p17_log_valid;
  assign log_value      = p17_log;
  assign log_frame_last = p17_frame_last;

  // --------------------------------------------------------------------------
  // Frame sum p18
  // --------------------------------------------------------------------------

  // The sum is taken from the p17 log, one cycle late, to start the 29-bit
  // addition at a register. frame_sum_valid follows the frame's last
  // log_valid by one cycle.
  logic        frame_start;
  logic        p18_frame_sum_valid;
  logic [28:0] p18_frame_sum;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p18_frame_sum_valid <= 1'b0;
      frame_start         <= 1'b1;
    end else begin
      p18_frame_sum_valid <= p17_log_valid & p17_frame_last;
      if (p17_log_valid) begin
        frame_start <= p17_frame_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p17_log_valid) begin
      p18_frame_sum <= (frame_start ? 29'd0 : p18_frame_sum) + 29'(p17_log);
    end
  end

  assign frame_sum_valid = p18_frame_sum_valid;
  assign frame_sum       = p18_frame_sum;

  // --------------------------------------------------------------------------
  // Record entries and port
  // --------------------------------------------------------------------------

  // The two entries of p17_record are the record register p17. Only
  // read_select, entry_valid and output_valid see m_axis_tready, to keep the
  // port's input path short. A record is written with p16_valid alone as the
  // enable, because the block's reservation guarantees a free entry at
  // write_select.
  logic [63:0] p17_record [2];
  logic [1:0]  p17_record_last;
  logic [1:0]  entry_valid;
  logic        write_select;
  logic        read_select;
  logic        read_select_last;
  logic        output_valid;
  logic        write;
  logic        pop;
  logic        popped;

  assign write  = p16_valid;
  assign pop    = output_valid & m_axis_tready;
  // Pop seen one cycle late
  assign popped = read_select ^ read_select_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select     <= 1'b0;
      read_select_last <= 1'b0;
    end else begin
      write_select     <= write_select ^ write;
      read_select_last <= read_select;
    end
  end

  // Port state, popped or held
  logic [1:0] entry_valid_held;
  logic [1:0] entry_valid_popped;
  logic       read_select_held;
  logic       read_select_popped;
  logic       output_valid_held;
  logic       output_valid_popped;

  // m_axis_tready arrives late from the east pins, so it only selects
  // between two next states formed from registers, with the reset folded
  // into both. The head is valid after the edge with a new record, a second
  // held record or an unpopped head.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_valid_held[i]   = ~core_reset & ((write & (write_select == 1'(i))) | entry_valid[i]);
      entry_valid_popped[i] = ~core_reset & ((write & (write_select == 1'(i))) |
                                             (entry_valid[i] & ~(output_valid & (read_select == 1'(i)))));
    end
    read_select_held    = ~core_reset & read_select;
    read_select_popped  = ~core_reset & (read_select ^ output_valid);
    output_valid_held   = ~core_reset & (write | (&entry_valid) | output_valid);
    output_valid_popped = ~core_reset & (write | (&entry_valid));
  end

  always_ff @(posedge clk) begin
    entry_valid  <= m_axis_tready ? entry_valid_popped  : entry_valid_held;
    read_select  <= m_axis_tready ? read_select_popped  : read_select_held;
    output_valid <= m_axis_tready ? output_valid_popped : output_valid_held;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (write && write_select == 1'(i)) begin
        p17_record[i]      <= record;
        p17_record_last[i] <= p02_frame_last;
      end
    end
  end

  // m_axis_tlast takes its own copy of record bit 31 to keep the load off
  // the tdata output.
  assign m_axis_tdata  = read_select ? p17_record[1] : p17_record[0];
  assign m_axis_tvalid = output_valid & ~core_reset;
  assign m_axis_tlast  = read_select ? p17_record_last[1] : p17_record_last[0];

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // Entries in use or reserved by admitted blocks. A record moves from
  // reserved to used when it is written, which leaves the count alone. A
  // pop is counted one cycle late to keep m_axis_tready off this count.
  logic [1:0] claimed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      claimed <= 2'd0;
    end else if (block_admit && !popped) begin
      claimed <= claimed + 2'd1;
    end else if (popped && !block_admit) begin
      claimed <= claimed - 2'd1;
    end
  end

  assign record_slot_free = (claimed != 2'd2);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(write && entry_valid[write_select]))
        else $error("aqm_block: record written into a full entry");
      assert (!(pop && !entry_valid[read_select]))
        else $error("aqm_block: record popped from an empty entry");
      assert (output_valid == entry_valid[read_select])
        else $error("aqm_block: record output valid differs from its entry");
      assert (!(block_admit && claimed == 2'd2))
        else $error("aqm_block: block admitted without a free record entry");
      assert (claimed >= 2'(entry_valid[0]) + 2'(entry_valid[1]))
        else $error("aqm_block: record entries held without a reservation");
    end
  end

endmodule
