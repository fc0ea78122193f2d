// ============================================================================
// genipap_aqm_edge_reset_tb.sv        Block ends of u_edge_motion after resets
// ============================================================================

// Level under test: genipap_aqm or genipap_aqm_sq, which share their ports
`ifndef AQM_DUT
`define AQM_DUT genipap_aqm
`endif

module genipap_aqm_edge_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BlockBeats      = 256;
  localparam int PowerOnCycles   = 16;
  localparam int ResetCycles     = 12;
  localparam int ReferenceBlocks = 5;
  localparam int CoreResets      = 4;
  localparam int WatchdogLimit   = 20000;
  localparam int WaitLimit       = 4000;

  // ==========================================================================
  // Run options and failure
  // ==========================================================================

  real  period_ns    = 1.0;
  int   seed         = 1;
  logic bench_failed = 1'b0;
  int   cycle        = 0;

  task automatic fail(input string message);
    if (!bench_failed) $display("BENCH FAIL: %s (time %0.3f ns, clk edge %0d)", message, $realtime, cycle);
    bench_failed = 1'b1;
    $finish(0);
  endtask

  // ==========================================================================
  // Clock, resets and the design
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        axil_rst_n = 1'b0;

  logic [79:0] s_axis_pix_tdata  = '0;
  logic        s_axis_pix_tvalid = 1'b0;
  logic        s_axis_pix_tready;
  logic        s_axis_pix_tlast  = 1'b0;
  logic        s_axis_pix_tuser  = 1'b0;
  logic [63:0] m_axis_rec_tdata;
  logic        m_axis_rec_tvalid;
  logic        m_axis_rec_tlast;
  logic [31:0] m_axis_qp_tdata;
  logic        m_axis_qp_tvalid;
  logic        m_axis_qp_tlast;
  logic        s_axil_aclk;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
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
    .m_axis_rec_tready (1'b1),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_qp_tdata   (m_axis_qp_tdata),
    .m_axis_qp_tvalid  (m_axis_qp_tvalid),
    .m_axis_qp_tready  (1'b1),
    .m_axis_qp_tlast   (m_axis_qp_tlast),
    .s_axil_aclk       (s_axil_aclk),
    .s_axil_awaddr     (12'h000),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'h0000_0000),
    .s_axil_wstrb      (4'h0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (12'h000),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b1),
    .irq               (irq),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  always @(negedge clk) cycle <= cycle + 1;

  // Port values before each rising clk edge, sampled half a period earlier
  logic        pix_valid = 1'b0;
  logic        pix_ready = 1'b0;
  logic        rec_valid = 1'b0;
  logic        rec_last  = 1'b0;
  logic [63:0] rec_data  = '0;

  always @(negedge clk) begin
    pix_valid = s_axis_pix_tvalid;
    pix_ready = s_axis_pix_tready;
    rec_valid = m_axis_rec_tvalid;
    rec_last  = m_axis_rec_tlast;
    rec_data  = m_axis_rec_tdata;
  end

  // ==========================================================================
  // Pixel data
  // ==========================================================================

  function automatic logic [31:0] mix(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    return value ^ (value >> 16);
  endfunction

  // Every segment sends the same beats, so its records repeat the reference
  function automatic logic [79:0] beat_data(input int position);
    logic [95:0] words;
    for (int w = 0; w < 3; w++) words[32*w +: 32] = mix(32'(3 * position + w) ^ (32'(seed) * 32'h9E37_79B9));
    return words[79:0];
  endfunction

  // ==========================================================================
  // Pixel source and core resets
  // ==========================================================================

  // A segment is the run of beats sent from the first beat of a frame after
  // a core reset. The source drives rst_n itself, so that a reset can land
  // at the edge that accepts beat drive_cut - 1. It holds tvalid low from
  // the edge that asserts rst_n to the one that releases it, and takes the
  // plan of the next segment at the release.
  int   next_limit     = 0;
  int   next_gap       = 0;
  int   next_cut       = -1;
  int   drive_position = 0;
  int   drive_limit    = 0;
  int   drive_wait     = 0;
  int   drive_cut      = -1;
  logic reset_request  = 1'b0;
  int   reset_hold     = PowerOnCycles;
  int   resets_issued  = 1;
  int   segment        = 0;
  int   records_seen   = 0;

  always @(posedge clk) begin
    logic pixel_hs, offer;
    pixel_hs = pix_valid && pix_ready;
    if (pixel_hs) drive_position++;

    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n          <= 1'b1;
        axil_rst_n     <= 1'b1;
        drive_position = 0;
        drive_limit    = next_limit;
        drive_wait     = next_gap;
        drive_cut      = next_cut;
        records_seen   = 0;
        segment++;
      end
    end else if (reset_request || drive_position == drive_cut) begin
      if (records_seen == 0)
        fail($sformatf("core reset requested before a block of segment %0d was recorded", segment));
      rst_n             <= 1'b0;
      s_axis_pix_tvalid <= 1'b0;
      reset_hold        = ResetCycles;
      reset_request     = 1'b0;
      resets_issued++;
      $display("core reset %0d at clk edge %0d, in segment %0d after beat %0d", resets_issued, cycle, segment,
               drive_position);
    end

    if (reset_hold == 0 && (!pix_valid || pixel_hs)) begin
      offer = drive_position < drive_limit && drive_wait == 0;
      s_axis_pix_tvalid <= offer;
      if (offer) begin
        s_axis_pix_tdata <= beat_data(drive_position);
        s_axis_pix_tlast <= drive_position % BlockBeats == BlockBeats - 1;
        s_axis_pix_tuser <= drive_position == 0;
      end
    end
    if (reset_hold == 0 && drive_wait > 0) drive_wait--;
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // The frame keeps the reset size of 120 x 68 blocks, so every record is in
  // row 0. The first segment gives the reference for the cost fields.
  logic [64:0] reference [0:ReferenceBlocks-1];
  int          reference_count = 0;

  always @(posedge clk) begin
    logic [64:0] got;
    if (rec_valid) begin
      got = {rec_last, rec_data};
      if ($isunknown(got)) fail("record or tlast unknown while tvalid is high");
      if (rec_data[22:16] != 7'(records_seen) || rec_data[29:23] != 7'd0 || rec_data[63:55] != 9'd0 ||
          rec_data[31] || rec_last)
        fail($sformatf("segment %0d record %0d: 0x%016h tlast %0d is not block (%0d, 0) of frame 0", segment,
                       records_seen, rec_data, rec_last, records_seen));
      if (segment == 1 && records_seen < ReferenceBlocks) begin
        reference[records_seen] = got;
        reference_count = records_seen + 1;
      end else if (records_seen >= reference_count) begin
        fail($sformatf("segment %0d record %0d has no reference", segment, records_seen));
      end else if (got !== reference[records_seen]) begin
        fail($sformatf("segment %0d record %0d: 0x%016h, expected 0x%016h as after power-on", segment,
                       records_seen, rec_data, reference[records_seen][63:0]));
      end
      records_seen++;
    end
  end

  // ==========================================================================
  // Block ends of the edge and motion unit
  // ==========================================================================

  // A window opens at the first clk edge taken in core reset and closes at
  // the edge that takes beat 0 of the first block into the unit. Within it
  // p06_last and p07_last must stay low. Each value is read at the falling
  // edge and belongs to the rising edge before it.
  logic       window_open    = 1'b0;
  logic       reset_before   = 1'b0;
  logic       first_before   = 1'b0;
  logic [2:0] ends_before    = 3'b000;
  logic [2:0] ends_caught    = 3'b000;
  int         windows_opened = 0;
  int         windows_closed = 0;
  int         reset_edges    = 0;
  int         free_edges     = 0;

  always @(negedge clk) begin
    logic       in_reset, first_beat;
    logic [2:0] ends;
    in_reset   = dut.u_edge_motion.core_reset === 1'b1;
    first_beat = dut.u_edge_motion.p01_valid === 1'b1 && dut.u_edge_motion.p01_beat === 8'd0;
    ends       = {dut.u_edge_motion.p05_last === 1'b1, dut.u_edge_motion.p06_last === 1'b1,
                  dut.u_edge_motion.p07_last === 1'b1};

    if (reset_before && !window_open) begin
      window_open = 1'b1;
      reset_edges = 0;
      free_edges  = 0;
      ends_caught = ends_before;
      windows_opened++;
    end

    if (window_open) begin
      if (dut.u_edge_motion.p06_last !== 1'b0 || dut.u_edge_motion.p07_last !== 1'b0)
        fail($sformatf("block end in u_edge_motion %0s core reset %0d (p06_last %b, p07_last %b)",
                       reset_before ? "during" : "after", windows_opened, dut.u_edge_motion.p06_last,
                       dut.u_edge_motion.p07_last));
      if (reset_before) reset_edges++;
      else free_edges++;
      if (first_before && !reset_before) begin
        window_open = 1'b0;
        windows_closed++;
        if (free_edges < 1) fail($sformatf("window of core reset %0d has no edge after the reset", windows_opened));
        $display("core reset %0d: no block end over %0d edges in reset and %0d after, p05 to p07 last %03b as it came",
                 windows_opened, reset_edges, free_edges, ends_caught);
      end
    end

    reset_before = in_reset;
    first_before = first_beat;
    ends_before  = ends;
  end

  // ==========================================================================
  // Watchdog and waits
  // ==========================================================================

  initial begin
    forever begin
      @(negedge clk);
      if (cycle > WatchdogLimit)
        fail($sformatf("watchdog after %0d clk cycles: segment %0d, beat %0d, records %0d", cycle, segment,
                       drive_position, records_seen));
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_records(input int count);
    int start;
    start = cycle;
    while (records_seen < count) begin
      if (cycle - start > WaitLimit)
        fail($sformatf("segment %0d: %0d of %0d records after %0d cycles", segment, records_seen, count, WaitLimit));
      @(negedge clk);
    end
  endtask

  task automatic wait_segment(input int number);
    int start;
    start = cycle;
    while (segment < number) begin
      if (cycle - start > WaitLimit) fail($sformatf("segment %0d did not start", number));
      @(negedge clk);
    end
  endtask

  // Beats, start delay and cut of the segment after the next release
  task automatic plan_segment(input int beats, input int gap, input int cut);
    next_limit = beats;
    next_gap   = gap;
    next_cut   = cut;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (period_ns <= 0.0) period_ns = 1.0;
    $display("edge reset bench, seed %0d, clk period %0.3f ns", seed, period_ns);

    fork
      // verilator lint_off ZERODLY
      forever #(period_ns / 2.0) clk = ~clk;
      // verilator lint_on ZERODLY
    join_none

    // Segment after power-on, cut mid-block
    plan_segment(6 * BlockBeats, 20, 5 * BlockBeats + 128);
    wait_segment(1);

    // Offered from the release on. The cut comes three beats after the end
    // of block 1, so that its block end is in p06 when the reset acts.
    plan_segment(4 * BlockBeats, 0, 2 * BlockBeats + 3);
    wait_segment(2);
    if (reference_count != ReferenceBlocks)
      fail($sformatf("%0d of %0d reference records before the mid-block reset", reference_count, ReferenceBlocks));

    // Late start, input stopped mid-block, reset while idle
    plan_segment(3 * BlockBeats + 64, 40, -1);
    wait_segment(3);
    wait_records(3);
    wait_cycles(100);
    plan_segment(2 * BlockBeats, 0, -1);
    reset_request = 1'b1;
    wait_segment(4);

    // Last segment runs to its end
    wait_records(2);
    wait_cycles(100);

    if (records_seen != 2) fail($sformatf("last segment gave %0d records, expected 2", records_seen));
    if (resets_issued != CoreResets || windows_opened != CoreResets || windows_closed != CoreResets || window_open)
      fail($sformatf("%0d core resets, %0d windows opened and %0d closed, expected %0d", resets_issued,
                     windows_opened, windows_closed, CoreResets));
    if (!bench_failed) begin
      $display("core resets %0d, reference records %0d, clk edges %0d", CoreResets, reference_count, cycle);
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
