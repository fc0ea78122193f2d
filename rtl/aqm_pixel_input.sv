// ============================================================================
// aqm_pixel_input.sv                  Pixel stream input and admission
// ============================================================================

module aqm_pixel_input (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        port_reset,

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

  // One entry is enough because ready falls as soon as a beat waits here, and
  // that beat drains in the next cycle. Later beats then pass straight into
  // p01 again, so the last beat of a block never pays a cycle of latency.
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

  assign s_axis_tready = ready & ~port_reset;
  assign input_fire    = s_axis_tvalid & s_axis_tready;

  assign head_valid = skid_valid | input_fire;
  assign head_data  = skid_valid ? skid_data : s_axis_tdata;
  assign head_last  = skid_valid ? skid_last : s_axis_tlast;
  assign head_user  = skid_valid ? skid_user : s_axis_tuser;

  // --------------------------------------------------------------------------
  // Position of the head beat
  // --------------------------------------------------------------------------

  logic [7:0] beat;
  logic [6:0] block_x;
  logic [6:0] block_y;
  logic       first_beat;
  logic       last_beat;
  logic       last_column;
  logic       last_row;
  logic       last_block;
  logic       frame_start;
  logic       frame_end;

  assign first_beat  = (beat == 8'd0);
  assign last_beat   = (beat == 8'd255);
  assign last_column = (block_x == frame_width - 7'd1);
  assign last_row    = (block_y == frame_height - 7'd1);
  assign last_block  = last_column & last_row;
  assign frame_start = first_beat & (block_x == 7'd0) & (block_y == 7'd0);
  assign frame_end   = last_beat & last_block;

  // --------------------------------------------------------------------------
  // Shadow copy and admission
  // --------------------------------------------------------------------------

  // A frame's first beat reaches the head in its handshake cycle, because
  // beats are taken only into an empty skid register. With a commit pending
  // it is parked for one cycle, so its admission sees the new frame size.
  logic slots_free;
  logic admit;
  logic load;
  logic skid_push;
  logic skid_valid_next;

  assign shadow_load = input_fire & frame_start & commit_pending;

  assign slots_free = record_slot_free & map_slot_free & (normalize_idle | ~last_block);
  assign admit      = ~first_beat | slots_free;
  assign load       = head_valid & admit & ~shadow_load;

  assign skid_push       = input_fire & ~load;
  assign skid_valid_next = skid_push | (skid_valid & ~load);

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
    if (skid_push) begin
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
      beat    <= 8'd0;
      block_x <= 7'd0;
      block_y <= 7'd0;
    end else if (load) begin
      beat <= beat + 8'd1;
      if (last_beat) begin
        if (last_column) begin
          block_x <= 7'd0;
          block_y <= last_row ? 7'd0 : block_y + 7'd1;
        end else begin
          block_x <= block_x + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input register p01
  // --------------------------------------------------------------------------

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
    if (load) begin
      p01_source      <= head_data[39:0];
      p01_previous    <= head_data[79:40];
      p01_beat        <= beat;
      p01_block_x     <= block_x;
      p01_block_y     <= block_y;
      p01_frame_last  <= frame_end;
    end
  end

  assign block_admit = p01_valid & (p01_beat == 8'd0);
  assign tlast_error = p01_tlast_error;
  assign tuser_error = p01_tuser_error;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset && skid_valid) begin
      assert (!input_fire)
        else $error("aqm_pixel_input: beat accepted while the skid register is full");
    end
  end

endmodule
