// ============================================================================
// aqm_registers.sv                    Register file, status and shadow copy
// ============================================================================

module aqm_registers (
  input  logic        clk,
  input  logic        clk_axil,
  input  logic        core_reset,
  input  logic        axil_reset,
  input  logic        divider_stopped,
  input  logic        divider_phase,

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

  input  logic        shadow_load,
  input  logic        tlast_error,
  input  logic        tuser_error,
  input  logic        frame_done,
  output logic        commit_pending,
  output logic [6:0]  frame_width,
  output logic [6:0]  frame_height,
  output logic [7:0]  edge_weight,
  output logic [23:0] reciprocal,
  output logic [7:0]  strength,
  output logic [3:0]  clip
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDRESS_ID          = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL     = 10'h001;
  localparam logic [9:0]  ADDRESS_FRAME_SIZE  = 10'h002;
  localparam logic [9:0]  ADDRESS_EDGE_WEIGHT = 10'h003;
  localparam logic [9:0]  ADDRESS_RECIPROCAL  = 10'h004;
  localparam logic [9:0]  ADDRESS_STRENGTH    = 10'h005;
  localparam logic [9:0]  ADDRESS_STATUS      = 10'h006;
  localparam logic [9:0]  ADDRESS_IRQ_ENABLE  = 10'h007;
  localparam logic [9:0]  ADDRESS_FRAME_COUNT = 10'h008;

  localparam logic [31:0] IDENTIFIER          = 32'h4151_4D03;
  localparam logic [6:0]  WIDTH_MAX           = 7'd120;
  localparam logic [6:0]  HEIGHT_MAX          = 7'd68;
  localparam logic [7:0]  EDGE_WEIGHT_RESET   = 8'h40;
  localparam logic [23:0] RECIPROCAL_RESET    = 24'd2056;
  localparam logic [7:0]  STRENGTH_RESET      = 8'h40;
  localparam logic [3:0]  CLIP_RESET          = 4'd12;

  // --------------------------------------------------------------------------
  // Register domain reset
  // --------------------------------------------------------------------------

  // The domain stays in reset for 8 clk cycles after axil_reset falls, so
  // clk_axil gives it at least three edges in reset once it runs again.
  logic [7:0] reset_hold;
  logic       register_reset;
  logic       axil_domain_reset;

  always_ff @(posedge clk) begin
    if (axil_reset) begin
      reset_hold <= 8'hFF;
    end else begin
      reset_hold <= {reset_hold[6:0], 1'b0};
    end
  end

  assign register_reset = axil_reset | reset_hold[7];

  // Sampled on clk_axil, so the port changes only on clk_axil edges
  always_ff @(posedge clk_axil) begin
    axil_domain_reset <= register_reset;
  end

  // --------------------------------------------------------------------------
  // Port mask while clk_axil is stopped
  // --------------------------------------------------------------------------

  // After a power-on with both resets held the clk_axil registers may not
  // have seen an edge, so the handshake outputs and irq are masked from the
  // cycle after clk_axil stops until its first edge again. At that edge the
  // domain reset flop takes over, so the port still changes only on clk_axil
  // edges or while the clock is stopped. For the same reason the paths from
  // port_mask to the port are two-cycle paths of clk.
  logic port_mask;

  always_ff @(posedge clk) begin
    port_mask <= divider_stopped | (port_mask & ~divider_phase);
  end

  // port_mask changes only at a clk_axil edge or while the clock is stopped
  property port_mask_on_axil_edge;
    @(posedge clk) (port_mask != $past(port_mask)) |-> ($past(divider_phase) || $past(divider_stopped));
  endproperty

  assert property (port_mask_on_axil_edge);

  // --------------------------------------------------------------------------
  // AXI4-Lite slave
  // --------------------------------------------------------------------------

  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        unused_write_bits;

  assign unused_write_bits = ^{write_data[31:24], write_strobe[3]};

  aqm_axil_slave #(
    .READ_BITS (32'h41FF_FFFF)
  ) u_slave (
    .clk            (clk_axil),
    .reset          (axil_domain_reset),
    .port_mask      (port_mask),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [6:0]  width_register;
  logic [6:0]  height_register;
  logic [7:0]  edge_weight_register;
  logic [23:0] reciprocal_register;
  logic [7:0]  strength_register;
  logic [3:0]  clip_register;
  logic [3:0]  irq_enable_register;
  logic [6:0]  width_written;
  logic [6:0]  height_written;

  // Frame size limits apply at write time
  always_comb begin
    width_written = write_data[6:0];
    if (width_written == 7'd0) begin
      width_written = 7'd1;
    end else if (width_written > WIDTH_MAX) begin
      width_written = WIDTH_MAX;
    end

    height_written = write_data[22:16];
    if (height_written == 7'd0) begin
      height_written = 7'd1;
    end else if (height_written > HEIGHT_MAX) begin
      height_written = HEIGHT_MAX;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (axil_domain_reset) begin
      width_register       <= WIDTH_MAX;
      height_register      <= HEIGHT_MAX;
      edge_weight_register <= EDGE_WEIGHT_RESET;
      reciprocal_register  <= RECIPROCAL_RESET;
      strength_register    <= STRENGTH_RESET;
      clip_register        <= CLIP_RESET;
      irq_enable_register  <= 4'b0000;
    end else if (write_enable) begin
      case (write_address)
        ADDRESS_FRAME_SIZE: begin
          if (write_strobe[0]) width_register  <= width_written;
          if (write_strobe[2]) height_register <= height_written;
        end
        ADDRESS_EDGE_WEIGHT: begin
          if (write_strobe[0]) edge_weight_register <= write_data[7:0];
        end
        ADDRESS_RECIPROCAL: begin
          if (write_strobe[0]) reciprocal_register[7:0]   <= write_data[7:0];
          if (write_strobe[1]) reciprocal_register[15:8]  <= write_data[15:8];
          if (write_strobe[2]) reciprocal_register[23:16] <= write_data[23:16];
        end
        ADDRESS_STRENGTH: begin
          if (write_strobe[0]) strength_register <= write_data[7:0];
          if (write_strobe[1]) clip_register     <= write_data[11:8];
        end
        ADDRESS_IRQ_ENABLE: begin
          if (write_strobe[0]) irq_enable_register <= write_data[3:0];
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write strobe towards clk
  // --------------------------------------------------------------------------

  // Each write toggles a flag and leaves its commit and clear requests beside
  // it. In clk the toggle is compared with its copy of one cycle before, which
  // gives a strobe of exactly one clk cycle after the clk_axil edge of the
  // write, whatever the divider phase. Both clocks share one tree, so this
  // path is timed in one clk period and needs no synchronizer.
  logic       write_toggle;
  logic       commit_request;
  logic [3:0] clear_request;
  logic       write_toggle_seen;
  logic       write_seen;
  logic       commit_strobe;
  logic [3:0] status_clear;

  always_ff @(posedge clk_axil) begin
    if (axil_domain_reset) begin
      write_toggle   <= 1'b0;
      commit_request <= 1'b0;
      clear_request  <= 4'b0000;
    end else if (write_enable) begin
      write_toggle   <= ~write_toggle;
      commit_request <= (write_address == ADDRESS_CONTROL) & write_strobe[0] &
                        write_data[0];
      clear_request  <= (write_address == ADDRESS_STATUS) & write_strobe[0] ?
                        write_data[3:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    write_toggle_seen <= write_toggle;
  end

  // A write that the port took before the domain entered reset must still
  // reach clk, and the domain's first edge in reset comes three or four clk
  // edges after the register reset asserts. The strobe is therefore masked
  // from the third edge of the reset to its end, which covers the toggle's
  // return to 0 in reset and the unknown flags after power-on.
  logic [2:0] reset_age;
  logic       write_mask;

  always_ff @(posedge clk) begin
    reset_age <= {reset_age[1:0], register_reset};
  end

  assign write_mask    = register_reset & reset_age[2];
  assign write_seen    = (write_toggle ^ write_toggle_seen) & ~write_mask;
  assign commit_strobe = write_seen & commit_request;
  assign status_clear  = write_seen ? clear_request : 4'b0000;

  // --------------------------------------------------------------------------
  // Status and frame count
  // --------------------------------------------------------------------------

  // Kept on clk as sticky levels. A bit that sets in the cycle of its clear
  // stays set. COMMIT_DONE sets when CONTROL bit 0 falls, so not on a copy
  // taken in the cycle of a new commit, which stays pending, nor in a core
  // reset, which holds CONTROL at 1 and takes no copy.
  logic        commit_pending_next;
  logic        commit_done;
  logic [3:0]  status;
  logic [15:0] frame_count;

  assign commit_done = commit_pending & ~commit_pending_next;

  always_ff @(posedge clk) begin
    if (register_reset) begin
      status <= 4'b0000;
    end else begin
      status <= (status & ~status_clear) | {commit_done, frame_done, tuser_error, tlast_error};
    end
  end

  // The count starts again at a core reset, and a register reset returns it
  // to 0 with the rest of the register file
  always_ff @(posedge clk) begin
    if (core_reset || register_reset) begin
      frame_count <= 16'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic irq_register;

  always_ff @(posedge clk_axil) begin
    if (axil_domain_reset) begin
      irq_register <= 1'b0;
    end else begin
      irq_register <= |(status & irq_enable_register);
    end
  end

  assign irq = irq_register & ~port_mask;

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    case (read_address)
      ADDRESS_ID:          read_data = IDENTIFIER;
      ADDRESS_CONTROL:     read_data = {31'd0, commit_pending};
      ADDRESS_FRAME_SIZE:  read_data = {9'd0, height_register, 9'd0, width_register};
      ADDRESS_EDGE_WEIGHT: read_data = {24'd0, edge_weight_register};
      ADDRESS_RECIPROCAL:  read_data = {8'd0, reciprocal_register};
      ADDRESS_STRENGTH:    read_data = {20'd0, clip_register, strength_register};
      ADDRESS_STATUS:      read_data = {28'd0, status};
      ADDRESS_IRQ_ENABLE:  read_data = {28'd0, irq_enable_register};
      ADDRESS_FRAME_COUNT: read_data = {16'd0, frame_count};
      default:             read_data = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Shadow copy
  // --------------------------------------------------------------------------

  // The copy and the pending commit belong to the core domain. A commit that
  // arrives in the cycle of a copy stays pending for the next frame.
  assign commit_pending_next = core_reset | commit_strobe | (commit_pending & ~shadow_load);

  always_ff @(posedge clk) begin
    commit_pending <= commit_pending_next;
  end

  // While the register domain is in reset the copy takes the reset values,
  // because the clk_axil registers clear only at the next clk_axil edges and
  // are unknown after power-on until then.
  logic [6:0]  width_source;
  logic [6:0]  height_source;
  logic [7:0]  edge_weight_source;
  logic [23:0] reciprocal_source;
  logic [7:0]  strength_source;
  logic [3:0]  clip_source;

  always_comb begin
    if (register_reset) begin
      width_source       = WIDTH_MAX;
      height_source      = HEIGHT_MAX;
      edge_weight_source = EDGE_WEIGHT_RESET;
      reciprocal_source  = RECIPROCAL_RESET;
      strength_source    = STRENGTH_RESET;
      clip_source        = CLIP_RESET;
    end else begin
      width_source       = width_register;
      height_source      = height_register;
      edge_weight_source = edge_weight_register;
      reciprocal_source  = reciprocal_register;
      strength_source    = strength_register;
      clip_source        = clip_register;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_width  <= WIDTH_MAX;
      frame_height <= HEIGHT_MAX;
      edge_weight  <= EDGE_WEIGHT_RESET;
      reciprocal   <= RECIPROCAL_RESET;
      strength     <= STRENGTH_RESET;
      clip         <= CLIP_RESET;
    end else if (shadow_load) begin
      frame_width  <= width_source;
      frame_height <= height_source;
      edge_weight  <= edge_weight_source;
      reciprocal   <= reciprocal_source;
      strength     <= strength_source;
      clip         <= clip_source;
    end
  end

endmodule
