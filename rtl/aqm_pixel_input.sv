// ============================================================================
// aqm_pixel_input.sv                  Pixel stream input and admission
// ============================================================================

module aqm_pixel_input (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [79:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  input  logic [6:0]  frame_width,
  input  logic [6:0]  frame_height,
  input  logic        commit_pending,
  input  logic        record_slot_free,
  input  logic        map_slot_free,
  input  logic        normalize_idle,

  output logic        shadow_load,
  output logic        block_admit,
  output logic        tlast_error,
  output logic        tuser_error,

  output logic        p01_valid,
  output logic [39:0] p01_source,
  output logic [39:0] p01_previous,
  output logic [7:0]  p01_beat,
  output logic [6:0]  p01_block_x,
  output logic [6:0]  p01_block_y,
  output logic        p01_frame_last
);

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  // One entry is enough because ready falls as soon as a beat waits here.
  // Beats pass straight into p01 while the skid register is empty, so the
  // last beat of a block never pays a cycle of latency.
  logic        ready;
  logic        skid_valid;
  logic [79:0] skid_data;
  logic        skid_last;
  logic        skid_user;

  logic        input_fire;
  logic [79:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        head_valid;

  assign s_axis_tready = ready & ~core_reset;
  assign input_fire    = s_axis_tvalid & s_axis_tready;

  assign head_valid = skid_valid | input_fire;
  assign head_data  = skid_valid ? skid_data : s_axis_tdata;
  assign head_last  = skid_valid ? skid_last : s_axis_tlast;
  assign head_user  = skid_valid ? skid_user : s_axis_tuser;

  // --------------------------------------------------------------------------
  // Position of the head beat
  // --------------------------------------------------------------------------

  // The counters run one beat ahead of the p01 position. Both step after
  // each cycle in which p01 holds a beat, since that beat leaves p01 at the
  // edge, so neither waits for the handshake. A beat taken now is placed at
  // the counters when p01 is full and at the p01 position when it is empty.
  logic [7:0] beat;
  logic [6:0] block_x;
  logic [6:0] block_y;
  logic [6:0] last_x;
  logic [6:0] last_y;
  logic       count_last_column;
  logic       count_last_row;
  logic       count_frame_end;

  logic       first_beat;
  logic       last_beat;
  logic       last_block;
  logic       frame_start;

  assign last_x = frame_width - 7'd1;
  assign last_y = frame_height - 7'd1;

  assign count_last_column = (block_x == last_x);
  assign count_last_row    = (block_y == last_y);
  assign count_frame_end   = (beat == 8'd255) & count_last_column & count_last_row;

  assign first_beat  = p01_valid ? (beat == 8'd0)   : (p01_beat == 8'd0);
  assign last_beat   = p01_valid ? (beat == 8'd255) : (p01_beat == 8'd255);
  assign last_block  = p01_valid ? count_last_column & count_last_row
                                 : (p01_block_x == last_x) & (p01_block_y == last_y);
  assign frame_start = first_beat & (p01_valid ? (block_x == 7'd0) & (block_y == 7'd0)
                                               : (p01_block_x == 7'd0) & (p01_block_y == 7'd0));

  // --------------------------------------------------------------------------
  // Shadow copy and admission
  // --------------------------------------------------------------------------

  // A frame's first beat with a commit pending at its handshake is parked in
  // the skid register, and the copy is taken in the next cycle. The choice
  // is kept with the beat, so a commit written while it waits for admission
  // stays pending for the next frame.
  logic slots_free;
  logic admit;
  logic copy_wanted;
  logic copy_needed;
  logic head_ready;
  logic load;
  logic skid_capture;
  logic skid_valid_next;

  assign slots_free  = record_slot_free & map_slot_free & (normalize_idle | ~last_block);
  assign admit       = ~first_beat | slots_free;
  assign copy_needed = skid_valid ? copy_wanted : frame_start & commit_pending;
  assign head_ready  = admit & ~copy_needed;

  assign shadow_load = skid_valid & copy_wanted;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      copy_wanted <= 1'b0;
    end else begin
      copy_wanted <= ~skid_valid & frame_start & commit_pending;
    end
  end

  // Keep tvalid off every enable. It arrives late from the west pins, so
  // only the valid, ready and error flags see it.
  assign load            = head_valid & head_ready;
  assign skid_valid_next = head_valid & ~head_ready;
  assign skid_capture    = ~skid_valid & ~head_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
      ready      <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      ready      <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_capture) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_user <= s_axis_tuser;
    end
  end

  // --------------------------------------------------------------------------
  // Position counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat           <= 8'd1;
      block_x        <= 7'd0;
      block_y        <= 7'd0;
      p01_beat       <= 8'd0;
      p01_block_x    <= 7'd0;
      p01_block_y    <= 7'd0;
      p01_frame_last <= 1'b0;
    end else if (p01_valid) begin
      p01_beat       <= beat;
      p01_block_x    <= block_x;
      p01_block_y    <= block_y;
      p01_frame_last <= count_frame_end;
      beat           <= beat + 8'd1;
      if (beat == 8'd255) begin
        if (count_last_column) begin
          block_x <= 7'd0;
          block_y <= count_last_row ? 7'd0 : block_y + 7'd1;
        end else begin
          block_x <= block_x + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input register p01
  // --------------------------------------------------------------------------

  // The pixels load in every cycle, beat or not, and only p01_valid marks a
  // beat. Every reader of p01 qualifies it with p01_valid.
  logic p01_tlast_error;
  logic p01_tuser_error;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p01_valid       <= 1'b0;
      p01_tlast_error <= 1'b0;
      p01_tuser_error <= 1'b0;
    end else begin
      p01_valid       <= load;
      p01_tlast_error <= load & (head_last != last_beat);
      p01_tuser_error <= load & (head_user != frame_start);
    end
  end

  always_ff @(posedge clk) begin
    p01_source   <= head_data[39:0];
    p01_previous <= head_data[79:40];
  end

  assign block_admit = p01_valid & (p01_beat == 8'd0);
  assign tlast_error = p01_tlast_error;
  assign tuser_error = p01_tuser_error;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset) begin
      assert (beat == p01_beat + 8'd1)
        else $error("aqm_pixel_input: counters not one beat ahead of p01");
      assert (!(shadow_load && load))
        else $error("aqm_pixel_input: beat loaded in the cycle of a shadow copy");
      if (skid_valid) begin
        assert (!input_fire)
          else $error("aqm_pixel_input: beat accepted while the skid register is full");
        assert (!p01_valid)
          else $error("aqm_pixel_input: skid register full while p01 holds a beat");
      end
    end
  end

endmodule
