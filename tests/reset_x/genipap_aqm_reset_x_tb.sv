// ============================================================================
// genipap_aqm_reset_x_tb.sv           Four-state check of control outputs
// ============================================================================

// Level under test: genipap_aqm or genipap_aqm_sq, which share their ports
`ifndef AQM_DUT
`define AQM_DUT genipap_aqm
`endif

`timescale 1ns/1ps

module genipap_aqm_reset_x_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        s_axil_aclk;
  logic        s_axis_pix_tready;
  logic        m_axis_rec_tvalid;
  logic        m_axis_rec_tlast;
  logic [63:0] m_axis_rec_tdata;
  logic        m_axis_qp_tvalid;
  logic        m_axis_qp_tlast;
  logic [31:0] m_axis_qp_tdata;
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
  logic        skip_reset;
  int          errors = 0;

  always #0.5 clk = ~clk;

  `AQM_DUT dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .s_axis_pix_tdata  (80'd0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (1'b0),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (1'b1),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_qp_tdata   (m_axis_qp_tdata),
    .m_axis_qp_tvalid  (m_axis_qp_tvalid),
    .m_axis_qp_tready  (1'b1),
    .m_axis_qp_tlast   (m_axis_qp_tlast),
    .s_axil_aclk       (s_axil_aclk),
    .s_axil_awaddr     (12'd0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (12'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b1),
    .irq               (irq),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // Control outputs, one bit each
  function automatic logic [10:0] control_outputs();
    return {s_axis_pix_tready, m_axis_rec_tvalid, m_axis_qp_tvalid,
            s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
            s_axil_rvalid, irq, s_axil_aclk, ^scan_out};
  endfunction

  initial begin
    // +skip_reset holds both resets inactive, the bad input that must fail
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end

    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // Register domain stays in reset for 8 more cycles
    repeat (16) @(posedge clk);

    repeat (64) begin
      @(posedge clk);
      #0.1;
      if ($isunknown(control_outputs())) begin
        errors++;
        if (errors <= 5) begin
          $display("unknown control output at %0t: tready %b rec %b qp %b aw %b w %b b %b ar %b r %b irq %b aclk %b scan %b",
                   $time, s_axis_pix_tready, m_axis_rec_tvalid, m_axis_qp_tvalid,
                   s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                   s_axil_rvalid, irq, s_axil_aclk, scan_out);
        end
      end
    end

    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("%0d cycles with an unknown control output", errors);
      $display("RESET-X FAIL");
    end
    $finish;
  end

endmodule
