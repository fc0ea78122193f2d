// ============================================================================
// aqm_tb_axil_master.sv               AXI4-Lite master with protocol checks
// ============================================================================

module aqm_tb_axil_master (
  input  logic        aclk,
  input  int          cycle,
  input  int          reset_left,
  input  logic        enable,
  input  logic        random_timing,
  input  logic        eager_start,
  input  logic        hold_rready,

  input  int          request_count,
  input  logic [1:0]  request_kind,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output int          done_count,
  output logic        done_aborted,
  output logic        done_first_edge,
  output logic [31:0] done_data,
  output int          write_cycle,
  output logic        busy,
  output logic        failed,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KindRead      = 2'd0;
  localparam logic [1:0] KindWrite     = 2'd1;
  localparam logic [1:0] KindWriteRead = 2'd2;

  int          taken       = 0;
  logic        domain_in_reset = 1'b1;
  logic        active      = 1'b0;
  logic        need_aw     = 1'b0;
  logic        need_w      = 1'b0;
  logic        need_b      = 1'b0;
  logic        need_ar     = 1'b0;
  logic        need_r      = 1'b0;
  int          aw_delay    = 0;
  int          w_delay     = 0;
  logic        b_waiting   = 1'b0;
  logic [1:0]  b_held      = '0;
  logic        r_waiting   = 1'b0;
  logic [33:0] r_held      = '0;

  initial begin
    done_count      = 0;
    done_aborted    = 1'b0;
    done_first_edge = 1'b0;
    done_data       = '0;
    write_cycle     = -1;
    busy            = 1'b0;
    failed          = 1'b0;
    awaddr          = '0;
    awvalid         = 1'b0;
    wdata           = '0;
    wstrb           = '0;
    wvalid          = 1'b0;
    bready          = 1'b1;
    araddr          = '0;
    arvalid         = 1'b0;
    rready          = 1'b1;
  end

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL: AXI4-Lite: %s (time %0.3f ns, clk edge %0d)", message, $realtime, cycle);
    failed = 1'b1;
    $finish(0);
  endtask

  always @(posedge aclk) begin
    logic in_reset, dropping, may_start, aw_hs, w_hs, ar_hs, b_hs, r_hs;
    // The slave samples its synchronized reset at each s_axil_aclk edge and
    // gates its port after that edge, so the domain is in reset one edge later
    in_reset  = domain_in_reset;
    dropping  = domain_in_reset || reset_left > 0;
    may_start = reset_left == 0 || eager_start;
    aw_hs     = awvalid && awready;
    w_hs      = wvalid && wready;
    ar_hs     = arvalid && arready;
    b_hs      = bvalid && bready;
    r_hs      = rvalid && rready;

    // Protocol of the slave side
    if (enable) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail("unknown ready or valid from the slave");
      if (in_reset && (aw_hs || w_hs || ar_hs || b_hs || r_hs))
        fail($sformatf("handshake (aw %0d w %0d ar %0d b %0d r %0d) at an s_axil_aclk edge while the register domain is in reset",
                       aw_hs, w_hs, ar_hs, b_hs, r_hs));
      if (!in_reset) begin
        if (b_waiting && !(bvalid && bresp == b_held))
          fail("bvalid or bresp changed before the handshake");
        if (r_waiting && !(rvalid && {rresp, rdata} == r_held))
          fail("rvalid, rdata or rresp changed before the handshake");
        if (bvalid && !(active && need_b && !need_aw && !need_w))
          fail("bvalid without an outstanding write");
        if (rvalid && !(active && need_r && !need_ar))
          fail("rvalid without an outstanding read");
        if (bvalid && $isunknown(bresp)) fail("unknown bresp");
        if (rvalid && $isunknown({rresp, rdata})) fail("unknown rdata or rresp");
        if (b_hs && bresp != 2'b00) fail($sformatf("bresp %0d is not OKAY", bresp));
        if (r_hs && rresp != 2'b00) fail($sformatf("rresp %0d is not OKAY", rresp));
      end
    end
    b_waiting <= !in_reset && bvalid && !bready;
    b_held    <= bresp;
    r_waiting <= !in_reset && rvalid && !rready;
    r_held    <= {rresp, rdata};

    // An access in flight gets no response once the domain is in reset. The
    // clock can stop before the slave's own reset edge, so drop it as soon as
    // the synchronized reset is seen.
    if (dropping && !eager_start) begin
      if (active) begin
        active       = 1'b0;
        done_aborted <= 1'b1;
        done_count   <= done_count + 1;
      end
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      arvalid <= 1'b0;
    end else if (active) begin
      if (aw_hs) begin
        awvalid <= 1'b0;
        need_aw = 1'b0;
      end
      if (w_hs) begin
        wvalid      <= 1'b0;
        need_w      = 1'b0;
        write_cycle <= cycle;
      end
      // The address is free once taken, so it moves to show a read data
      // register that follows the bus
      if (ar_hs) begin
        arvalid <= 1'b0;
        araddr  <= 12'h010;
        need_ar = 1'b0;
      end
      if (b_hs) need_b = 1'b0;
      if (r_hs) begin
        need_r = 1'b0;
        done_data <= rdata;
      end
      if (aw_delay > 0) begin
        aw_delay--;
        if (aw_delay == 0) awvalid <= 1'b1;
      end
      if (w_delay > 0) begin
        w_delay--;
        if (w_delay == 0) wvalid <= 1'b1;
      end
      if (!need_aw && !need_w && !need_b && !need_ar && !need_r) begin
        active       = 1'b0;
        done_aborted <= 1'b0;
        done_count   <= done_count + 1;
      end
    end

    // Next access
    if (!active && request_count != taken && may_start) begin
      active          = 1'b1;
      taken           = taken + 1;
      done_first_edge <= in_reset;
      need_aw         = request_kind != KindRead;
      need_w          = request_kind != KindRead;
      need_b          = request_kind != KindRead;
      need_ar         = request_kind != KindWrite;
      need_r          = request_kind != KindWrite;
      awaddr          <= request_address;
      wdata           <= request_data;
      wstrb           <= request_strobe;
      araddr          <= request_address;
      aw_delay        = 0;
      w_delay         = 0;
      if (random_timing && request_kind == KindWrite) begin
        if ($urandom_range(1, 0) == 1) aw_delay = $urandom_range(2, 0);
        else w_delay = $urandom_range(2, 0);
      end
      awvalid <= need_aw && aw_delay == 0;
      wvalid  <= need_w && w_delay == 0;
      arvalid <= need_ar;
    end
    busy <= active;
    domain_in_reset <= reset_left > 0;

    // Response readiness
    if (random_timing && !in_reset) begin
      bready <= $urandom_range(3, 0) != 0;
      rready <= $urandom_range(3, 0) != 0;
    end else begin
      bready <= 1'b1;
      rready <= 1'b1;
    end
    if (hold_rready) rready <= 1'b0;
  end

endmodule
