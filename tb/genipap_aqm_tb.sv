// ============================================================================
// genipap_aqm_tb.sv                   Top-level self-checking testbench
// ============================================================================

// Reset ports are driven with non-blocking assignments on clk edges from the
// test tasks, so that the synchronizers and the bench model see the same edge.
// verilator lint_off INITIALDLY

// Level under test: genipap_aqm or genipap_aqm_sq, which share their ports
`ifndef AQM_DUT
`define AQM_DUT genipap_aqm
`endif

module genipap_aqm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MaxBeats        = 131072;
  localparam int MaxRecords      = 16384;
  localparam int MaxFrames       = 64;
  localparam int MaxErrors       = 256;
  localparam int MaxPatternBeats = 16384;
  localparam int MaxSegmentBeats = 2228224;
  localparam int History         = 4096;
  localparam int MaxLatency      = 17;
  localparam real MinGpixels     = 3.9;

  localparam int WordBeats       = 16 * 256;
  localparam int ThrottlePeriod  = 7;
  localparam int StallMinCycles  = 12000;

  localparam logic [11:0] AddrId         = 12'h000;
  localparam logic [11:0] AddrControl    = 12'h004;
  localparam logic [11:0] AddrFrameSize  = 12'h008;
  localparam logic [11:0] AddrEdgeWeight = 12'h00C;
  localparam logic [11:0] AddrReciprocal = 12'h010;
  localparam logic [11:0] AddrStrength   = 12'h014;
  localparam logic [11:0] AddrStatus     = 12'h018;
  localparam logic [11:0] AddrIrqEnable  = 12'h01C;
  localparam logic [11:0] AddrFrameCount = 12'h020;

  localparam logic [31:0] IdValue         = 32'h4151_4D03;
  localparam logic [31:0] ResetFrameSize  = 32'h0044_0078;
  localparam logic [31:0] ResetEdgeWeight = 32'h0000_0040;
  localparam logic [31:0] ResetReciprocal = 32'd2056;
  localparam logic [31:0] ResetStrength   = 32'h0000_0C40;

  localparam logic [31:0] StatusTlast      = 32'h1;
  localparam logic [31:0] StatusTuser      = 32'h2;
  localparam logic [31:0] StatusFrameDone  = 32'h4;
  localparam logic [31:0] StatusCommitDone = 32'h8;

  localparam logic [1:0] KindRead      = 2'd0;
  localparam logic [1:0] KindWrite     = 2'd1;
  localparam logic [1:0] KindWriteRead = 2'd2;

  localparam int ReadyHigh   = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow    = 2;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real   period_ns = 1.0;
  string test_name = "";
  int    seed      = 1;
  logic  bench_failed = 1'b0;
  logic  master_failed;
  logic  clock_failed;
  logic  record_check_failed;
  logic  offset_check_failed;

  // The flags of the checkers are read directly, because a continuous
  // assignment is not updated within the process that sets a flag
  function automatic logic failed_yet();
    return bench_failed || master_failed || clock_failed || record_check_failed || offset_check_failed;
  endfunction

  // ==========================================================================
  // Clock, resets and the design
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        axil_rst_n = 1'b0;
  int          cycle      = 0;
  logic        checks_on  = 1'b0;

  logic [79:0] s_axis_pix_tdata  = '0;
  logic        s_axis_pix_tvalid = 1'b0;
  logic        s_axis_pix_tready;
  logic        s_axis_pix_tlast  = 1'b0;
  logic        s_axis_pix_tuser  = 1'b0;
  logic [63:0] m_axis_rec_tdata;
  logic        m_axis_rec_tvalid;
  logic        m_axis_rec_tready;
  logic        m_axis_rec_tlast;
  logic [31:0] m_axis_qp_tdata;
  logic        m_axis_qp_tvalid;
  logic        m_axis_qp_tready;
  logic        m_axis_qp_tlast;
  logic        s_axil_aclk;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic [7:0]  scan_out;

  `AQM_DUT dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (m_axis_rec_tready),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_qp_tdata   (m_axis_qp_tdata),
    .m_axis_qp_tvalid  (m_axis_qp_tvalid),
    .m_axis_qp_tready  (m_axis_qp_tready),
    .m_axis_qp_tlast   (m_axis_qp_tlast),
    .s_axil_aclk       (s_axil_aclk),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // Edge count: changed on the falling edge, so every process of a rising
  // edge reads the number of that edge
  always @(negedge clk) cycle <= cycle + 1;

  // FRAME_COUNT restarts with the register reset
  always @(negedge clk) begin
    if (axil_left > 0) frames_counted = 0;
  end

  // Port values before each rising clk edge, sampled half a period earlier.
  // Every check and handshake of a rising edge uses these copies, so that it
  // does not depend on the order in which the simulator evaluates the
  // design's processes of that edge.
  logic        pix_valid   = 1'b0;
  logic        pix_ready   = 1'b0;
  logic        rec_valid   = 1'b0;
  logic        rec_ready   = 1'b0;
  logic        rec_last    = 1'b0;
  logic [63:0] rec_data    = '0;
  logic        qp_valid    = 1'b0;
  logic        qp_ready    = 1'b0;
  logic        qp_last     = 1'b0;
  logic [31:0] qp_data     = '0;
  logic        aw_ready    = 1'b0;
  logic        w_ready     = 1'b0;
  logic        ar_ready    = 1'b0;
  logic        b_valid     = 1'b0;
  logic [1:0]  b_resp      = '0;
  logic        r_valid     = 1'b0;
  logic [31:0] r_data      = '0;
  logic [1:0]  r_resp      = '0;

  always @(negedge clk) begin
    pix_valid = s_axis_pix_tvalid;
    pix_ready = s_axis_pix_tready;
    rec_valid = m_axis_rec_tvalid;
    rec_ready = m_axis_rec_tready;
    rec_last  = m_axis_rec_tlast;
    rec_data  = m_axis_rec_tdata;
    qp_valid  = m_axis_qp_tvalid;
    qp_ready  = m_axis_qp_tready;
    qp_last   = m_axis_qp_tlast;
    qp_data   = m_axis_qp_tdata;
    aw_ready  = s_axil_awready;
    w_ready   = s_axil_wready;
    ar_ready  = s_axil_arready;
    b_valid   = s_axil_bvalid;
    b_resp    = s_axil_bresp;
    r_valid   = s_axil_rvalid;
    r_data    = s_axil_rdata;
    r_resp    = s_axil_rresp;
  end

  // ==========================================================================
  // Reset model and clock checks
  // ==========================================================================

  int   core_left;
  int   axil_left;
  logic core_was_reset;
  logic axil_was_reset;
  int   both_count;
  int   last_axil_rise;
  int   clock_stops;
  int   clock_restarts;
  bit   axil_edge_history [0:History-1];

  aqm_tb_reset_model u_reset_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .core_left      (core_left),
    .axil_left      (axil_left),
    .core_was_reset (core_was_reset),
    .axil_was_reset (axil_was_reset),
    .both_count     (both_count)
  );

  aqm_tb_clock_check u_clock_check (
    .clk              (clk),
    .axil_clock       (s_axil_aclk),
    .enable           (checks_on),
    .period_ns        (period_ns),
    .cycle            (cycle),
    .both_count       (both_count),
    .axil_was_reset   (axil_was_reset),
    .last_rise_cycle  (last_axil_rise),
    .stops_seen       (clock_stops),
    .restarts_checked (clock_restarts),
    .failed           (clock_failed)
  );

  always @(negedge clk) axil_edge_history[cycle % History] = last_axil_rise == cycle;

  // ==========================================================================
  // Register master
  // ==========================================================================

  int          axil_request_count   = 0;
  logic [1:0]  axil_request_kind    = KindRead;
  logic [11:0] axil_request_address = '0;
  logic [31:0] axil_request_data    = '0;
  logic [3:0]  axil_request_strobe  = '0;
  logic        axil_random          = 1'b0;
  logic        axil_eager           = 1'b0;
  logic        axil_hold_rready     = 1'b0;
  int          axil_done_count;
  logic        axil_done_aborted;
  logic        axil_done_first_edge;
  logic [31:0] axil_done_data;
  int          axil_write_cycle;
  logic        axil_busy;
  bit          axil_lock = 1'b0;

  aqm_tb_axil_master u_axil_master (
    .aclk            (s_axil_aclk),
    .cycle           (cycle),
    .reset_left      (axil_left),
    .enable          (checks_on),
    .random_timing   (axil_random),
    .eager_start     (axil_eager),
    .hold_rready     (axil_hold_rready),
    .request_count   (axil_request_count),
    .request_kind    (axil_request_kind),
    .request_address (axil_request_address),
    .request_data    (axil_request_data),
    .request_strobe  (axil_request_strobe),
    .done_count      (axil_done_count),
    .done_aborted    (axil_done_aborted),
    .done_first_edge (axil_done_first_edge),
    .done_data       (axil_done_data),
    .write_cycle     (axil_write_cycle),
    .busy            (axil_busy),
    .failed          (master_failed),
    .awaddr          (s_axil_awaddr),
    .awvalid         (s_axil_awvalid),
    .awready         (aw_ready),
    .wdata           (s_axil_wdata),
    .wstrb           (s_axil_wstrb),
    .wvalid          (s_axil_wvalid),
    .wready          (w_ready),
    .bresp           (b_resp),
    .bvalid          (b_valid),
    .bready          (s_axil_bready),
    .araddr          (s_axil_araddr),
    .arvalid         (s_axil_arvalid),
    .arready         (ar_ready),
    .rdata           (r_data),
    .rresp           (r_resp),
    .rvalid          (r_valid),
    .rready          (s_axil_rready)
  );

  // Register port outputs change only on s_axil_aclk edges
  logic [5:0] axil_outputs_prior = '0;
  logic [5:0] axil_outputs_now;
  assign axil_outputs_now = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq};

  always @(negedge clk) begin
    if (checks_on) begin
      if ($isunknown(irq)) fail("irq is unknown");
      if (axil_outputs_now !== axil_outputs_prior && last_axil_rise != cycle)
        fail($sformatf("register port ready, valid or irq changed without an s_axil_aclk edge (%06b to %06b)",
                       axil_outputs_prior, axil_outputs_now));
    end
    axil_outputs_prior = axil_outputs_now;
  end

  // ==========================================================================
  // Output stream protocol
  // ==========================================================================

  aqm_tb_stream_check u_record_check (
    .clk        (clk),
    .enable     (checks_on),
    .cycle      (cycle),
    .reset_left (core_left),
    .name       ("records"),
    .valid      (rec_valid),
    .ready      (rec_ready),
    .payload    ({rec_last, rec_data}),
    .failed     (record_check_failed)
  );

  aqm_tb_stream_check u_offset_check (
    .clk        (clk),
    .enable     (checks_on),
    .cycle      (cycle),
    .reset_left (core_left),
    .name       ("offsets"),
    .valid      (qp_valid),
    .ready      (qp_ready),
    .payload    ({32'd0, qp_last, qp_data}),
    .failed     (offset_check_failed)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_header      [0:4];
  logic [63:0] case_settings    [0:MaxFrames-1];
  logic [83:0] case_beats       [0:MaxBeats-1];
  logic [63:0] case_records     [0:MaxRecords-1];
  logic [32:0] case_offsets     [0:MaxRecords-1];
  logic [31:0] case_frame_beats [0:MaxFrames-1];
  logic [31:0] case_errors      [0:MaxErrors-1];
  logic [83:0] case_patterns    [0:MaxPatternBeats-1];
  logic [31:0] case_rules       [0:MaxFrames-1];
  bit          case_generated;

  string case_root = "tests/cases";
  int    case_frames;
  int    case_beat_total;
  int    case_record_total;
  int    case_offset_total;
  int    case_error_total;
  int    frame_blocks       [0:MaxFrames-1];
  int    frame_first_beat   [0:MaxFrames-1];
  int    frame_beat_count   [0:MaxFrames-1];
  int    frame_first_record [0:MaxFrames-1];
  int    frame_first_offset [0:MaxFrames-1];
  int    frame_offset_beats [0:MaxFrames-1];

  // ==========================================================================
  // Segment: the frames streamed since the last core reset
  // ==========================================================================

  int seg_frames = 0;
  int seg_length = 0;
  int seg_first_number = 0;
  int seg_beat         [0:MaxSegmentBeats-1];
  int seg_frame_case   [0:MaxFrames];
  int seg_frame_start  [0:MaxFrames];
  int seg_record_start [0:MaxFrames];
  int seg_offset_start [0:MaxFrames];
  int clean_from = MaxSegmentBeats;
  bit flip_tlast  [0:MaxSegmentBeats-1];
  bit flip_tuser  [0:MaxSegmentBeats-1];
  int schedule[$];

  // Source controls
  int   segment_request = 0;
  int   segment_seen    = 0;
  logic drive_enable    = 1'b0;
  logic drive_restart   = 1'b0;
  int   drive_pause     = 0;
  int   drive_release   = 0;
  int   gap_percent     = 0;
  int   record_ready_mode = ReadyHigh;
  int   offset_ready_mode = ReadyHigh;

  // Source and scoreboard state
  int          drive_position  = 0;
  int          drive_frame     = 0;
  int          frames_pushed   = 0;
  int          handshake_cycle [0:MaxSegmentBeats-1];
  int          first_handshake = -1;
  int          last_handshake  = -1;
  int          beats_accepted  = 0;
  logic [63:0] expected_records[$];
  logic [32:0] expected_offsets[$];
  int          block_done_cycle[$];
  int          block_done_stalls[$];
  int          records_received = 0;
  int          offsets_received = 0;
  int          frames_done      = 0;
  int          frames_counted   = 0;
  int          frame_done_cycle[$];
  int          record_stalls    = 0;
  logic        record_head_seen = 1'b0;
  int          latency_max      = -1;
  int          latency_blocks   = 0;
  int          progress_cycle   = 0;
  int          pixel_stalls     = 0;
  int          offset_stalls    = 0;
  int          restart_cycle    = -1;

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  // A failure stops the run at the end of the time step; later messages of
  // the same step are suppressed, so the first failure is the one reported.
  task automatic fail(input string message);
    if (!failed_yet()) $display("BENCH FAIL: %s (time %0.3f ns, clk edge %0d)", message, $realtime, cycle);
    bench_failed = 1'b1;
    $finish(0);
  endtask

  function automatic string frame_label(int index, bit offsets);
    int p;
    p = 0;
    while (p + 1 < seg_frames && index >= (offsets ? seg_offset_start[p + 1] : seg_record_start[p + 1])) p++;
    return $sformatf("segment frame %0d (case frame %0d), %0s %0d of the frame", p, seg_frame_case[p],
                     offsets ? "beat" : "block", index - (offsets ? seg_offset_start[p] : seg_record_start[p]));
  endfunction

  // ==========================================================================
  // Pixel source, output sinks and scoreboard
  // ==========================================================================

  always @(posedge clk) begin
    logic        in_reset, restart, pixel_hs, record_hs, offset_hs, offer;
    int          frame_position, latency, p;
    logic [83:0] beat;
    logic [63:0] record_expected;
    logic [32:0] offset_expected;
    logic [32:0] offset_got;

    in_reset  = core_left > 0;
    pixel_hs  = pix_valid && pix_ready;
    record_hs = rec_valid && rec_ready;
    offset_hs = qp_valid && qp_ready;

    if (checks_on) begin
      if ($isunknown(pix_ready)) fail("s_axis_pix_tready is unknown");
      if (in_reset && (pixel_hs || record_hs || offset_hs))
        fail($sformatf("stream handshake while the core domain is in reset (pixels %0d, records %0d, offsets %0d)",
                       pixel_hs, record_hs, offset_hs));
    end
    if (pixel_hs || record_hs || offset_hs) progress_cycle = cycle;

    // New segment
    if (segment_request != segment_seen) begin
      segment_seen = segment_request;
      drive_position = 0;
      drive_frame    = 0;
      frames_pushed  = 0;
      first_handshake = -1;
      last_handshake  = -1;
      beats_accepted  = 0;
      records_received = 0;
      offsets_received = 0;
      latency_max    = -1;
      latency_blocks = 0;
      expected_records.delete();
      expected_offsets.delete();
      block_done_cycle.delete();
      block_done_stalls.delete();
      record_head_seen = 1'b0;
      for (int i = 0; i < seg_length; i++) handshake_cycle[i] = -1;
      s_axis_pix_tvalid <= 1'b0;
    end

    if (in_reset) begin
      // Everything in flight is dropped
      expected_records.delete();
      expected_offsets.delete();
      block_done_cycle.delete();
      block_done_stalls.delete();
      record_head_seen = 1'b0;
      frames_done      = 0;
      frames_counted   = 0;
      frame_done_cycle.delete();
    end else begin
      // Accepted beat
      if (pixel_hs) begin
        handshake_cycle[drive_position] = cycle;
        if (first_handshake < 0) first_handshake = cycle;
        last_handshake = cycle;
        beats_accepted++;
        frame_position = drive_position - seg_frame_start[drive_frame];
        if (frame_position % 256 == 255) begin
          block_done_cycle.push_back(cycle);
          block_done_stalls.push_back(record_stalls);
        end
        drive_position++;
        while (drive_frame + 1 < seg_frames && drive_position >= seg_frame_start[drive_frame + 1]) drive_frame++;
      end

      // Records and their latency
      if (checks_on && rec_valid && !record_head_seen) begin
        if (block_done_cycle.size() == 0)
          fail($sformatf("record 0x%016h valid before the last beat of its block was accepted", rec_data));
        latency = cycle - block_done_cycle[0];
        if (record_stalls == block_done_stalls[0]) begin
          latency_blocks++;
          if (latency > latency_max) latency_max = latency;
        end
        record_head_seen = 1'b1;
      end
      if (rec_valid && !rec_ready) record_stalls++;
      if (qp_valid && !qp_ready) offset_stalls++;
      if (pix_valid && !pix_ready) pixel_stalls++;
      if (checks_on && record_hs) begin
        if (expected_records.size() == 0)
          fail($sformatf("unexpected record 0x%016h tlast %0d after %0d records", rec_data,
                         rec_last, records_received));
        record_expected = expected_records.pop_front();
        if (rec_data !== record_expected || rec_last !== record_expected[31])
          fail($sformatf("record %0d, %0s: expected 0x%016h tlast %0d, got 0x%016h tlast %0d",
                         records_received, frame_label(records_received, 1'b0), record_expected,
                         record_expected[31], rec_data, rec_last));
        void'(block_done_cycle.pop_front());
        void'(block_done_stalls.pop_front());
        record_head_seen = 1'b0;
        records_received++;
      end

      // Offsets
      if (checks_on && offset_hs) begin
        offset_got = {qp_last, qp_data};
        if (expected_offsets.size() == 0)
          fail($sformatf("unexpected offset beat 0x%08h tlast %0d after %0d beats", qp_data,
                         qp_last, offsets_received));
        offset_expected = expected_offsets.pop_front();
        if (offset_got !== offset_expected)
          fail($sformatf("offset beat %0d, %0s: expected 0x%08h tlast %0d, got 0x%08h tlast %0d",
                         offsets_received, frame_label(offsets_received, 1'b1), offset_expected[31:0],
                         offset_expected[32], qp_data, qp_last));
        offsets_received++;
        if (qp_last) begin
          frames_done++;
          frames_counted++;
          frame_done_cycle.push_back(cycle);
        end
      end
    end

    // Pixel source: restart with the first beat in the first cycle after the
    // core reset, otherwise hold the offered beat until its handshake
    restart = drive_restart && core_left == 1;
    if (restart) begin
      seg_first_number = 0;
      drive_position   = 0;
      drive_frame      = 0;
      frames_pushed    = 0;
      restart_cycle    = cycle;
      first_handshake  = -1;
      last_handshake   = -1;
      beats_accepted   = 0;
      records_received = 0;
      offsets_received = 0;
      latency_max      = -1;
      latency_blocks   = 0;
      for (int i = 0; i < seg_length; i++) handshake_cycle[i] = -1;
    end
    if ((!in_reset || restart) && (!pix_valid || pixel_hs || restart)) begin
      offer = drive_enable && drive_position < seg_length && drive_position < drive_pause &&
              cycle + 1 >= drive_release;
      if (offer && gap_percent > 0 && $urandom_range(99, 0) < gap_percent) offer = 1'b0;
      if (offer) begin
        frame_position = drive_position - seg_frame_start[drive_frame];
        if (frame_position == 0 && frames_pushed == drive_frame) begin
          p = drive_frame;
          for (int r = 0; r < frame_blocks[seg_frame_case[p]]; r++) begin
            record_expected = case_records[frame_first_record[seg_frame_case[p]] + r];
            record_expected[63:55] = 9'(seg_first_number + p);
            expected_records.push_back(record_expected);
          end
          for (int o = 0; o < frame_offset_beats[seg_frame_case[p]]; o++)
            expected_offsets.push_back(case_offsets[frame_first_offset[seg_frame_case[p]] + o]);
          frames_pushed++;
        end
        beat = case_beat(seg_beat[drive_position]);
        s_axis_pix_tvalid <= 1'b1;
        s_axis_pix_tdata  <= beat[79:0];
        if (drive_position >= clean_from) begin
          s_axis_pix_tlast <= (frame_position % 256 == 255) ^ flip_tlast[drive_position];
          s_axis_pix_tuser <= (frame_position == 0) ^ flip_tuser[drive_position];
        end else begin
          s_axis_pix_tlast <= beat[80];
          s_axis_pix_tuser <= beat[81];
        end
      end else begin
        s_axis_pix_tvalid <= 1'b0;
      end
    end
  end

  // Output readiness
  aqm_tb_ready_source u_record_ready (
    .clk   (clk),
    .mode  (record_ready_mode),
    .valid (rec_valid),
    .ready (m_axis_rec_tready)
  );

  aqm_tb_ready_source u_offset_ready (
    .clk   (clk),
    .mode  (offset_ready_mode),
    .valid (qp_valid),
    .ready (m_axis_qp_tready)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int watchdog_limit  = 400000;
  bit watch_progress  = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (cycle > watchdog_limit)
        fail($sformatf("watchdog after %0d clk cycles: records %0d of %0d, offset beats %0d of %0d, beats %0d of %0d",
                       cycle, records_received, seg_record_start[seg_frames], offsets_received,
                       seg_offset_start[seg_frames], drive_position, seg_length));
      if (watch_progress && cycle - progress_cycle > 20000)
        fail($sformatf("no stream handshake for 20000 clk cycles: records %0d of %0d, offset beats %0d of %0d, beats %0d of %0d",
                       records_received, seg_record_start[seg_frames], offsets_received,
                       seg_offset_start[seg_frames], drive_position, seg_length));
    end
  end

  // ==========================================================================
  // Waits, case files and segments
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_axil_edges(input int count);
    repeat (count) @(posedge s_axil_aclk);
    @(negedge clk);
  endtask

  task automatic load_case(input string name);
    string dir;
    int    beat, record, offset, file;
    dir = {case_root, "/", name, "/"};
    $readmemh({dir, "header.hex"}, case_header);
    case_frames       = int'(case_header[0]);
    case_beat_total   = int'(case_header[1]);
    case_record_total = int'(case_header[2]);
    case_offset_total = int'(case_header[3]);
    case_error_total  = int'(case_header[4]);

    // A case with a rule file keeps block patterns instead of its beats
    file = $fopen({dir, "rule.hex"}, "r");
    case_generated = file != 0;
    if (case_generated) $fclose(file);

    if (case_frames < 1 || case_frames > MaxFrames || (!case_generated && case_beat_total > MaxBeats) ||
        case_record_total > MaxRecords || case_offset_total > MaxRecords || case_error_total > MaxErrors)
      fail($sformatf("case %0s: header out of the bench's range", name));
    $readmemh({dir, "settings.hex"}, case_settings);
    if (case_generated) begin
      $readmemh({dir, "rule.hex"}, case_rules);
      $readmemh({dir, "patterns.hex"}, case_patterns);
      for (int f = 0; f < case_frames; f++)
        if (case_rules[f][23:16] == 0 || int'(case_rules[f][23:16]) * 256 > MaxPatternBeats)
          fail($sformatf("case %0s: frame %0d has %0d patterns", name, f, case_rules[f][23:16]));
    end else begin
      $readmemh({dir, "beats.hex"}, case_beats);
    end
    $readmemh({dir, "records.hex"}, case_records);
    $readmemh({dir, "offsets.hex"}, case_offsets);
    $readmemh({dir, "frame_beats.hex"}, case_frame_beats);
    if (case_error_total > 0) $readmemh({dir, "errors.hex"}, case_errors);

    // Frame geometry
    beat = 0;
    record = 0;
    offset = 0;
    for (int f = 0; f < case_frames; f++) begin
      frame_blocks[f]       = int'(case_settings[f][6:0]) * int'(case_settings[f][14:8]);
      frame_first_beat[f]   = beat;
      frame_beat_count[f]   = frame_blocks[f] * 256;
      frame_first_record[f] = record;
      frame_first_offset[f] = offset;
      frame_offset_beats[f] = (frame_blocks[f] + 3) / 4;
      if (frame_blocks[f] < 1 || int'(case_frame_beats[f]) != beat)
        fail($sformatf("case %0s: frame %0d does not start at beat %0d", name, f, beat));
      beat   += frame_beat_count[f];
      record += frame_blocks[f];
      offset += frame_offset_beats[f];
    end
    if (beat != case_beat_total || record != case_record_total || offset != case_offset_total)
      fail($sformatf("case %0s: frame sizes give %0d beats, %0d records, %0d offset beats against the header",
                     name, beat, record, offset));
    $display("case %0s: %0d frames, %0d beats, %0d records, %0d offset beats, %0d errors", name,
             case_frames, case_beat_total, case_record_total, case_offset_total, case_error_total);
  endtask

  // Beat of the loaded case, for a pattern case the beat of the pattern that
  // the frame's rule picks for the block: (step x block + start) mod count
  function automatic logic [83:0] case_beat(int index);
    int          f, position, pattern;
    logic [31:0] rule;
    if (!case_generated) return case_beats[index];
    f = 0;
    while (f + 1 < case_frames && index >= frame_first_beat[f + 1]) f++;
    position = index - frame_first_beat[f];
    rule     = case_rules[f];
    pattern  = (int'(rule[15:8]) * (position / 256) + int'(rule[7:0])) % int'(rule[23:16]);
    return {2'b00, position == 0, position % 256 == 255, case_patterns[pattern * 256 + position % 256][79:0]};
  endfunction

  function automatic logic [31:0] size_word(int f);
    return {9'd0, case_settings[f][14:8], 9'd0, case_settings[f][6:0]};
  endfunction

  function automatic bit same_settings(int a, int b);
    return case_settings[a][59:0] == case_settings[b][59:0];
  endfunction

  function automatic bit constant_settings();
    for (int f = 1; f < case_frames; f++) if (!same_settings(0, f)) return 1'b0;
    return 1'b1;
  endfunction

  // Segment from the schedule of case frames. A segment that follows
  // another without a core reset continues its frame numbers.
  task automatic build_segment(input bit follow = 1'b0);
    int length, records, offsets;
    if (schedule.size() > MaxFrames) fail("schedule too long");
    seg_first_number = follow ? seg_first_number + seg_frames : 0;
    length  = 0;
    records = 0;
    offsets = 0;
    foreach (schedule[p]) begin
      seg_frame_case[p]   = schedule[p];
      seg_frame_start[p]  = length;
      seg_record_start[p] = records;
      seg_offset_start[p] = offsets;
      if (length + frame_beat_count[schedule[p]] > MaxSegmentBeats) fail("segment too long");
      for (int b = 0; b < frame_beat_count[schedule[p]]; b++) begin
        seg_beat[length] = frame_first_beat[schedule[p]] + b;
        flip_tlast[length] = 1'b0;
        flip_tuser[length] = 1'b0;
        length++;
      end
      records += frame_blocks[schedule[p]];
      offsets += frame_offset_beats[schedule[p]];
    end
    seg_frames = schedule.size();
    seg_length = length;
    seg_frame_start[seg_frames]  = length;
    seg_record_start[seg_frames] = records;
    seg_offset_start[seg_frames] = offsets;
    clean_from  = MaxSegmentBeats;
    drive_pause = length;
    segment_request++;
    while (segment_seen != segment_request) @(negedge clk);
  endtask

  function automatic int records_total();
    return seg_record_start[seg_frames];
  endfunction

  function automatic int offsets_total();
    return seg_offset_start[seg_frames];
  endfunction

  task automatic wait_handshake(input int position);
    while (handshake_cycle[position] < 0) @(negedge clk);
  endtask

  task automatic wait_segment_done();
    watch_progress = 1'b1;
    while (records_received < records_total() || offsets_received < offsets_total()) @(negedge clk);
    watch_progress = 1'b0;
  endtask

  // Frames whose last offset beat was sent at or before an edge
  function automatic int frames_done_by(int edge_number);
    int count;
    count = 0;
    foreach (frame_done_cycle[i]) if (frame_done_cycle[i] <= edge_number) count++;
    return count;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic axil_access(input logic [1:0] kind, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] read_data, output logic aborted,
                             output logic first_edge);
    int ticket;
    while (axil_lock) @(negedge clk);
    axil_lock = 1'b1;
    axil_request_kind    = kind;
    axil_request_address = address;
    axil_request_data    = data;
    axil_request_strobe  = strobe;
    axil_request_count++;
    ticket = axil_request_count;
    wait (axil_done_count == ticket);
    read_data  = axil_done_data;
    aborted    = axil_done_aborted;
    first_edge = axil_done_first_edge;
    axil_lock  = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic        aborted, first_edge;
    axil_access(KindWrite, address, data, strobe, unused, aborted, first_edge);
    if (aborted) fail($sformatf("write of 0x%08h to 0x%03h got no response", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic aborted, first_edge;
    axil_access(KindRead, address, '0, '0, data, aborted, first_edge);
    if (aborted) fail($sformatf("read of 0x%03h got no response", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%0s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_irq(input logic expected, input string what);
    wait_axil_edges(3);
    if (irq !== expected) fail($sformatf("%0s: irq is %0d, expected %0d", what, irq, expected));
  endtask

  task automatic program_settings(input int f);
    reg_write(AddrFrameSize,  size_word(f));
    reg_write(AddrEdgeWeight, {24'd0, case_settings[f][23:16]});
    reg_write(AddrReciprocal, {8'd0, case_settings[f][47:24]});
    reg_write(AddrStrength,   {20'd0, case_settings[f][59:48]});
  endtask

  task automatic expect_settings(input int f, input string what);
    expect_register(AddrFrameSize,  size_word(f), what);
    expect_register(AddrEdgeWeight, {24'd0, case_settings[f][23:16]}, what);
    expect_register(AddrReciprocal, {8'd0, case_settings[f][47:24]}, what);
    expect_register(AddrStrength,   {20'd0, case_settings[f][59:48]}, what);
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(AddrId,         IdValue,         what);
    expect_register(AddrFrameSize,  ResetFrameSize,  what);
    expect_register(AddrEdgeWeight, ResetEdgeWeight, what);
    expect_register(AddrReciprocal, ResetReciprocal, what);
    expect_register(AddrStrength,   ResetStrength,   what);
    expect_register(AddrStatus,     32'd0,           what);
    expect_register(AddrIrqEnable,  32'd0,           what);
  endtask

  task automatic wait_commit_taken();
    logic [31:0] value;
    int          start;
    start = cycle;
    forever begin
      reg_read(AddrControl, value);
      if (value[0] == 1'b0) break;
      if (cycle - start > 200000) fail("CONTROL.COMMIT stayed pending");
    end
  endtask

  // ==========================================================================
  // Settings in force
  // ==========================================================================

  // Frame p of the segment takes the shadow copy made at its start when a
  // commit is pending, so the settings of p are written after the copy of
  // the frame before and committed before p starts. A frame with the
  // settings of its predecessor gets no commit and keeps the old copy. The
  // next frame's writes then straddle its start: half before, the other half
  // and the commit once its first record shows that it has started.
  int  commit_done_cycle [0:MaxFrames-1];
  bit  straddle_done = 1'b0;
  bit  copy_seen_for_second = 1'b0;

  task automatic check_commit_in_time(input int p);
    if (handshake_cycle[seg_frame_start[p]] >= 0 &&
        handshake_cycle[seg_frame_start[p]] < commit_done_cycle[p] + 2)
      fail($sformatf("bench could not commit the settings of segment frame %0d before its first beat", p));
  endtask

  task automatic settings_manager();
    bit committed [0:MaxFrames-1];
    committed[0] = 1'b1;
    for (int p = 1; p < seg_frames; p++) begin
      int f;
      f = seg_frame_case[p];
      committed[p] = 1'b0;
      if (same_settings(f, seg_frame_case[p - 1])) continue;
      wait_commit_taken();
      if (p == 2) copy_seen_for_second = 1'b1;
      if (committed[p - 1]) begin
        program_settings(f);
      end else begin
        // Straddle the start of frame p - 1
        reg_write(AddrFrameSize,  size_word(f));
        reg_write(AddrEdgeWeight, {24'd0, case_settings[f][23:16]});
        if (handshake_cycle[seg_frame_start[p - 1]] >= 0)
          fail($sformatf("bench could not write half the settings of segment frame %0d before frame %0d started",
                         p, p - 1));
        while (records_received <= seg_record_start[p - 1]) @(negedge clk);
        reg_write(AddrReciprocal, {8'd0, case_settings[f][47:24]});
        reg_write(AddrStrength,   {20'd0, case_settings[f][59:48]});
        straddle_done = 1'b1;
      end
      reg_write(AddrControl, 32'd1);
      commit_done_cycle[p] = cycle;
      committed[p] = 1'b1;
      @(negedge clk);
      @(negedge clk);
      check_commit_in_time(p);
    end
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================

  task automatic power_on();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    checks_on  <= 1'b1;
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    @(negedge clk);
  endtask

  // Start a segment with frame 0's settings committed
  task automatic start_segment_with_settings(input bit follow = 1'b0);
    build_segment(follow);
    program_settings(seg_frame_case[0]);
    reg_write(AddrControl, 32'd1);
  endtask

  // Quiet end of a run: no output beyond the expected ones, FRAME_COUNT
  task automatic finish_run();
    record_ready_mode = ReadyHigh;
    offset_ready_mode = ReadyHigh;
    wait_cycles(300);
    if (records_received != records_total() || offsets_received != offsets_total())
      fail($sformatf("received %0d records and %0d offset beats, expected %0d and %0d", records_received,
                     offsets_received, records_total(), offsets_total()));
    if (rec_valid || qp_valid) fail("output valid after the last expected output");
    expect_register(AddrFrameCount, 32'(frames_counted % 65536), "FRAME_COUNT at the end");
  endtask

  task automatic report_latency();
    if (latency_blocks == 0) fail("no block met no backpressure, so the record latency was not measured");
    $display("FIGURE record_latency_cycles %0d", latency_max);
    $display("record latency: %0d blocks without backpressure, maximum %0d cycles", latency_blocks, latency_max);
    if (latency_max > MaxLatency)
      fail($sformatf("record latency %0d cycles exceeds %0d", latency_max, MaxLatency));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real seconds, gpixels;
    load_case("workload");
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    fork settings_manager(); join_none
    drive_enable = 1'b1;
    fork
      wait_segment_done();
      begin
        // A read of FRAME_COUNT held across frame 0's last offset beat must
        // keep its data until rready rises
        logic [31:0] count;
        while (records_received < seg_record_start[1]) @(negedge clk);
        axil_hold_rready = 1'b1;
        fork
          begin
            reg_read(AddrFrameCount, count);
            if (count > 1) fail($sformatf("FRAME_COUNT read %0d around the end of frame 0", count));
          end
        join_none
        wait_cycles(400);
        if (frames_done < 1) fail("frame 0 was not done while the FRAME_COUNT read was held");
        axil_hold_rready = 1'b0;
      end
    join
    finish_run();
    seconds = real'(last_handshake - first_handshake) * period_ns;
    gpixels = 4.0 * real'(beats_accepted) / seconds;
    if (latency_blocks != records_total())
      fail($sformatf("only %0d of %0d blocks were measured without backpressure", latency_blocks, records_total()));
    $display("FIGURE gpixels_per_s %0.4f", gpixels);
    $display("FIGURE traffic_start_ns %0.3f", real'(first_handshake) * period_ns);
    $display("FIGURE traffic_end_ns %0.3f", real'(last_handshake) * period_ns);
    $display("throughput: %0d beats from edge %0d to %0d", beats_accepted, first_handshake, last_handshake);
    report_latency();
    if (gpixels < MinGpixels) fail($sformatf("throughput %0.4f Gpixel/s is below %0.1f", gpixels, MinGpixels));
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    int          lower, upper, request;
    load_case("random_3x2");
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    fork settings_manager(); join_none
    gap_percent       = 35;
    record_ready_mode = ReadyRandom;
    offset_ready_mode = ReadyRandom;
    drive_enable      = 1'b1;
    fork
      wait_segment_done();
      // FRAME_COUNT follows the frames as a level
      while (records_received < records_total() || offsets_received < offsets_total()) begin
        request = cycle;
        reg_read(AddrFrameCount, value);
        lower = frames_done_by(request - 8);
        upper = frames_done_by(cycle);
        if (int'(value) < lower || int'(value) > upper)
          fail($sformatf("FRAME_COUNT read %0d while %0d to %0d frames were done", value, lower, upper));
        wait_cycles($urandom_range(60, 10));
      end
    join
    finish_run();
    report_latency();

    run_throttled_full_frame();
  endtask

  // Offset ready high for one cycle in every period until a count of offset
  // beats has been sent
  task automatic throttle_offsets(input int period, input int beat_count);
    while (offsets_received < beat_count) begin
      offset_ready_mode = (cycle % period == 0) ? ReadyHigh : ReadyLow;
      @(negedge clk);
    end
    offset_ready_mode = ReadyHigh;
  endtask

  // A 120 x 68 frame normalized at one offset beat in seven cycles while the
  // next frame streams at full rate. At one beat in four the normalization
  // would end about when the next frame's word 1 is complete, so the slower
  // rate is used to keep the reads going while words 0 to 2 are written.
  task automatic run_throttled_full_frame();
    int next_start, first_offset, word_0, word_1, word_2, old_last;
    drive_enable = 1'b0;
    load_case("full_frame");
    if (case_frames != 2 || frame_blocks[0] != 8160 || frame_blocks[1] <= 48)
      fail("full_frame case needs a 120 x 68 frame and a next frame of more than three words");
    schedule.delete();
    schedule = '{0, 1};
    start_segment_with_settings(1'b1);
    fork settings_manager(); join_none

    // The long segment gets the watchdog's allowance again on top of one
    // cycle for each of its beats
    watchdog_limit += cycle + seg_length;

    gap_percent       = 0;
    record_ready_mode = ReadyHigh;
    offset_ready_mode = ReadyHigh;
    drive_enable      = 1'b1;
    first_offset = -1;
    word_0       = -1;
    word_1       = -1;
    word_2       = -1;
    old_last     = -1;
    fork
      wait_segment_done();
      throttle_offsets(ThrottlePeriod, seg_offset_start[1]);
      while (old_last < 0 || word_2 < 0) begin
        @(negedge clk);
        if (first_offset < 0 && offsets_received > 0) first_offset = cycle;
        if (word_0 < 0 && records_received >= seg_record_start[1] + 16) word_0 = cycle;
        if (word_1 < 0 && records_received >= seg_record_start[1] + 32) word_1 = cycle;
        if (word_2 < 0 && records_received >= seg_record_start[1] + 48) word_2 = cycle;
        if (old_last < 0 && offsets_received >= seg_offset_start[1]) old_last = cycle;
      end
    join
    finish_run();

    next_start = handshake_cycle[seg_frame_start[1]];
    $display("throttled normalization: frame 1 starts at clk edge %0d; from there frame 0's first offset beat at %0d, frame 1's 16th record at %0d, 32nd at %0d and 48th at %0d, frame 0's last offset beat at %0d",
             next_start, first_offset - next_start, word_0 - next_start, word_1 - next_start, word_2 - next_start,
             old_last - next_start);
    if (word_2 >= old_last)
      fail($sformatf("frame 0's normalization ended at clk edge %0d, before frame 1's word 2 was complete at %0d",
                     old_last, word_2));
  endtask

  // Records and offsets waiting, mid-block of frame 1, register read in flight
  task automatic reach_mid_traffic(input string what);
    int frame_start;
    frame_start = seg_frame_start[1];
    offset_ready_mode = ReadyLow;
    wait_handshake(frame_start + 2 * 256 - 1);
    record_ready_mode = ReadyLow;
    wait_handshake(frame_start + 2 * 256 + 128);
    if (!(rec_valid && qp_valid))
      fail($sformatf("%0s: no record and offset beat waiting in mid-traffic", what));
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic        aborted, first_edge, read_done;
    load_case("random_3x2");
    if (!constant_settings()) fail("core_reset needs a case with constant settings");
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    reg_write(AddrIrqEnable, 32'd4);
    drive_enable = 1'b1;
    reach_mid_traffic("core reset");

    // Reset while a register read is in flight
    read_done = 1'b0;
    fork
      begin
        axil_access(KindRead, AddrFrameSize, '0, '0, value, aborted, first_edge);
        if (aborted || value !== size_word(0))
          fail($sformatf("read in flight at the core reset returned 0x%08h (aborted %0d)", value, aborted));
        read_done = 1'b1;
      end
    join_none
    wait (axil_busy);
    @(posedge clk);
    rst_n <= 1'b0;
    drive_restart = 1'b1;
    @(negedge clk);
    record_ready_mode = ReadyHigh;
    offset_ready_mode = ReadyHigh;
    while (core_left == 0) @(negedge clk);

    // Register port during the reset
    while (!read_done) @(negedge clk);
    expect_settings(0, "during the core reset");
    expect_register(AddrIrqEnable, 32'd4, "during the core reset");
    reg_write(AddrIrqEnable, 32'd5);
    expect_register(AddrIrqEnable, 32'd5, "during the core reset");
    if (core_left == 0) fail("core reset ended before the register accesses");
    @(posedge clk);
    rst_n <= 1'b1;

    // Restart from frame 0 in the first cycle after the reset
    while (restart_cycle < 0) @(negedge clk);
    drive_restart = 1'b0;
    wait_segment_done();
    finish_run();
    expect_register(AddrFrameCount, 32'(case_frames), "FRAME_COUNT after the restart");
    expect_register(AddrIrqEnable, 32'd5, "after the core reset");
    $display("core reset: restart at clk edge %0d", restart_cycle);
  endtask

  task automatic run_axil_reset();
    logic [31:0] value;
    logic        aborted, first_edge;
    load_case("random_3x2");
    if (!constant_settings()) fail("axil_reset needs a case with constant settings");
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    reg_write(AddrIrqEnable, 32'd4);
    drive_enable = 1'b1;

    // Interrupt of frame 0 before the reset
    while (frames_done < 1) @(negedge clk);
    expect_register(AddrStatus, StatusFrameDone | StatusCommitDone, "after frame 0");
    expect_irq(1'b1, "FRAME_DONE enabled");
    wait_handshake(seg_frame_start[1] + 256 + 100);

    for (int round = 0; round < 2; round++) begin
      // Reset one cycle after the access starts, before it can complete
      fork
        begin
          if (round == 0) axil_access(KindWrite, AddrEdgeWeight, 32'h11, 4'hF, value, aborted, first_edge);
          else axil_access(KindRead, AddrId, '0, '0, value, aborted, first_edge);
          if (!aborted) fail($sformatf("access in flight at the register reset got a response (round %0d)", round));
        end
      join_none
      wait (axil_busy);
      @(posedge clk);
      axil_rst_n <= 1'b0;
      wait (!axil_lock);
      // The next access is offered all through the reset, so that a domain
      // leaving reset early shows as a handshake in reset
      axil_eager = 1'b1;
      wait_cycles(10);
      if (axil_left == 0) fail("register reset did not take effect");

      // Access in the first s_axil_aclk cycle after the reset
      fork
        begin
          if (round == 0) begin
            axil_access(KindRead, AddrFrameSize, '0, '0, value, aborted, first_edge);
            axil_eager = 1'b0;
            if (aborted || !first_edge || value !== ResetFrameSize)
              fail($sformatf("first read after the register reset: 0x%08h, aborted %0d, first cycle %0d",
                             value, aborted, first_edge));
          end else begin
            axil_access(KindWrite, AddrIrqEnable, 32'd1, 4'hF, value, aborted, first_edge);
            axil_eager = 1'b0;
            if (aborted || !first_edge)
              fail($sformatf("first write after the register reset: aborted %0d, first cycle %0d", aborted, first_edge));
          end
        end
      join_none
      wait_cycles(2);
      @(posedge clk);
      axil_rst_n <= 1'b1;
      wait (!axil_lock);
      if (irq !== 1'b0) fail("irq did not fall in the register reset");
      if (round == 0) begin
        expect_reset_values("after the register reset");
        expect_register(AddrControl, 32'd0, "after the register reset");
        expect_irq(1'b0, "after the register reset");
      end else begin
        expect_register(AddrIrqEnable, 32'd1, "first write after the register reset");
        expect_register(AddrStatus, 32'd0, "after the register reset");
      end
      if (round == 0) wait_handshake(seg_frame_start[2] + 128);
    end

    wait_segment_done();
    finish_run();
    expect_register(AddrFrameCount, 32'(frames_counted), "FRAME_COUNT since the last register reset");
  endtask

  task automatic run_both_resets();
    logic [31:0] value;
    logic        aborted, first_edge;
    int          stops_before, restarts_before;
    load_case("random_3x2");
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    fork settings_manager(); join_none
    reg_write(AddrIrqEnable, 32'd4);
    drive_enable = 1'b1;
    reach_mid_traffic("both resets");

    stops_before    = clock_stops;
    restarts_before = clock_restarts;
    fork
      begin
        axil_access(KindRead, AddrStatus, '0, '0, value, aborted, first_edge);
        if (!aborted) fail("access in flight at both resets got a response");
      end
    join_none
    wait (axil_busy);
    @(posedge clk);
    rst_n      <= 1'b0;
    axil_rst_n <= 1'b0;
    drive_restart = 1'b1;
    @(negedge clk);
    record_ready_mode = ReadyHigh;
    offset_ready_mode = ReadyHigh;
    wait (!axil_lock);
    drive_enable = 1'b0;
    wait_cycles(20);
    if (clock_stops == stops_before) fail("both resets held without s_axil_aclk being seen to stop");

    // First access in the first cycle after the register reset
    fork
      begin
        axil_access(KindWrite, AddrFrameSize, size_word(0), 4'hF, value, aborted, first_edge);
        if (aborted || !first_edge)
          fail($sformatf("first write after both resets: aborted %0d, first cycle %0d", aborted, first_edge));
      end
    join_none
    @(posedge clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    while (restart_cycle < 0) @(negedge clk);
    drive_restart = 1'b0;
    wait (!axil_lock);
    if (clock_restarts == restarts_before) fail("restart of s_axil_aclk after both resets was not checked");

    // Full restart
    expect_register(AddrFrameSize, size_word(0), "first write after both resets");

    // Two more short resets of both domains, one asserted on an edge where
    // s_axil_aclk rises and one where it does not, so that a stop one cycle
    // early always removes an edge that the clock check expects
    for (int round = 0; round < 2; round++) begin
      stops_before    = clock_stops;
      restarts_before = clock_restarts;
      do begin
        @(posedge clk);
        #0.1;
      end while ((s_axil_aclk === 1'b1) != (round == 0));
      rst_n      <= 1'b0;
      axil_rst_n <= 1'b0;
      wait_cycles(20);
      if (clock_stops == stops_before) fail("s_axil_aclk not seen to stop in a short reset of both domains");
      @(posedge clk);
      rst_n      <= 1'b1;
      axil_rst_n <= 1'b1;
      wait_cycles(40);
      if (clock_restarts == restarts_before) fail("s_axil_aclk not seen to restart after a short reset of both domains");
    end

    expect_register(AddrStatus, 32'd0, "after both resets");
    expect_register(AddrIrqEnable, 32'd0, "after both resets");
    expect_register(AddrControl, 32'd1, "commit pending after both resets");
    if (irq !== 1'b0) fail("irq high after both resets");
    program_settings(0);
    reg_write(AddrControl, 32'd1);
    fork settings_manager(); join_none
    drive_enable = 1'b1;
    wait_segment_done();
    finish_run();
    expect_register(AddrFrameCount, 32'(case_frames), "FRAME_COUNT after both resets");
  endtask

  // --------------------------------------------------------------------------
  // Protocol errors
  // --------------------------------------------------------------------------

  bit error_phase_seen [0:1][0:1];
  bit first_pass_phase [0:MaxErrors-1];
  int last_clear_cycle [0:1];

  function automatic bit error_since(int base, int kind, int from_cycle);
    for (int e = 0; e < case_error_total; e++) begin
      int t;
      if (kind >= 0 && int'(case_errors[e][24]) != kind) continue;
      t = handshake_cycle[base + int'(case_errors[e][23:0])];
      if (t >= 0 && t >= from_cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic error_pass(input int base, input int shift);
    logic [31:0] status;
    int          position, kind, edge_number;
    logic [31:0] mask;

    for (int e = 1; e < case_error_total; e++)
      if (case_errors[e][23:0] <= case_errors[e - 1][23:0]) fail("errors.hex is not in beat order");

    // Outputs of the pass before, then a clean STATUS
    while (drive_position < base) @(negedge clk);
    while (records_received < seg_record_start[base / case_beat_total * case_frames] ||
           offsets_received < seg_offset_start[base / case_beat_total * case_frames]) @(negedge clk);
    reg_write(AddrStatus, 32'hF);
    expect_register(AddrStatus, 32'd0, "STATUS cleared before an error pass");
    expect_irq(1'b0, "before an error pass");

    // The first pass runs steadily from an s_axil_aclk edge. The second
    // holds the stream before each error beat and releases it so that the
    // beat meets the other phase of s_axil_aclk than in the first pass.
    if (shift == 0) begin
      drive_release = last_axil_rise + 8;
      drive_pause   = base + case_beat_total;
    end else begin
      drive_release = 0;
      drive_pause   = base + int'(case_errors[0][23:0]);
      fork
        for (int e = 0; e < case_error_total; e++) begin
          int held;
          held = base + int'(case_errors[e][23:0]);
          while (drive_position < held) @(negedge clk);
          drive_release = last_axil_rise + 6 + (first_pass_phase[e] ? 1 : 0);
          drive_pause   = (e + 1 < case_error_total) ? base + int'(case_errors[e + 1][23:0]) : base + case_beat_total;
        end
      join_none
    end

    for (int e = 0; e < case_error_total; e++) begin
      position = base + int'(case_errors[e][23:0]);
      kind     = int'(case_errors[e][24]);
      mask     = (kind != 0) ? StatusTuser : StatusTlast;
      wait_handshake(position);
      edge_number = handshake_cycle[position];
      while (cycle < edge_number + 16) @(negedge clk);
      reg_read(AddrStatus, status);
      $display("%0s error at segment beat %0d, accepted at clk edge %0d %0s an s_axil_aclk edge: STATUS 0x%0h",
               (kind != 0) ? "tuser" : "tlast", position, edge_number,
               axil_edge_history[edge_number % History] ? "on" : "between", status);
      if (shift == 0) first_pass_phase[e] = axil_edge_history[edge_number % History];
      if ((status & mask) == 0) begin
        if (last_clear_cycle[kind] < edge_number - 16)
          fail($sformatf("STATUS 0x%08h misses the %0s error of segment beat %0d accepted at clk edge %0d",
                         status, (kind != 0) ? "tuser" : "tlast", position, edge_number));
      end else begin
        error_phase_seen[kind][axil_edge_history[edge_number % History]] = 1'b1;
        expect_irq(1'b1, "error with IRQ_ENABLE set");
      end
      reg_write(AddrStatus, mask);
      last_clear_cycle[kind] = axil_write_cycle;
      reg_read(AddrStatus, status);
      if ((status & mask) != 0 && !error_since(base, kind, axil_write_cycle - 16))
        fail($sformatf("STATUS 0x%08h: W1C of 0x%0h did not clear it", status, mask));
      if ((status & 32'h3) == 0) begin
        wait_axil_edges(3);
        if (irq !== 1'b0 && !error_since(base, -1, axil_write_cycle - 16))
          fail("irq stays high after the error bits were cleared");
      end
    end
  endtask

  // W1C of TLAST_ERROR swept in single clk steps across a new tlast error
  task automatic clear_sweep(input int base);
    int          offsets [$];
    bit          outcomes [$];
    int          position, frame_beats, start, delta, step, lowest, highest;
    logic [31:0] status;

    while (records_received < seg_record_start[2 * case_frames] ||
           offsets_received < seg_offset_start[2 * case_frames]) @(negedge clk);
    clean_from  = base;
    frame_beats = frame_beat_count[0];
    step = 0;
    for (int k = -12; k <= 14; k++) begin
      position = base + 40 + 72 * step;
      step++;
      if ((position - base) % 256 == 255 || (position - base) % frame_beats == 0) position++;
      flip_tlast[position] = 1'b1;
      drive_pause = position;
      while (drive_position < position) @(negedge clk);
      reg_write(AddrStatus, 32'h3);
      reg_read(AddrStatus, status);
      if ((status & 32'h3) != 0) fail($sformatf("STATUS 0x%08h not cleared before a sweep step", status));

      // Error beat k cycles after a reference edge, write started at it
      start = cycle + 16;
      drive_release = start + k;
      drive_pause   = position + 1;
      wait_until_cycle(start);
      reg_write(AddrStatus, StatusTlast);
      wait_handshake(position);
      wait_until_cycle((handshake_cycle[position] > axil_write_cycle ? handshake_cycle[position] : axil_write_cycle) + 20);
      reg_read(AddrStatus, status);
      delta = handshake_cycle[position] - axil_write_cycle;
      offsets.push_back(delta);
      outcomes.push_back(status[0]);
    end
    drive_release = 0;
    drive_pause   = seg_length;

    // The outcome must be one step: cleared for errors well before the
    // write, set for errors well after it, never set before and lost after
    lowest  = 1000;
    highest = -1000;
    foreach (offsets[i]) begin
      if (offsets[i] <= -8 && outcomes[i]) fail($sformatf("W1C did not clear an error %0d cycles before it", -offsets[i]));
      if (offsets[i] >= 8 && !outcomes[i]) fail($sformatf("error %0d cycles after a W1C was lost", offsets[i]));
      if (offsets[i] < lowest) lowest = offsets[i];
      if (offsets[i] > highest) highest = offsets[i];
      foreach (offsets[j])
        if (offsets[i] < offsets[j] && outcomes[i] && !outcomes[j])
          fail($sformatf("error %0d cycles after the W1C kept, %0d cycles after lost", offsets[i], offsets[j]));
    end
    if (lowest > -8 || highest < 8)
      fail($sformatf("W1C sweep covered error offsets %0d to %0d only", lowest, highest));
    foreach (offsets[i]) $display("W1C sweep: error %0d clk cycles after the write, TLAST_ERROR %0d", offsets[i], outcomes[i]);
  endtask

  task automatic run_errors();
    load_case("errors");
    if (case_error_total == 0) fail("errors case has no errors");
    for (int pass = 0; pass < 3; pass++) for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    fork settings_manager(); join_none
    reg_write(AddrIrqEnable, 32'd3);
    last_clear_cycle[0] = -1000;
    last_clear_cycle[1] = -1000;
    drive_pause  = 0;
    drive_enable = 1'b1;
    error_pass(0, 0);
    error_pass(case_beat_total, 1);
    clear_sweep(2 * case_beat_total);
    wait_segment_done();
    finish_run();
    for (int e = 0; e < case_error_total; e++)
      for (int phase = 0; phase < 2; phase++)
        if (!error_phase_seen[case_errors[e][24]][phase])
          fail($sformatf("no %0s error was checked %0s an s_axil_aclk edge", case_errors[e][24] ? "tuser" : "tlast",
                         (phase != 0) ? "on" : "between"));
  endtask

  // --------------------------------------------------------------------------
  // Frame sequences
  // --------------------------------------------------------------------------

  task automatic run_case(input string name, input int gaps, input int record_mode, input int offset_mode);
    load_case(name);
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    fork settings_manager(); join_none
    gap_percent       = gaps;
    record_ready_mode = record_mode;
    offset_ready_mode = offset_mode;
    drive_enable      = 1'b1;
    wait_segment_done();
    finish_run();
  endtask

  task automatic run_narrow();
    run_case("narrow", 20, ReadyHigh, ReadyRandom);
    run_partial_words();
  endtask

  // Offsets of frame p held from before its normalization until frame p + 1
  // waits at its last block. Frame p has at most nine offset beats, which
  // the offset FIFO and output entries store, so every one of its map reads
  // is done and only the rule for a frame's last block may stop the input.
  // The skid register takes the last block's first beat, so the stop shows
  // at the port from its second beat.
  task automatic hold_over_next_frame(input int p);
    int last_block;
    if (frame_offset_beats[seg_frame_case[p]] > 9) fail($sformatf("segment frame %0d has more than nine offset beats", p));
    while (offsets_received < seg_offset_start[p] || handshake_cycle[seg_frame_start[p]] < 0) @(negedge clk);
    if (records_received >= seg_record_start[p + 1])
      fail($sformatf("bench could not hold the offsets of segment frame %0d before its normalization", p));
    offset_ready_mode = ReadyLow;
    last_block = seg_frame_start[p + 2] - 256;
    while (handshake_cycle[last_block - 1] < 0) begin
      @(negedge clk);
      if (cycle - last_handshake > 2000)
        fail($sformatf("input stopped at beat %0d of %0d of segment frame %0d, while every map read of frame %0d was done",
                       beats_accepted - seg_frame_start[p + 1], seg_frame_start[p + 2] - seg_frame_start[p + 1], p + 1, p));
    end
    wait_cycles(2000);
    if (handshake_cycle[last_block + 1] >= 0)
      fail($sformatf("second beat of the last block of segment frame %0d accepted before the last offset beat of frame %0d",
                     p + 1, p));
    if (!qp_valid) fail($sformatf("no offset of segment frame %0d waiting while m_axis_qp_tready was low", p));
    $display("partial words: segment frame %0d streamed to its last block, beat %0d, with the offsets of frame %0d held",
             p + 1, beats_accepted - seg_frame_start[p + 1], p);
    offset_ready_mode = ReadyHigh;
  endtask

  // Frames of 1 to 50 blocks back to back, none a multiple of a map word.
  // The offsets of the 3 x 2 and the 17 x 1 frame are held over the frame
  // that follows each.
  task automatic run_partial_words();
    drive_enable = 1'b0;
    load_case("partial");
    if (case_frames != 6) fail("partial case needs six frames");
    schedule.delete();
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings(1'b1);
    fork settings_manager(); join_none
    gap_percent       = 0;
    record_ready_mode = ReadyHigh;
    offset_ready_mode = ReadyHigh;
    drive_enable      = 1'b1;
    fork
      wait_segment_done();
      begin
        hold_over_next_frame(1);
        hold_over_next_frame(3);
      end
    join
    finish_run();
  endtask

  task automatic run_settings();
    load_case("settings");
    if (case_frames < 6) fail("settings case needs six frames");
    // Frame 3 is repeated so that the writes for frame 4 straddle a start
    schedule = '{0, 1, 2, 3, 3, 4, 5};
    start_segment_with_settings();
    fork settings_manager(); join_none
    offset_ready_mode = ReadyLow;
    drive_enable = 1'b1;
    fork
      wait_segment_done();
      begin
        // Normalization of frame 0 held while frame 1 arrives with new settings
        while (records_received < seg_record_start[1]) @(negedge clk);
        wait_cycles(300);
        if (handshake_cycle[seg_frame_start[1]] < 0) fail("frame 1 did not arrive while frame 0 was normalized");
        if (!copy_seen_for_second) fail("shadow copy of frame 1 not taken while frame 0 was normalized");
        if (!qp_valid) fail("no offset of frame 0 waiting while m_axis_qp_tready was low");
        offset_ready_mode = ReadyHigh;
      end
    join
    finish_run();
    if (!straddle_done) fail("no register writes straddled a frame start");

    run_clip_frames();
    run_clip_write_frames();
  endtask

  task automatic run_large();
    int last_beats;
    load_case("large");
    if (case_frames < 2) fail("large case needs two frames");
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    start_segment_with_settings();
    fork settings_manager(); join_none
    offset_ready_mode = ReadyLow;
    gap_percent = 3;
    drive_enable = 1'b1;
    fork
      wait_segment_done();
      begin
        // Offsets of the wide frame held while the next frame streams, until
        // its map writes wait for the old frame's reads and the input stops
        while (records_received < seg_record_start[1] + 8) @(negedge clk);
        do begin
          last_beats = beats_accepted;
          wait_cycles(2000);
        end while (beats_accepted != last_beats);
        // The last block of a frame waits for the old offsets anyway, so the
        // stop must come blocks earlier to show a waiting map write
        if (beats_accepted > case_beat_total - 4 * 256)
          fail($sformatf("the input did not stop on a map write waiting for the old frame's reads (%0d of %0d beats)",
                         beats_accepted, case_beat_total));
        $display("input stopped at beat %0d of %0d with the old frame's offsets held", beats_accepted, case_beat_total);
        if (!qp_valid) fail("no offset of frame 0 waiting while m_axis_qp_tready was low");
        offset_ready_mode = ReadyHigh;
      end
    join
    finish_run();

    run_word_stall();
  endtask

  // Both frames again, with the wide frame's offsets held once it has sent
  // four beats. Its reads then reach past the next frame's word 2, so the
  // next frame crosses at least two map word boundaries in the stall before
  // a word that is still unread stops it.
  task automatic run_word_stall();
    int next_start, stall_start, stall_end, beats_start, beats_end, crossed, last_beats;
    drive_enable = 1'b0;
    schedule.delete();
    schedule = '{0, 1};
    start_segment_with_settings(1'b1);
    fork settings_manager(); join_none
    gap_percent       = 0;
    offset_ready_mode = ReadyLow;
    drive_enable      = 1'b1;
    next_start = seg_frame_start[1];
    fork
      wait_segment_done();
      begin
        wait_handshake(next_start);
        while (!qp_valid) @(negedge clk);
        wait_cycles(100);
        offset_ready_mode = ReadyHigh;
        while (offsets_received < 4) @(negedge clk);
        offset_ready_mode = ReadyLow;
        wait_cycles(2);

        stall_start = cycle;
        beats_start = beats_accepted - next_start;
        do begin
          last_beats = beats_accepted;
          wait_cycles(2000);
        end while (beats_accepted != last_beats);
        stall_end = cycle;
        beats_end = beats_accepted - next_start;
        crossed   = (beats_end - 1) / WordBeats - (beats_start - 1) / WordBeats;
        $display("word stall: offsets held after %0d beats of frame 0 from clk edge %0d to %0d (%0d cycles); frame 1 beats accepted %0d at the start and %0d at the end, %0d word boundaries crossed",
                 offsets_received, stall_start, stall_end, stall_end - stall_start, beats_start, beats_end, crossed);
        if (stall_end - stall_start <= StallMinCycles)
          fail($sformatf("offset stall of %0d cycles, not more than %0d", stall_end - stall_start, StallMinCycles));
        if (crossed < 2) fail($sformatf("frame 1 crossed %0d word boundaries in the offset stall", crossed));
        if (beats_end >= frame_beat_count[1] - 256)
          fail("the input stopped at the last block of frame 1, not on a map word waiting for frame 0's reads");
        if (!qp_valid) fail("no offset of frame 0 waiting while m_axis_qp_tready was low");
        offset_ready_mode = ReadyHigh;
      end
    join
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] read_back;
    logic        aborted, first_edge;
    logic [11:0] unknown [$];
    logic [31:0] sweep_reciprocal [2] = '{32'hFFFF_FFFF, 32'h0000_0000};
    axil_random = 1'b1;

    // Reset values
    expect_reset_values("reset value");
    expect_register(AddrControl,    32'd1, "commit pending after reset");
    expect_register(AddrFrameCount, 32'd0, "FRAME_COUNT after reset");
    if (irq !== 1'b0) fail("irq high after reset");

    // Each read returns the register that it addressed. The master leaves
    // RECIPROCAL's address on the bus between reads, so every other
    // register is read once with RECIPROCAL all ones and once all zeros.
    foreach (sweep_reciprocal[i]) begin
      reg_write(AddrReciprocal, sweep_reciprocal[i]);
      expect_register(AddrId,         IdValue,         "ID after a RECIPROCAL read");
      expect_register(AddrControl,    32'd1,           "CONTROL after a RECIPROCAL read");
      expect_register(AddrFrameSize,  ResetFrameSize,  "FRAME_SIZE after a RECIPROCAL read");
      expect_register(AddrEdgeWeight, ResetEdgeWeight, "EDGE_WEIGHT after a RECIPROCAL read");
      expect_register(AddrStrength,   ResetStrength,   "STRENGTH after a RECIPROCAL read");
      expect_register(AddrStatus,     32'd0,           "STATUS after a RECIPROCAL read");
      expect_register(AddrIrqEnable,  32'd0,           "IRQ_ENABLE after a RECIPROCAL read");
      expect_register(AddrFrameCount, 32'd0,           "FRAME_COUNT after a RECIPROCAL read");
      expect_register(AddrReciprocal, sweep_reciprocal[i] & 32'h00FF_FFFF, "RECIPROCAL read back");
    end
    reg_write(AddrReciprocal, ResetReciprocal);

    // Unknown addresses read 0 and ignore writes
    unknown = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h408, 12'h808, 12'hC0C, 12'hFFC};
    foreach (unknown[i]) begin
      reg_write(unknown[i], 32'hFFFF_FFFF);
      expect_register(unknown[i], 32'd0, "unknown address");
    end
    reg_write(AddrId, 32'd0);
    reg_write(AddrFrameCount, 32'h1234);
    expect_reset_values("after writes to unknown and read-only addresses");
    expect_register(AddrFrameCount, 32'd0, "FRAME_COUNT after a write");
    expect_register(AddrControl, 32'd1, "CONTROL after writes elsewhere");

    // FRAME_SIZE clamping
    reg_write(AddrFrameSize, 32'h0000_0000);
    expect_register(AddrFrameSize, 32'h0001_0001, "FRAME_SIZE of 0 x 0");
    reg_write(AddrFrameSize, 32'hFFFF_FFFF);
    expect_register(AddrFrameSize, 32'h0044_0078, "FRAME_SIZE of all ones");
    reg_write(AddrFrameSize, {9'd0, 7'd69, 9'd0, 7'd121});
    expect_register(AddrFrameSize, 32'h0044_0078, "FRAME_SIZE of 121 x 69");
    reg_write(AddrFrameSize, {9'd0, 7'd68, 9'd0, 7'd120});
    expect_register(AddrFrameSize, 32'h0044_0078, "FRAME_SIZE of 120 x 68");
    reg_write(AddrFrameSize, {9'd0, 7'd33, 9'd0, 7'd57});
    expect_register(AddrFrameSize, {9'd0, 7'd33, 9'd0, 7'd57}, "FRAME_SIZE of 57 x 33");
    reg_write(AddrFrameSize, {9'd0, 7'd0, 9'd0, 7'd119});
    expect_register(AddrFrameSize, {9'd0, 7'd1, 9'd0, 7'd119}, "FRAME_SIZE of 119 x 0");

    // Byte strobes
    reg_write(AddrFrameSize, {9'd0, 7'd20, 9'd0, 7'd10});
    reg_write(AddrFrameSize, 32'hFFFF_FF05, 4'b0001);
    expect_register(AddrFrameSize, {9'd0, 7'd20, 9'd0, 7'd5}, "FRAME_SIZE byte 0");
    reg_write(AddrFrameSize, 32'hFF07_FFFF, 4'b0100);
    expect_register(AddrFrameSize, {9'd0, 7'd7, 9'd0, 7'd5}, "FRAME_SIZE byte 2");
    reg_write(AddrFrameSize, 32'hFFFF_FFFF, 4'b1010);
    expect_register(AddrFrameSize, {9'd0, 7'd7, 9'd0, 7'd5}, "FRAME_SIZE bytes 1 and 3");
    reg_write(AddrFrameSize, 32'h0000_0000, 4'b0100);
    expect_register(AddrFrameSize, {9'd0, 7'd1, 9'd0, 7'd5}, "FRAME_SIZE byte 2 of 0");
    reg_write(AddrReciprocal, 32'h0012_3456);
    reg_write(AddrReciprocal, 32'hAABB_CCDD, 4'b0001);
    expect_register(AddrReciprocal, 32'h0012_34DD, "RECIPROCAL byte 0");
    reg_write(AddrReciprocal, 32'hAABB_CCDD, 4'b0010);
    expect_register(AddrReciprocal, 32'h0012_CCDD, "RECIPROCAL byte 1");
    reg_write(AddrReciprocal, 32'hAABB_CCDD, 4'b0100);
    expect_register(AddrReciprocal, 32'h00BB_CCDD, "RECIPROCAL byte 2");
    reg_write(AddrReciprocal, 32'hAABB_CCDD, 4'b1000);
    expect_register(AddrReciprocal, 32'h00BB_CCDD, "RECIPROCAL byte 3");
    reg_write(AddrReciprocal, 32'h0000_0000, 4'b0000);
    expect_register(AddrReciprocal, 32'h00BB_CCDD, "RECIPROCAL without strobes");
    reg_write(AddrEdgeWeight, 32'hFFFF_FFFF);
    expect_register(AddrEdgeWeight, 32'h0000_00FF, "EDGE_WEIGHT of all ones");
    reg_write(AddrEdgeWeight, 32'h0000_0000, 4'b1110);
    expect_register(AddrEdgeWeight, 32'h0000_00FF, "EDGE_WEIGHT upper bytes");
    reg_write(AddrStrength, 32'hFFFF_FF81);
    expect_register(AddrStrength, 32'h0000_0F81, "STRENGTH");
    reg_write(AddrStrength, 32'h0000_0033, 4'b0000);
    expect_register(AddrStrength, 32'h0000_0F81, "STRENGTH without strobes");
    reg_write(AddrIrqEnable, 32'hFFFF_FFFF);
    expect_register(AddrIrqEnable, 32'h0000_000F, "IRQ_ENABLE of all ones");
    reg_write(AddrIrqEnable, 32'h0000_0000);
    expect_register(AddrIrqEnable, 32'h0000_0000, "IRQ_ENABLE of 0");

    // CONTROL: writing 0 has no effect
    reg_write(AddrControl, 32'hFFFF_FFFE);
    expect_register(AddrControl, 32'd1, "CONTROL after writing 0 to COMMIT");

    // Read and write pending in the same cycle: the read returns the write
    begin
      logic [11:0] address [5];
      logic [31:0] data    [5];
      logic [31:0] expected[5];
      address  = '{AddrEdgeWeight, AddrReciprocal, AddrStrength, AddrIrqEnable, AddrFrameSize};
      data     = '{32'h0000_005A, 32'h00AB_CDEF, 32'h0000_0033, 32'h0000_0005, 32'h0000_0000};
      expected = '{32'h0000_005A, 32'h00AB_CDEF, 32'h0000_0033, 32'h0000_0005, 32'h0001_0001};
      for (int i = 0; i < 5; i++) begin
        axil_access(KindWriteRead, address[i], data[i], 4'hF, read_back, aborted, first_edge);
        if (aborted || read_back !== expected[i])
          fail($sformatf("read with a write pending in the same cycle at 0x%03h returned 0x%08h, expected 0x%08h",
                         address[i], read_back, expected[i]));
      end
      axil_access(KindWriteRead, AddrStatus, 32'h7, 4'hF, read_back, aborted, first_edge);
      if (aborted || read_back !== 32'd0) fail($sformatf("STATUS write and read together returned 0x%08h", read_back));
    end
    reg_write(AddrIrqEnable, 32'd0);

    // Frames with one tlast and one tuser error
    load_case("random_3x2");
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    build_segment();
    clean_from = 0;
    flip_tlast[300] = 1'b1;
    flip_tuser[700] = 1'b1;
    program_settings(0);
    reg_write(AddrControl, 32'd1);
    expect_register(AddrControl, 32'd1, "COMMIT pending before the first frame");
    fork settings_manager(); join_none
    drive_enable = 1'b1;
    wait_segment_done();
    finish_run();
    expect_register(AddrControl, 32'd0, "COMMIT taken by the first frame");
    expect_register(AddrStatus, 32'hF, "STATUS after errors and frames");
    expect_register(AddrFrameCount, 32'(case_frames), "FRAME_COUNT after frames");
    expect_irq(1'b0, "IRQ_ENABLE of 0");

    // Interrupt for each STATUS bit
    for (int b = 0; b < 4; b++) begin
      reg_write(AddrIrqEnable, 32'(1 << b));
      expect_irq(1'b1, $sformatf("IRQ_ENABLE bit %0d", b));
      reg_write(AddrIrqEnable, 32'd0);
      expect_irq(1'b0, "IRQ_ENABLE of 0");
    end

    // Core reset alone keeps registers and STATUS, restarts FRAME_COUNT
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(12);
    rst_n <= 1'b1;
    wait_cycles(4);
    expect_register(AddrFrameCount, 32'd0, "FRAME_COUNT after a core reset");
    expect_register(AddrControl, 32'd1, "commit pending after a core reset");
    expect_register(AddrStatus, 32'hF, "STATUS across a core reset");
    expect_settings(0, "settings across a core reset");

    // RW1C
    reg_write(AddrIrqEnable, 32'd7);
    expect_irq(1'b1, "STATUS 15 with IRQ_ENABLE 7");
    reg_write(AddrStatus, 32'd0);
    expect_register(AddrStatus, 32'hF, "W1C of 0");
    reg_write(AddrStatus, 32'h7, 4'b0000);
    expect_register(AddrStatus, 32'hF, "W1C without strobes");
    reg_write(AddrStatus, 32'hFFFF_FFF0);
    expect_register(AddrStatus, 32'hF, "W1C of unused bits");
    reg_write(AddrStatus, StatusTlast);
    expect_register(AddrStatus, 32'hE, "W1C of TLAST_ERROR");
    expect_irq(1'b1, "STATUS 14");
    reg_write(AddrStatus, StatusFrameDone);
    expect_register(AddrStatus, 32'hA, "W1C of FRAME_DONE");
    reg_write(AddrIrqEnable, 32'd5);
    expect_irq(1'b0, "STATUS 10 with IRQ_ENABLE 5");
    reg_write(AddrIrqEnable, 32'd2);
    expect_irq(1'b1, "STATUS 10 with IRQ_ENABLE 2");
    reg_write(AddrStatus, StatusTuser);
    expect_register(AddrStatus, 32'h8, "W1C of TUSER_ERROR");
    expect_irq(1'b0, "STATUS 8 with IRQ_ENABLE 2");

    check_clip_register();
    check_commit_interrupt();
  endtask

  // --------------------------------------------------------------------------
  // Offset clip
  // --------------------------------------------------------------------------

  function automatic logic [3:0] clip_of(int f);
    return case_settings[f][59:56];
  endfunction

  function automatic logic [31:0] strength_word(logic [3:0] clip, logic [7:0] strength);
    return {20'd0, clip, strength};
  endfunction

  // CLIP alone through byte 1, with ones in its unused bits and elsewhere
  task automatic write_clip(input logic [3:0] clip);
    reg_write(AddrStrength, {16'hFFFF, 4'hF, clip, 8'hFF}, 4'b0010);
  endtask

  task automatic load_clip_case();
    load_case("clip");
    if (case_frames != 5) fail("clip case needs five frames");
    for (int f = 1; f < case_frames; f++)
      if (case_settings[f][55:0] != case_settings[0][55:0]) fail("clip case frames differ in more than CLIP");
    if (clip_of(0) != 4'd12 || clip_of(1) != 4'd0 || clip_of(2) != 4'd1 || clip_of(3) != 4'd11 ||
        clip_of(4) != 4'd15)
      fail("clip case frames are not at the clips 12, 0, 1, 11 and 15");
  endtask

  task automatic register_reset_pulse();
    @(posedge clk);
    axil_rst_n <= 1'b0;
    wait_cycles(12);
    @(posedge clk);
    axil_rst_n <= 1'b1;
    wait_cycles(4);
  endtask

  // Reset value and read-back of CLIP, its strobes and its resets
  task automatic check_clip_register();
    register_reset_pulse();
    expect_register(AddrStrength, ResetStrength, "CLIP reset value");
    for (int c = 0; c < 16; c++) begin
      write_clip(4'(c));
      expect_register(AddrStrength, strength_word(4'(c), 8'h40), $sformatf("CLIP %0d written through byte 1", c));
    end
    reg_write(AddrStrength, 32'hFFFF_F033, 4'b0001);
    expect_register(AddrStrength, 32'h0000_0F33, "strength through byte 0 with CLIP 15");
    reg_write(AddrStrength, 32'h0000_0000, 4'b1101);
    expect_register(AddrStrength, 32'h0000_0F00, "CLIP without byte 1");
    reg_write(AddrStrength, 32'hFFFF_0B77);
    expect_register(AddrStrength, 32'h0000_0B77, "STRENGTH with CLIP 11");
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(12);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(4);
    expect_register(AddrStrength, 32'h0000_0B77, "CLIP across a core reset");
    register_reset_pulse();
    expect_register(AddrStrength, ResetStrength, "CLIP after a register reset");
  endtask

  // Frames at CLIP 12, 0, 1, 11 and 15 after the frames of the run. The
  // register reset before them puts CLIP back to its reset value, which
  // frame 0 runs on. Each frame's offsets are held until the next frame has
  // taken its copy with another CLIP.
  task automatic run_clip_frames();
    logic [7:0] strength;

    // The source is stopped first, because a new segment would otherwise
    // start streaming before its settings are committed
    drive_enable = 1'b0;
    register_reset_pulse();
    load_clip_case();
    strength = case_settings[0][55:48];

    // Frame 0 with the reset value of CLIP: the strength goes through byte 0
    schedule.delete();
    for (int f = 0; f < case_frames; f++) schedule.push_back(f);
    build_segment(1'b1);
    reg_write(AddrFrameSize,  size_word(0));
    reg_write(AddrEdgeWeight, {24'd0, case_settings[0][23:16]});
    reg_write(AddrReciprocal, {8'd0, case_settings[0][47:24]});
    reg_write(AddrStrength,   {16'hFFFF, 8'h00, strength}, 4'b0001);
    expect_register(AddrStrength, strength_word(4'd12, strength), "strength of frame 0 over the reset CLIP");
    reg_write(AddrControl, 32'd1);
    offset_ready_mode = ReadyLow;
    drive_enable = 1'b1;
    fork
      wait_segment_done();

      // CLIP of each later frame through byte 1, committed after the copy
      // of the frame before
      for (int p = 1; p < seg_frames; p++) begin
        wait_commit_taken();
        write_clip(clip_of(p));
        reg_write(AddrControl, 32'd1);
        commit_done_cycle[p] = cycle;
        @(negedge clk);
        @(negedge clk);
        check_commit_in_time(p);
      end

      // Offsets of frame p held until frame p + 1 has taken its copy
      for (int p = 0; p + 1 < seg_frames; p++) begin
        while (records_received < seg_record_start[p + 1] || handshake_cycle[seg_frame_start[p + 1]] < 0)
          @(negedge clk);
        wait_cycles(100);
        if (offsets_received >= seg_offset_start[p + 1] || !qp_valid)
          fail($sformatf("no offset of frame %0d waiting when frame %0d had taken its copy", p, p + 1));
        offset_ready_mode = ReadyHigh;
        while (offsets_received < seg_offset_start[p + 1]) @(negedge clk);
        if (p + 2 < seg_frames) offset_ready_mode = ReadyLow;
      end
    join
    finish_run();
    expect_register(AddrStrength, strength_word(clip_of(4), strength), "STRENGTH after the frames");
  endtask

  // CLIP written in mid-frame without a commit: that frame and the next keep
  // CLIP 15, and the frame after a later commit takes CLIP 11
  task automatic run_clip_write_frames();
    logic [7:0] strength;
    drive_enable = 1'b0;
    load_clip_case();
    strength = case_settings[0][55:48];
    schedule = '{4, 4, 3};
    start_segment_with_settings(1'b1);
    drive_enable = 1'b1;

    wait_handshake(seg_frame_start[0] + 2000);
    write_clip(clip_of(3));
    expect_register(AddrStrength, strength_word(clip_of(3), strength), "CLIP written in mid-frame");
    expect_register(AddrControl, 32'd0, "no commit after the CLIP write");
    if (handshake_cycle[seg_frame_start[1] - 1] >= 0) fail("frame 0 ended before CLIP was written");

    wait_handshake(seg_frame_start[1] + 1000);
    expect_register(AddrControl, 32'd0, "frame 1 started without a commit");
    reg_write(AddrControl, 32'd1);
    commit_done_cycle[2] = cycle;
    @(negedge clk);
    @(negedge clk);
    check_commit_in_time(2);

    wait_segment_done();
    finish_run();
    expect_register(AddrControl, 32'd0, "commit taken by frame 2");
    expect_register(AddrStrength, strength_word(clip_of(3), strength), "STRENGTH after the frames");
  endtask

  // --------------------------------------------------------------------------
  // Commit interrupt
  // --------------------------------------------------------------------------

  // First beat of a swept frame, in clk edges after the edge at which the
  // write is requested. The write is taken some edges after its request, so
  // the range is offset to put the meeting near its middle.
  localparam int SweepFirst  = -6;
  localparam int SweepLast   = 18;
  localparam int SweepSteps  = SweepLast - SweepFirst + 1;
  localparam int SweepMargin = 8;

  // Write edge minus first beat edge at which a commit meets the copy
  int commit_meeting_delta;

  // One-block frames from frame 0 of the narrow case, released one at a time.
  // The source is stopped while the segment is built, because it would
  // otherwise offer the first beat at once.
  task automatic build_one_block_segment(input int count, input bit follow);
    drive_enable = 1'b0;
    schedule.delete();
    for (int p = 0; p < count; p++) schedule.push_back(0);
    build_segment(follow);
    drive_pause  = 0;
    drive_enable = 1'b1;
  endtask

  task automatic load_one_block_case();
    load_case("narrow");
    if (frame_blocks[0] != 1) fail("narrow case needs a frame 0 of one block");
  endtask

  task automatic release_frame(input int p, input int edge_number);
    drive_release = edge_number;
    drive_pause   = seg_frame_start[p + 1];
  endtask

  task automatic wait_outputs_before(input int p);
    while (records_received < seg_record_start[p] || offsets_received < seg_offset_start[p]) @(negedge clk);
  endtask

  // Frame released at once, its copy taken well before the reads
  task automatic stream_frame(input int p);
    release_frame(p, 0);
    wait_handshake(seg_frame_start[p]);
    wait_cycles(20);
  endtask

  task automatic read_commit(output logic pending, output logic done);
    logic [31:0] value;
    reg_read(AddrControl, value);
    pending = value[0];
    reg_read(AddrStatus, value);
    done = value[3];
  endtask

  task automatic expect_commit(input logic pending, input logic done, input string what);
    logic pending_read, done_read;
    read_commit(pending_read, done_read);
    if (pending_read !== pending || done_read !== done)
      fail($sformatf("%0s: CONTROL.COMMIT %0d and COMMIT_DONE %0d, expected %0d and %0d", what, pending_read,
                     done_read, pending, done));
  endtask

  // A request made after a rising s_axil_aclk edge is taken a fixed number of
  // clk edges later, so a sweep from here moves in single clk steps
  task automatic align_to_axil_edge();
    do @(negedge clk); while (last_axil_rise != cycle);
  endtask

  // Every step must move the first beat by exactly one clk edge against the
  // write, from at least SweepMargin edges before the meeting to as many after
  task automatic check_sweep_steps(input int deltas [$], input int meeting, input string what);
    for (int i = 1; i < deltas.size(); i++)
      if (deltas[i] != deltas[i - 1] - 1)
        fail($sformatf("%0s: steps %0d and %0d are %0d and %0d edges from the write, not one apart", what,
                       i - 1, i, deltas[i - 1], deltas[i]));
    if (deltas[deltas.size() - 1] > meeting - SweepMargin || deltas[0] < meeting + SweepMargin)
      fail($sformatf("%0s: sweep covered %0d to %0d edges, meeting at %0d", what, deltas[deltas.size() - 1],
                     deltas[0], meeting));
  endtask

  // A commit written in single clk steps across the copy of a frame that
  // already has a commit pending. Written before the copy it merges with
  // that commit and CONTROL falls. Written in the cycle of the copy it stays
  // pending, so CONTROL never falls. Written later it comes after the fall.
  // The meeting is therefore the earliest write, counted from the first
  // beat, that leaves CONTROL at 1, and COMMIT_DONE must be set at every
  // other step.
  task automatic commit_meeting_sweep();
    int   deltas [$];
    bit   pending_after [$];
    bit   done_after [$];
    int   p, position, start, meeting;
    logic pending, done;

    build_one_block_segment(2 * SweepSteps, 1'b1);
    for (int k = SweepFirst; k <= SweepLast; k++) begin
      p = 2 * (k - SweepFirst);
      position = seg_frame_start[p];
      wait_outputs_before(p);
      reg_write(AddrControl, 32'd1);
      reg_write(AddrStatus, StatusCommitDone);
      expect_commit(1'b1, 1'b0, "before a meeting step");

      align_to_axil_edge();
      start = cycle + 16;
      release_frame(p, start + k);
      wait_until_cycle(start);
      reg_write(AddrControl, 32'd1);
      wait_handshake(position);
      wait_until_cycle((handshake_cycle[position] > axil_write_cycle ? handshake_cycle[position] : axil_write_cycle) + 20);
      read_commit(pending, done);
      deltas.push_back(axil_write_cycle - handshake_cycle[position]);
      pending_after.push_back(pending);
      done_after.push_back(done);

      // The next frame takes a copy exactly when a commit was left pending
      reg_write(AddrStatus, StatusCommitDone);
      stream_frame(p + 1);
      expect_commit(1'b0, pending, "frame after a meeting step");
    end

    meeting = 1000;
    foreach (deltas[i]) begin
      $display("commit sweep: write %0d clk edges after the first beat, CONTROL.COMMIT %0d after the copy, COMMIT_DONE %0d",
               deltas[i], pending_after[i], done_after[i]);
      if (pending_after[i] && deltas[i] < meeting) meeting = deltas[i];
    end
    if (meeting == 1000) fail("no commit in the sweep met the copy of its frame");
    $display("commit sweep: a commit written %0d clk edges after the first beat meets the copy", meeting);
    check_sweep_steps(deltas, meeting, "commit sweep");
    foreach (deltas[i]) begin
      if (pending_after[i] != (deltas[i] >= meeting))
        fail($sformatf("commit %0d edges after the first beat left CONTROL.COMMIT at %0d, meeting at %0d", deltas[i],
                       pending_after[i], meeting));
      if (done_after[i] != (deltas[i] != meeting))
        fail($sformatf("commit %0d edges after the first beat: COMMIT_DONE %0d, CONTROL.COMMIT %0s", deltas[i],
                       done_after[i], (deltas[i] != meeting) ? "fell" : "stayed at 1"));
    end
    commit_meeting_delta = meeting;
  endtask

  // W1C of COMMIT_DONE swept in single clk steps across the copy that sets
  // it. A STATUS write reaches clk in the same cycle as a CONTROL write made
  // at the same edge, so the clear meets the set at the meeting edge of the
  // commit sweep, where the set must win.
  task automatic commit_clear_sweep();
    int   deltas [$];
    bit   done_after [$];
    int   p, position, start;
    logic pending, done;

    build_one_block_segment(2 * SweepSteps, 1'b1);
    for (int k = SweepFirst; k <= SweepLast; k++) begin
      p = 2 * (k - SweepFirst);
      position = seg_frame_start[p + 1];
      wait_outputs_before(p);
      reg_write(AddrControl, 32'd1);
      stream_frame(p);
      expect_commit(1'b0, 1'b1, "commit before a clear step");

      wait_outputs_before(p + 1);
      reg_write(AddrControl, 32'd1);
      align_to_axil_edge();
      start = cycle + 16;
      release_frame(p + 1, start + k);
      wait_until_cycle(start);
      reg_write(AddrStatus, StatusCommitDone);
      wait_handshake(position);
      wait_until_cycle((handshake_cycle[position] > axil_write_cycle ? handshake_cycle[position] : axil_write_cycle) + 20);
      read_commit(pending, done);
      if (pending) fail("commit of a clear step was not taken");
      deltas.push_back(axil_write_cycle - handshake_cycle[position]);
      done_after.push_back(done);
    end

    foreach (deltas[i])
      $display("clear sweep: W1C %0d clk edges after the first beat, COMMIT_DONE %0d", deltas[i], done_after[i]);
    check_sweep_steps(deltas, commit_meeting_delta, "clear sweep");
    foreach (deltas[i]) begin
      if (done_after[i] != (deltas[i] <= commit_meeting_delta))
        fail($sformatf("W1C %0d clk edges after the first beat left COMMIT_DONE at %0d, the set meets it at %0d",
                       deltas[i], done_after[i], commit_meeting_delta));
    end
  endtask

  task automatic check_commit_done();
    load_one_block_case();
    expect_register(AddrId, IdValue, "ID of release 3.1");
    expect_register(AddrControl, 32'd1, "commit pending after reset");
    expect_register(AddrStatus, 32'd0, "STATUS before the first copy");
    program_settings(0);
    build_one_block_segment(3, 1'b0);

    // Copy of the commit left by the reset
    stream_frame(0);
    wait_outputs_before(1);
    wait_cycles(20);
    expect_register(AddrStatus, StatusFrameDone | StatusCommitDone, "first frame");
    reg_write(AddrStatus, StatusFrameDone);
    expect_register(AddrStatus, StatusCommitDone, "W1C of FRAME_DONE");

    // Interrupt
    expect_irq(1'b0, "COMMIT_DONE with IRQ_ENABLE 0");
    reg_write(AddrIrqEnable, 32'h7);
    expect_irq(1'b0, "COMMIT_DONE with IRQ_ENABLE 7");
    reg_write(AddrIrqEnable, StatusCommitDone);
    expect_register(AddrIrqEnable, StatusCommitDone, "IRQ_ENABLE of COMMIT_DONE");
    expect_irq(1'b1, "COMMIT_DONE with IRQ_ENABLE 8");

    // W1C
    reg_write(AddrStatus, 32'h7);
    expect_register(AddrStatus, StatusCommitDone, "W1C of bits 2 to 0");
    reg_write(AddrStatus, 32'hFFFF_FFF0);
    expect_register(AddrStatus, StatusCommitDone, "W1C of unused bits");
    reg_write(AddrStatus, StatusCommitDone, 4'b1110);
    expect_register(AddrStatus, StatusCommitDone, "W1C of COMMIT_DONE without byte 0");
    reg_write(AddrStatus, StatusCommitDone, 4'b0000);
    expect_register(AddrStatus, StatusCommitDone, "W1C of COMMIT_DONE without strobes");
    expect_irq(1'b1, "COMMIT_DONE kept");
    reg_write(AddrStatus, StatusCommitDone);
    expect_register(AddrStatus, 32'd0, "W1C of COMMIT_DONE");
    expect_irq(1'b0, "COMMIT_DONE cleared with IRQ_ENABLE 8");

    // No copy without a commit
    stream_frame(1);
    expect_commit(1'b0, 1'b0, "frame without a commit");
    expect_irq(1'b0, "frame without a commit");

    // Completed commit
    wait_outputs_before(2);
    reg_write(AddrStatus, StatusFrameDone);
    reg_write(AddrControl, 32'd1);
    wait_cycles(20);
    expect_commit(1'b1, 1'b0, "commit before its frame");
    expect_irq(1'b0, "commit before its frame");
    stream_frame(2);
    expect_commit(1'b0, 1'b1, "commit taken");
    expect_irq(1'b1, "commit taken with IRQ_ENABLE 8");
    reg_write(AddrIrqEnable, 32'd0);
    expect_irq(1'b0, "commit taken with IRQ_ENABLE 0");
    wait_segment_done();
    finish_run();

    commit_meeting_sweep();
    wait_segment_done();
    finish_run();
    commit_clear_sweep();
    wait_segment_done();
    finish_run();
  endtask

  // Outcomes of the core reset, the register reset and both, each on
  // COMMIT_DONE set and with IRQ_ENABLE of COMMIT_DONE
  task automatic check_commit_resets();
    load_one_block_case();

    // First frame after both resets
    expect_register(AddrControl, 32'd1, "commit pending after both resets");
    expect_register(AddrStatus, 32'd0, "STATUS after both resets");
    expect_register(AddrIrqEnable, 32'd0, "IRQ_ENABLE after both resets");
    program_settings(0);
    reg_write(AddrIrqEnable, StatusCommitDone);
    expect_irq(1'b0, "no copy after both resets");
    build_one_block_segment(1, 1'b0);
    stream_frame(0);
    expect_commit(1'b0, 1'b1, "first frame after both resets");
    expect_irq(1'b1, "first frame after both resets");
    wait_segment_done();
    finish_run();

    // Core reset alone
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(12);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(4);
    expect_commit(1'b1, 1'b1, "across a core reset");
    expect_register(AddrIrqEnable, StatusCommitDone, "IRQ_ENABLE across a core reset");
    expect_irq(1'b1, "across a core reset");
    reg_write(AddrStatus, StatusCommitDone);
    expect_commit(1'b1, 1'b0, "W1C after a core reset");
    expect_irq(1'b0, "W1C after a core reset");
    build_one_block_segment(2, 1'b0);
    stream_frame(0);
    expect_commit(1'b0, 1'b1, "first frame after a core reset");
    expect_irq(1'b1, "first frame after a core reset");

    // Register reset alone, with a commit pending through it
    wait_outputs_before(1);
    reg_write(AddrControl, 32'd1);
    register_reset_pulse();
    if (irq !== 1'b0) fail("irq did not fall in the register reset");
    expect_commit(1'b1, 1'b0, "after a register reset");
    expect_register(AddrStatus, 32'd0, "STATUS after a register reset");
    expect_register(AddrIrqEnable, 32'd0, "IRQ_ENABLE after a register reset");
    program_settings(0);
    stream_frame(1);
    expect_commit(1'b0, 1'b1, "commit pending through a register reset");
    expect_irq(1'b0, "COMMIT_DONE after a register reset with IRQ_ENABLE 0");
    reg_write(AddrIrqEnable, StatusCommitDone);
    expect_irq(1'b1, "COMMIT_DONE after a register reset with IRQ_ENABLE 8");
    wait_segment_done();
    finish_run();

    // Both resets with COMMIT_DONE set
    both_resets_pulse();
    if (irq !== 1'b0) fail("irq high after both resets with COMMIT_DONE set");
    expect_commit(1'b1, 1'b0, "both resets with COMMIT_DONE set");
    expect_register(AddrStatus, 32'd0, "STATUS after both resets with COMMIT_DONE set");
    expect_register(AddrIrqEnable, 32'd0, "IRQ_ENABLE after both resets with COMMIT_DONE set");
    program_settings(0);
    reg_write(AddrIrqEnable, StatusCommitDone);
    build_one_block_segment(1, 1'b0);
    stream_frame(0);
    expect_commit(1'b0, 1'b1, "first frame after the second reset of both domains");
    expect_irq(1'b1, "first frame after the second reset of both domains");
    wait_segment_done();
    finish_run();
  endtask

  task automatic both_resets_pulse();
    @(posedge clk);
    rst_n      <= 1'b0;
    axil_rst_n <= 1'b0;
    wait_cycles(20);
    @(posedge clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    wait_cycles(40);
  endtask

  // COMMIT_DONE after the other register checks, each part from a reset of
  // both domains. The register master's random timing is turned off,
  // because the sweeps need a fixed delay from request to write.
  task automatic check_commit_interrupt();
    axil_random = 1'b0;
    both_resets_pulse();
    check_commit_done();
    both_resets_pulse();
    check_commit_resets();
  endtask

  // --------------------------------------------------------------------------
  // Commit while a first beat waits
  // --------------------------------------------------------------------------

  // Frame 1 of the settings case has one block and frame 4 has three, at
  // edge weights 0xFF and 0xC0. Both have enough edge energy that the other
  // frame's weight changes every cost.
  localparam int SingleFrame = 1;
  localparam int ColumnFrame = 4;

  // Cycles that a first beat is held before the commit and after it
  localparam int WaitCycles = 60;

  string commit_part = "";
  int    parts_run   = 0;

  task automatic load_commit_case();
    load_case("settings");
    if (frame_blocks[SingleFrame] != 1 || frame_blocks[ColumnFrame] != 3 ||
        case_settings[SingleFrame][23:16] == case_settings[ColumnFrame][23:16])
      fail("settings case needs a frame 1 of one block and a frame 4 of three blocks at another edge weight");
  endtask

  // Copies of one case frame, released one at a time
  task automatic build_frames_segment(input int f, input int count, input bit follow);
    drive_enable = 1'b0;
    schedule.delete();
    for (int p = 0; p < count; p++) schedule.push_back(f);
    build_segment(follow);
    drive_pause  = 0;
    drive_enable = 1'b1;
  endtask

  task automatic wait_handshake_within(input int position, input int limit, input string what);
    int start;
    start = cycle;
    while (handshake_cycle[position] < 0) begin
      if (cycle - start > limit) fail($sformatf("%0s: segment beat %0d not accepted within %0d cycles", what, position, limit));
      @(negedge clk);
    end
  endtask

  task automatic check_commit_kept(input string what, input int accepted, input int commit_edge, input string when);
    logic pending, done;
    read_commit(pending, done);
    $display("commit wait, %0s: first beat of segment frame 1 accepted at clk edge %0d, commit written at %0d, CONTROL.COMMIT %0d and COMMIT_DONE %0d %0s",
             what, accepted, commit_edge, pending, done, when);
    if (pending !== 1'b1 || done !== 1'b0)
      fail($sformatf("%0s: commit written at clk edge %0d, while the first beat of segment frame 1 accepted at %0d with no commit pending waited, was taken by that frame (CONTROL.COMMIT %0d and COMMIT_DONE %0d %0s)",
                     what, commit_edge, accepted, pending, done, when));
  endtask

  // Three frames: the first takes a copy, the second follows without a
  // commit, and its first beat is accepted but held in the skid register.
  // The third frame's settings and a commit are written while it waits, so
  // the second frame must keep the first frame's copy and the commit must
  // stay pending for the third. The beat waits behind the first frame's
  // held offset beat, because a one-block frame starts on its last block,
  // or for the record FIFO, which the first frame's last two records fill
  // while m_axis_rec_tready is low. The second frame of the FIFO part has
  // three blocks, so the rule for a last block does not hold its first beat.
  // FRAME_SIZE is written in the wait or only after the beat has gone on.
  task automatic commit_wait_part(input bit fifo, input bit size);
    int    held, next, first, accepted, commit_edge;
    string what;

    held = fifo ? ColumnFrame : SingleFrame;
    next = fifo ? SingleFrame : ColumnFrame;
    what = $sformatf("%0s part, FRAME_SIZE written %0s", fifo ? "record FIFO" : "last block",
                     size ? "in the wait" : "after it");

    drive_enable = 1'b0;
    schedule = '{held, held, next};
    build_segment(parts_run > 0);
    parts_run++;
    drive_pause  = 0;
    drive_enable = 1'b1;
    first = seg_frame_start[1];
    record_ready_mode = ReadyHigh;
    offset_ready_mode = fifo ? ReadyHigh : ReadyLow;

    // Copy of the first frame
    reg_write(AddrStatus, StatusCommitDone);
    program_settings(held);
    reg_write(AddrControl, 32'd1);
    release_frame(0, 0);
    wait_handshake_within(seg_frame_start[0], 100, what);
    wait_cycles(4);
    expect_commit(1'b0, 1'b1, {what, ": copy of the first frame"});
    reg_write(AddrStatus, StatusCommitDone);
    expect_commit(1'b0, 1'b0, {what, ": before the second frame"});

    if (fifo) begin
      while (records_received < frame_blocks[held] - 2) @(negedge clk);
      record_ready_mode = ReadyLow;
    end

    // Second frame's first beat accepted and held
    release_frame(1, 0);
    wait_handshake_within(first, 2000, what);
    accepted = handshake_cycle[first];
    wait_cycles(WaitCycles);
    if (handshake_cycle[first + 1] >= 0)
      fail($sformatf("%0s: first beat of segment frame 1 did not wait, its second beat was accepted at clk edge %0d",
                     what, handshake_cycle[first + 1]));
    if (fifo ? (records_received != frame_blocks[held] - 2 || !rec_valid) : (offsets_received != 0 || !qp_valid))
      fail($sformatf("%0s: %0s of segment frame 0 not waiting while the first beat of frame 1 was held", what,
                     fifo ? "last two records" : "offset beat"));

    // Next frame's settings and the commit while it waits
    if (size) program_settings(next);
    else reg_write(AddrEdgeWeight, {24'd0, case_settings[next][23:16]});
    reg_write(AddrControl, 32'd1);
    commit_edge = axil_write_cycle;
    wait_cycles(WaitCycles);
    check_commit_kept(what, accepted, commit_edge, "in the wait");
    if (handshake_cycle[first + 1] >= 0)
      fail($sformatf("%0s: first beat of segment frame 1 went on at clk edge %0d, before the commit had waited %0d cycles",
                     what, handshake_cycle[first + 1], WaitCycles));

    // The beat goes on without a copy
    record_ready_mode = ReadyHigh;
    offset_ready_mode = ReadyHigh;
    wait_handshake_within(first + 1, 2000, what);
    wait_cycles(4);
    check_commit_kept(what, accepted, commit_edge, $sformatf("after the second beat at %0d", handshake_cycle[first + 1]));

    // Third frame takes the copy
    if (!size) begin
      reg_write(AddrFrameSize,  size_word(next));
      reg_write(AddrReciprocal, {8'd0, case_settings[next][47:24]});
      reg_write(AddrStrength,   {20'd0, case_settings[next][59:48]});
    end
    wait_outputs_before(2);
    expect_commit(1'b1, 1'b0, {what, ": commit pending after the outputs of segment frame 1"});
    release_frame(2, 0);
    wait_handshake_within(seg_frame_start[2], 100, what);
    wait_cycles(4);
    expect_commit(1'b0, 1'b1, {what, ": copy of segment frame 2"});
    wait_segment_done();
  endtask

  task automatic pass_offsets(input int count);
    offset_ready_mode = ReadyHigh;
    while (offsets_received < count) @(negedge clk);
    offset_ready_mode = ReadyLow;
  endtask

  // Commit written in single clk steps across the first beat of a one-block
  // frame, with no commit pending before. Written early enough to be pending
  // at the beat's handshake it is taken by the frame and CONTROL.COMMIT
  // falls. Written later it stays pending, and the frame after the step
  // takes it. The beat starts on an idle engine, or it is held behind the
  // offset beat of the frame before, which a one-block frame must wait for.
  // A held beat must change over at the same write as an idle one.
  task automatic first_beat_sweep(input bit held, input int idle_last, output int last_taken);
    int    deltas [$];
    bit    taken [$];
    int    p, position, start;
    logic  pending, done;
    string what;

    what = held ? "held first beat" : "idle first beat";
    build_frames_segment(SingleFrame, 2 * SweepSteps + 1, parts_run > 0);
    parts_run++;
    record_ready_mode = ReadyHigh;
    offset_ready_mode = held ? ReadyLow : ReadyHigh;
    reg_write(AddrStatus, StatusCommitDone);
    program_settings(SingleFrame);
    reg_write(AddrControl, 32'd1);
    stream_frame(0);

    for (int k = SweepFirst; k <= SweepLast; k++) begin
      p = 2 * (k - SweepFirst) + 1;
      position = seg_frame_start[p];
      while (records_received < seg_record_start[p]) @(negedge clk);
      if (held) begin
        wait_cycles(100);
        if (offsets_received != seg_offset_start[p - 1] || !qp_valid)
          fail($sformatf("%0s: offset beat of segment frame %0d not waiting before the step", what, p - 1));
      end else begin
        wait_outputs_before(p);
      end
      reg_write(AddrStatus, StatusCommitDone);
      expect_commit(1'b0, 1'b0, {what, ": before a step"});

      align_to_axil_edge();
      start = cycle + 16;
      release_frame(p, start + k);
      wait_until_cycle(start);
      reg_write(AddrControl, 32'd1);
      wait_handshake(position);
      wait_until_cycle((handshake_cycle[position] > axil_write_cycle ? handshake_cycle[position] : axil_write_cycle) + 20);
      read_commit(pending, done);
      if (held && handshake_cycle[position + 1] >= 0)
        fail($sformatf("%0s: segment frame %0d went on before CONTROL.COMMIT was read", what, p));
      if (pending === done)
        fail($sformatf("%0s: CONTROL.COMMIT %0d with COMMIT_DONE %0d after a step", what, pending, done));
      deltas.push_back(axil_write_cycle - handshake_cycle[position]);
      taken.push_back(!pending);

      // The next frame takes a commit left pending
      if (held) pass_offsets(seg_offset_start[p]);
      release_frame(p + 1, 0);
      if (held) pass_offsets(seg_offset_start[p + 1]);
      wait_handshake(seg_frame_start[p + 1]);
      wait_cycles(20);
      expect_commit(1'b0, 1'b1, {what, ": frame after a step"});
    end
    offset_ready_mode = ReadyHigh;
    wait_segment_done();

    last_taken = -1000;
    foreach (deltas[i]) begin
      $display("first beat sweep, %0s: commit written %0d clk edges after the first beat, %0s", what, deltas[i],
               taken[i] ? "taken by its frame" : "left pending");
      if (taken[i] && deltas[i] > last_taken) last_taken = deltas[i];
    end
    if (last_taken == -1000) fail($sformatf("%0s: no commit in the sweep was taken by its frame", what));
    $display("first beat sweep, %0s: the latest commit taken by its frame was written %0d clk edges after the first beat",
             what, last_taken);
    if (held && last_taken != idle_last)
      fail($sformatf("a frame whose first beat waited took a commit written up to %0d clk edges after that beat was accepted, a frame on an idle engine only up to %0d",
                     last_taken, idle_last));
    foreach (deltas[i])
      if (taken[i] != (deltas[i] <= last_taken))
        fail($sformatf("%0s: commit written %0d clk edges after the first beat %0s, the latest taken at %0d", what,
                       deltas[i], taken[i] ? "taken" : "left pending", last_taken));
    check_sweep_steps(deltas, last_taken, {"first beat sweep, ", what});
  endtask

  // The commit checks follow the settings and axil_reset runs, from a reset
  // of both domains with the source stopped. The register master's random
  // timing is off, because the sweeps need a fixed delay from request to
  // write.
  task automatic restart_for_commit_checks();
    drive_enable = 1'b0;
    axil_random  = 1'b0;
    both_resets_pulse();
  endtask

  task automatic run_commit_wait();
    string parts [5] = '{"last_weight", "last_size", "fifo_weight", "fifo_size", "sweep"};
    int    idle_last, held_last;
    void'($value$plusargs("part=%s", commit_part));
    load_commit_case();
    foreach (parts[i]) begin
      if (commit_part != "" && commit_part != parts[i]) continue;
      if (i < 4) begin
        commit_wait_part(i >= 2, i % 2 == 1);
      end else begin
        first_beat_sweep(1'b0, 0, idle_last);
        first_beat_sweep(1'b1, idle_last, held_last);
      end
    end
    if (parts_run == 0) fail($sformatf("unknown part %0s", commit_part));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Commit across a register reset
  // --------------------------------------------------------------------------

  // Write channels of the register port at each s_axil_aclk edge, with the
  // register domain's own sample of its synchronized reset from the edge
  // before
  logic aw_valid    = 1'b0;
  logic w_valid     = 1'b0;
  logic axil_sample = 1'b1;
  bit   write_watch = 1'b0;
  int   write_offer_edge;
  int   write_reset_offer;
  int   write_aw_edge;
  int   write_w_edge;
  int   domain_reset_edge;

  always @(negedge clk) begin
    aw_valid = s_axil_awvalid;
    w_valid  = s_axil_wvalid;
  end

  always @(posedge s_axil_aclk) begin
    if (write_watch) begin
      if (axil_sample && domain_reset_edge < 0) domain_reset_edge = cycle;
      if ((aw_valid || w_valid) && write_offer_edge < 0) write_offer_edge = cycle;
      if ((aw_valid || w_valid) && axil_sample && write_reset_offer < 0) write_reset_offer = cycle;
      if (aw_valid && aw_ready && write_aw_edge < 0) write_aw_edge = cycle;
      if (w_valid && w_ready && write_w_edge < 0) write_w_edge = cycle;
    end
    axil_sample = axil_left > 0;
  end

  // Request of the swept write in clk edges after a reference s_axil_aclk
  // edge, in steps of one s_axil_aclk cycle, and the edge before the one at
  // which axil_rst_n falls. The write is offered four edges after its
  // request, so the offers run from about 11 edges before the synchronized
  // reset asserts to past the first edge at which the domain is in reset.
  localparam int ResetStepFirst = 4;
  localparam int ResetStepLast  = 13;
  localparam int ResetFallEdge  = 21;

  // A CONTROL.COMMIT write swept across the fall of axil_rst_n, once with the
  // synchronized reset asserting on an s_axil_aclk edge and once between
  // edges. The register master drops the write once the reset is seen, but
  // it may already have completed at the port. A write accepted at the port
  // must leave the commit pending through the reset, and the next frame must
  // take the copy and set COMMIT_DONE. A write not accepted must leave
  // CONTROL at 0. Each next frame is the settings frame that the design's
  // copy decision selects, so its records show which copy it ran on.
  task automatic commit_reset_sweep();
    int    shadow, other, next, base, assert_edge, accepted_edge, misses;
    int    offers [$];
    bit    phase_on_edge [2];
    bit    late_seen, early_seen, lost_seen;
    logic  accepted, pending, done, aborted, first_edge;
    logic [31:0] unused;
    string outcome;

    // Shadow of the one-block frame to start from
    build_frames_segment(SingleFrame, 1, 1'b0);
    program_settings(SingleFrame);
    reg_write(AddrControl, 32'd1);
    stream_frame(0);
    wait_segment_done();
    shadow = SingleFrame;

    misses = 0;
    for (int phase = 0; phase < 2; phase++) begin
      offers.delete();
      late_seen  = 1'b0;
      early_seen = 1'b0;
      lost_seen  = 1'b0;
      for (int k = ResetStepFirst; k <= ResetStepLast; k++) begin
        expect_register(AddrControl, 32'd0, "before a reset step");
        align_to_axil_edge();
        base = cycle;
        write_offer_edge  = -1;
        write_reset_offer = -1;
        write_aw_edge     = -1;
        write_w_edge      = -1;
        domain_reset_edge = -1;
        write_watch       = 1'b1;
        fork
          begin
            wait_until_cycle(base + ResetFallEdge + phase);
            @(posedge clk);
            axil_rst_n <= 1'b0;
            do @(posedge clk); while (axil_left == 0);
            assert_edge = cycle - 1;
            wait_cycles(6);
            @(posedge clk);
            axil_rst_n <= 1'b1;
          end
          begin
            // Started even when the reset is already seen, then dropped by
            // the master at its next edge unless it completes there
            wait_until_cycle(base + 2 * k);
            axil_eager = 1'b1;
            fork
              axil_access(KindWrite, AddrControl, 32'd1, 4'hF, unused, aborted, first_edge);
            join_none
            while (!s_axil_awvalid) @(negedge clk);
            axil_eager = 1'b0;
            wait (!axil_lock);
          end
        join
        while (axil_left > 0) @(negedge clk);
        wait_cycles(8);
        write_watch = 1'b0;

        accepted      = write_aw_edge >= 0 && write_w_edge >= 0;
        accepted_edge = write_aw_edge > write_w_edge ? write_aw_edge : write_w_edge;
        phase_on_edge[phase] = axil_edge_history[assert_edge % History];
        offers.push_back(write_offer_edge - assert_edge);
        if (accepted && accepted_edge >= assert_edge) late_seen = 1'b1;
        if (accepted && accepted_edge <= assert_edge - 4) early_seen = 1'b1;
        if (!accepted && write_reset_offer >= 0) lost_seen = 1'b1;

        // Commit after the reset, then the frame that the copy decision selects
        read_commit(pending, done);
        if (done !== 1'b0) fail("COMMIT_DONE set after a register reset before any copy");
        other = shadow == SingleFrame ? ColumnFrame : SingleFrame;
        program_settings(other);
        next = pending ? other : shadow;
        build_frames_segment(next, 1, 1'b1);
        stream_frame(0);
        wait_segment_done();
        expect_commit(1'b0, pending, "frame after a reset step");
        shadow = next;

        if (!accepted) outcome = "not accepted";
        else outcome = $sformatf("accepted at %0d (%0d)", accepted_edge, accepted_edge - assert_edge);
        $display("commit reset sweep: synchronized reset asserted at clk edge %0d, %0s an s_axil_aclk edge, domain in reset from %0d, write offered at %0d (%0d), %0s, CONTROL.COMMIT %0d after the reset",
                 assert_edge, phase_on_edge[phase] ? "on" : "between", domain_reset_edge, write_offer_edge,
                 write_offer_edge - assert_edge, outcome, pending);
        if (pending !== accepted) begin
          misses++;
          $display("commit reset sweep: MISS, write %0s but CONTROL.COMMIT reads %0d after the reset", outcome, pending);
        end
      end

      for (int i = 1; i < offers.size(); i++)
        if (offers[i] != offers[i - 1] + 2)
          fail($sformatf("commit reset sweep: offers of steps %0d and %0d are not one s_axil_aclk cycle apart", i - 1, i));
      if (!late_seen)
        fail($sformatf("commit reset sweep, phase %0d: no write was accepted at or after the edge at which the synchronized reset asserted", phase));
      if (!early_seen)
        fail($sformatf("commit reset sweep, phase %0d: no write was accepted 4 or more edges before the synchronized reset asserted", phase));
      if (!lost_seen)
        fail($sformatf("commit reset sweep, phase %0d: no write was offered while the register domain was in reset", phase));
    end
    if (phase_on_edge[0] == phase_on_edge[1])
      fail("commit reset sweep: the synchronized reset asserted at the same phase of s_axil_aclk in both phases of the sweep");
    if (misses > 0)
      fail($sformatf("commit reset sweep: %0d of %0d steps left CONTROL.COMMIT against the write's handshake", misses,
                     2 * (ResetStepLast - ResetStepFirst + 1)));
  endtask

  task automatic run_commit_reset();
    load_commit_case();
    commit_reset_sweep();
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (period_ns <= 0.0) period_ns = 1.0;
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_root));
    for (int i = 0; i < History; i++) axil_edge_history[i] = 1'b0;
    for (int kind = 0; kind < 2; kind++) for (int phase = 0; phase < 2; phase++) error_phase_seen[kind][phase] = 1'b0;
    seg_frame_start[0]  = 0;
    seg_record_start[0] = 0;
    seg_offset_start[0] = 0;
    $display("test %0s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      // verilator lint_off ZERODLY
      forever #(period_ns / 2.0) clk = ~clk;
      // verilator lint_on ZERODLY
    join_none

    power_on();
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "axil_reset":   begin run_axil_reset(); restart_for_commit_checks(); run_commit_reset(); end
      "both_resets":  run_both_resets();
      "errors":       run_errors();
      "narrow":       run_narrow();
      "settings":     begin run_settings(); restart_for_commit_checks(); run_commit_wait(); end
      "large":        run_large();
      "corner":       run_case("corner", 0, ReadyRandom, ReadyHigh);
      "extremes":     run_case("extremes", 0, ReadyHigh, ReadyHigh);
      "registers":    run_registers();
      default:        fail($sformatf("unknown test %0s", test_name));
    endcase

    if (clock_restarts < 1) fail("restart of s_axil_aclk after power-on was not checked");
    if (!failed_yet()) begin
      $display("records %0d, offset beats %0d, clk edges %0d", records_received, offsets_received, cycle);
      $display("cycles held back: pixels %0d, records %0d, offsets %0d", pixel_stalls, record_stalls, offset_stalls);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
