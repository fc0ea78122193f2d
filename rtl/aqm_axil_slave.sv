// ============================================================================
// aqm_axil_slave.sv                   AXI4-Lite handshakes, one access at a time
// ============================================================================

module aqm_axil_slave #(
  // Read data bits that some register can return. The others read as 0
  // and get no flip-flop.
  parameter logic [31:0] READ_BITS = 32'hFFFF_FFFF
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_mask,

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

  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data
);

  logic        write_armed;
  logic        read_armed;
  logic        bvalid;
  logic        rvalid;
  logic [31:0] rdata;
  logic        write_pending;
  logic        write_first;
  logic        response_free;
  logic        read_free;
  logic        read_enable;
  logic        quiet;

  // The domain reset masks the readies and valids from the first edge at
  // which it is sampled, one edge before the registers themselves clear
  assign quiet = reset | port_mask;

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // The readies come from registers, so an access is armed in one cycle and
  // taken in the next. A read waits while a write that can be answered has
  // its address or its data waiting, so the write is performed first.
  assign response_free = ~bvalid | s_axil_bready;
  assign read_free     = ~rvalid | s_axil_rready;
  assign write_pending = s_axil_awvalid & s_axil_wvalid & response_free;
  assign write_first   = (s_axil_awvalid | s_axil_wvalid) & response_free;

  assign write_enable = write_armed & s_axil_awvalid & s_axil_wvalid & ~quiet;
  assign read_enable  = read_armed & s_axil_arvalid & ~quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_armed <= 1'b0;
      read_armed  <= 1'b0;
    end else begin
      if (write_enable) begin
        write_armed <= 1'b0;
      end else if (~write_armed && ~read_armed && write_pending) begin
        write_armed <= 1'b1;
      end

      if (read_enable) begin
        read_armed <= 1'b0;
      end else if (~write_armed && ~read_armed && ~write_first &&
                   s_axil_arvalid && read_free) begin
        read_armed <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (write_enable) begin
        bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end

      if (read_enable) begin
        rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_rdata
    if (READ_BITS[index]) begin : g_used
      always_ff @(posedge clk) begin
        if (read_enable) begin
          rdata[index] <= read_data[index];
        end
      end
    end else begin : g_unused
      assign rdata[index] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  assign s_axil_awready = write_armed & ~quiet;
  assign s_axil_wready  = write_armed & ~quiet;
  assign s_axil_arready = read_armed & ~quiet;
  assign s_axil_bvalid  = bvalid & ~quiet;
  assign s_axil_rvalid  = rvalid & ~quiet;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;
  assign s_axil_rdata   = rdata;

  // Registers are decoded by word, so the byte offset is ignored
  logic unused_bits;

  assign unused_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], read_data & ~READ_BITS};

  assign write_address = s_axil_awaddr[11:2];
  assign write_data    = s_axil_wdata;
  assign write_strobe  = s_axil_wstrb;
  assign read_address  = s_axil_araddr[11:2];

endmodule
