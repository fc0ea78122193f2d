// ============================================================================
// genipap_aqm_sq.sv                   Genipap-AQM square derivative top level
// ============================================================================

module genipap_aqm_sq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [79:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,
  input  logic        s_axis_pix_tlast,
  input  logic        s_axis_pix_tuser,

  output logic [63:0] m_axis_rec_tdata,
  output logic        m_axis_rec_tvalid,
  input  logic        m_axis_rec_tready,
  output logic        m_axis_rec_tlast,

  output logic [31:0] m_axis_qp_tdata,
  output logic        m_axis_qp_tvalid,
  input  logic        m_axis_qp_tready,
  output logic        m_axis_qp_tlast,

  output logic        s_axil_aclk,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_axil;
  logic divider_stopped;
  logic divider_phase;
  logic core_reset_n_sync;
  logic axil_reset_n_sync;
  logic core_reset;
  logic axil_reset;

  aqm_synchronizer u_reset_sync_core (
    .clk   (clk),
    .d     (rst_n),
    .q     (core_reset_n_sync)
  );

  aqm_synchronizer u_reset_sync_axil (
    .clk   (clk),
    .d     (axil_rst_n),
    .q     (axil_reset_n_sync)
  );

  assign core_reset = ~core_reset_n_sync;
  assign axil_reset = ~axil_reset_n_sync;

  aqm_clock_divider u_clock_divider (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_reset (core_reset),
    .axil_reset (axil_reset),
    .clk_axil   (clk_axil),
    .stopped    (divider_stopped),
    .phase      (divider_phase)
  );

  assign s_axil_aclk = clk_axil;

  // Chains are stitched by the flow after placement
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Shadow settings and status events
  // --------------------------------------------------------------------------

  logic [6:0]  frame_width;
  logic [6:0]  frame_height;
  logic [7:0]  edge_weight;
  logic [23:0] reciprocal;
  logic [7:0]  strength;
  logic [3:0]  clip;
  logic        commit_pending;
  logic        shadow_load;
  logic        tlast_error;
  logic        tuser_error;
  logic        frame_done;

  // --------------------------------------------------------------------------
  // Input stage and admission
  // --------------------------------------------------------------------------

  logic        p01_valid;
  logic [39:0] p01_source;
  logic [39:0] p01_previous;
  logic [7:0]  p01_beat;
  logic [6:0]  p01_block_x;
  logic [6:0]  p01_block_y;
  logic        p01_frame_last;
  logic        block_admit;
  logic        record_slot_free;
  logic        map_slot_free;
  logic        normalize_idle;

  aqm_pixel_input u_pixel_input (
    .clk               (clk),
    .core_reset        (core_reset),
    .s_axis_tdata      (s_axis_pix_tdata),
    .s_axis_tvalid     (s_axis_pix_tvalid),
    .s_axis_tready     (s_axis_pix_tready),
    .s_axis_tlast      (s_axis_pix_tlast),
    .s_axis_tuser      (s_axis_pix_tuser),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .commit_pending    (commit_pending),
    .record_slot_free  (record_slot_free),
    .map_slot_free     (map_slot_free),
    .normalize_idle    (normalize_idle),
    .shadow_load       (shadow_load),
    .block_admit       (block_admit),
    .tlast_error       (tlast_error),
    .tuser_error       (tuser_error),
    .p01_valid         (p01_valid),
    .p01_source        (p01_source),
    .p01_previous      (p01_previous),
    .p01_beat          (p01_beat),
    .p01_block_x       (p01_block_x),
    .p01_block_y       (p01_block_y),
    .p01_frame_last    (p01_frame_last)
  );

  // --------------------------------------------------------------------------
  // Neighbours and line buffer
  // --------------------------------------------------------------------------

  logic        line_read_enable;
  logic [9:0]  line_read_address;
  logic [39:0] line_read_data;
  logic        line_write_enable;
  logic [9:0]  line_write_address;
  logic [39:0] line_write_data;
  logic [79:0] neighbor_top;
  logic [79:0] neighbor_left;
  logic [9:0]  neighbor_corner;
  logic        neighbor_top_available;
  logic        neighbor_left_available;

  aqm_line_buffer u_line_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_data     (line_read_data),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data    (line_write_data)
  );

  aqm_neighbors u_neighbors (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .frame_width        (frame_width),
    .p01_valid          (p01_valid),
    .p01_source         (p01_source),
    .p01_beat           (p01_beat),
    .p01_block_x        (p01_block_x),
    .p01_block_y        (p01_block_y),
    .line_read_enable   (line_read_enable),
    .line_read_address  (line_read_address),
    .line_read_data     (line_read_data),
    .line_write_enable  (line_write_enable),
    .line_write_address (line_write_address),
    .line_write_data    (line_write_data),
    .top                (neighbor_top),
    .left               (neighbor_left),
    .corner             (neighbor_corner),
    .top_available      (neighbor_top_available),
    .left_available     (neighbor_left_available)
  );

  // --------------------------------------------------------------------------
  // Intra, edge and motion
  // --------------------------------------------------------------------------

  logic        intra_valid;
  logic [20:0] intra_cost;
  logic [21:0] edge_energy;
  logic [19:0] temporal_sad;

  aqm_intra u_intra (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .p01_valid       (p01_valid),
    .p01_source      (p01_source),
    .p01_beat        (p01_beat),
    .top             (neighbor_top),
    .left            (neighbor_left),
    .corner          (neighbor_corner),
    .top_available   (neighbor_top_available),
    .left_available  (neighbor_left_available),
    .intra_valid     (intra_valid),
    .intra_cost      (intra_cost)
  );

  aqm_edge_motion u_edge_motion (
    .clk           (clk),
    .core_reset    (core_reset),
    .p01_valid     (p01_valid),
    .p01_source    (p01_source),
    .p01_previous  (p01_previous),
    .p01_beat      (p01_beat),
    .edge_energy   (edge_energy),
    .temporal_sad  (temporal_sad)
  );

  // --------------------------------------------------------------------------
  // Block cost, records and map
  // --------------------------------------------------------------------------

  logic        log_valid;
  logic [15:0] log_value;
  logic        log_frame_last;
  logic        frame_sum_valid;
  logic [28:0] frame_sum;

  aqm_block u_block (
    .clk              (clk),
    .core_reset       (core_reset),
    .p01_valid        (p01_valid),
    .p01_beat         (p01_beat),
    .p01_block_x      (p01_block_x),
    .p01_block_y      (p01_block_y),
    .p01_frame_last   (p01_frame_last),
    .edge_weight      (edge_weight),
    .block_admit      (block_admit),
    .intra_valid      (intra_valid),
    .intra_cost       (intra_cost),
    .edge_energy      (edge_energy),
    .temporal_sad     (temporal_sad),
    .record_slot_free (record_slot_free),
    .m_axis_tdata     (m_axis_rec_tdata),
    .m_axis_tvalid    (m_axis_rec_tvalid),
    .m_axis_tready    (m_axis_rec_tready),
    .m_axis_tlast     (m_axis_rec_tlast),
    .log_valid        (log_valid),
    .log_value        (log_value),
    .log_frame_last   (log_frame_last),
    .frame_sum_valid  (frame_sum_valid),
    .frame_sum        (frame_sum)
  );

  logic        map_read_request;
  logic [10:0] map_read_address;
  logic        map_read_accept;
  logic        map_read_data_valid;
  logic [63:0] map_read_data;
  logic        map_write_idle;
  logic        normalize_busy;
  logic [10:0] normalize_next_address;
  logic [10:0] normalize_address_count;

  // Sixteen logs to a 256-bit word in two 256-word banks
  aqm_map_wide u_map (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .log_valid               (log_valid),
    .log_value               (log_value),
    .log_frame_last          (log_frame_last),
    .map_slot_free           (map_slot_free),
    .map_write_idle          (map_write_idle),
    .normalize_busy          (normalize_busy),
    .normalize_next_address  (normalize_next_address),
    .normalize_address_count (normalize_address_count),
    .read_request            (map_read_request),
    .read_address            (map_read_address),
    .read_accept             (map_read_accept),
    .read_data_valid         (map_read_data_valid),
    .read_data               (map_read_data)
  );

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  aqm_normalize u_normalize (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .p01_valid          (p01_valid),
    .p01_frame_last     (p01_frame_last),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .reciprocal         (reciprocal),
    .strength           (strength),
    .clip               (clip),
    .frame_sum_valid    (frame_sum_valid),
    .frame_sum          (frame_sum),
    .map_write_idle     (map_write_idle),
    .read_request       (map_read_request),
    .read_address       (map_read_address),
    .read_accept        (map_read_accept),
    .read_data_valid    (map_read_data_valid),
    .read_data          (map_read_data),
    .busy               (normalize_busy),
    .next_address       (normalize_next_address),
    .address_count      (normalize_address_count),
    .idle               (normalize_idle),
    .frame_done         (frame_done),
    .m_axis_tdata       (m_axis_qp_tdata),
    .m_axis_tvalid      (m_axis_qp_tvalid),
    .m_axis_tready      (m_axis_qp_tready),
    .m_axis_tlast       (m_axis_qp_tlast)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  aqm_registers u_registers (
    .clk             (clk),
    .clk_axil        (clk_axil),
    .core_reset      (core_reset),
    .axil_reset      (axil_reset),
    .divider_stopped (divider_stopped),
    .divider_phase   (divider_phase),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .shadow_load     (shadow_load),
    .tlast_error     (tlast_error),
    .tuser_error     (tuser_error),
    .frame_done      (frame_done),
    .commit_pending  (commit_pending),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .edge_weight     (edge_weight),
    .reciprocal      (reciprocal),
    .strength        (strength),
    .clip            (clip)
  );

endmodule
