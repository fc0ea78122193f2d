// ============================================================================
// aqm_block.sv                        Block cost, log2 and record FIFO
// ============================================================================

module aqm_block (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        port_reset,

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
  // Record p17, frame number and frame sum
  // --------------------------------------------------------------------------

  logic [63:0] record;
  logic [8:0]  frame_number;
  logic        frame_start;
  logic        p17_log_valid;
  logic [15:0] p17_log;
  logic        p17_frame_last;
  logic        p17_frame_sum_valid;
  logic [28:0] p17_frame_sum;

  assign record = {frame_number, p16_cost, p02_frame_last, p16_temporal,
                   p02_block_y, p02_block_x, p16_log};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p17_log_valid       <= 1'b0;
      p17_frame_sum_valid <= 1'b0;
      frame_number        <= 9'd0;
      frame_start         <= 1'b1;
    end else begin
      p17_log_valid       <= p16_valid;
      p17_frame_sum_valid <= p16_valid & p02_frame_last;
      if (p16_valid) begin
        frame_start <= p02_frame_last;
        if (p02_frame_last) begin
          frame_number <= frame_number + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p16_valid) begin
      p17_log        <= p16_log;
      p17_frame_last <= p02_frame_last;
      p17_frame_sum  <= (frame_start ? 29'd0 : p17_frame_sum) + 29'(p16_log);
    end
  end

  assign log_valid       = p17_log_valid;
  assign log_value       = p17_log;
  assign log_frame_last  = p17_frame_last;
  assign frame_sum_valid = p17_frame_sum_valid;
  assign frame_sum       = p17_frame_sum;

  // --------------------------------------------------------------------------
  // Record FIFO
  // --------------------------------------------------------------------------

  // The head entry is the output register. It is loaded straight at p17
  // when it is free, so an empty FIFO adds no cycle to the record latency.
  logic [63:0] p17_record;
  logic        p17_record_valid;
  logic [63:0] waiting_record;
  logic        waiting_valid;
  logic        pop;
  logic        head_from_record;
  logic        head_from_waiting;
  logic        waiting_from_record;

  assign pop                 = p17_record_valid & m_axis_tready;
  assign head_from_record    = p16_valid & (~p17_record_valid | (pop & ~waiting_valid));
  assign head_from_waiting   = pop & waiting_valid;
  assign waiting_from_record = p16_valid & p17_record_valid & ~(pop & ~waiting_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p17_record_valid <= 1'b0;
      waiting_valid    <= 1'b0;
    end else begin
      p17_record_valid <= head_from_record | head_from_waiting | (p17_record_valid & ~pop);
      waiting_valid    <= waiting_from_record | (waiting_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_waiting) begin
      p17_record <= waiting_record;
    end else if (head_from_record) begin
      p17_record <= record;
    end
    if (waiting_from_record) begin
      waiting_record <= record;
    end
  end

  assign m_axis_tdata  = p17_record;
  assign m_axis_tvalid = p17_record_valid & ~port_reset;
  assign m_axis_tlast  = p17_record[31];

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // Entries in use or reserved by admitted blocks. A record moves from
  // reserved to used when it enters the FIFO, which leaves the count alone.
  logic [1:0] claimed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      claimed <= 2'd0;
    end else if (block_admit && !pop) begin
      claimed <= claimed + 2'd1;
    end else if (pop && !block_admit) begin
      claimed <= claimed - 2'd1;
    end
  end

  assign record_slot_free = (claimed != 2'd2);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(p16_valid && waiting_valid && !pop))
        else $error("aqm_block: record FIFO overflow");
      assert (!(block_admit && claimed == 2'd2))
        else $error("aqm_block: block admitted without a free record entry");
    end
  end

endmodule
