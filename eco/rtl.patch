# ============================================================================
# rtl.patch                           COMMIT_DONE status bit, release 3.1
# ============================================================================

--- a/rtl/aqm_registers.sv
+++ b/rtl/aqm_registers.sv
@@ -56,7 +56,7 @@
   localparam logic [9:0]  ADDRESS_IRQ_ENABLE  = 10'h007;
   localparam logic [9:0]  ADDRESS_FRAME_COUNT = 10'h008;
 
-  localparam logic [31:0] IDENTIFIER          = 32'h4151_4D02;
+  localparam logic [31:0] IDENTIFIER          = 32'h4151_4D03;
   localparam logic [6:0]  WIDTH_MAX           = 7'd120;
   localparam logic [6:0]  HEIGHT_MAX          = 7'd68;
   localparam logic [7:0]  EDGE_WEIGHT_RESET   = 8'h40;
@@ -167,7 +167,7 @@
   logic [23:0] reciprocal_register;
   logic [7:0]  strength_register;
   logic [3:0]  clip_register;
-  logic [2:0]  irq_enable_register;
+  logic [3:0]  irq_enable_register;
   logic [6:0]  width_written;
   logic [6:0]  height_written;
 
@@ -196,7 +196,7 @@
       reciprocal_register  <= RECIPROCAL_RESET;
       strength_register    <= STRENGTH_RESET;
       clip_register        <= CLIP_RESET;
-      irq_enable_register  <= 3'b000;
+      irq_enable_register  <= 4'b0000;
     end else if (write_enable) begin
       case (write_address)
         ADDRESS_FRAME_SIZE: begin
@@ -216,7 +216,7 @@
           if (write_strobe[1]) clip_register     <= write_data[11:8];
         end
         ADDRESS_IRQ_ENABLE: begin
-          if (write_strobe[0]) irq_enable_register <= write_data[2:0];
+          if (write_strobe[0]) irq_enable_register <= write_data[3:0];
         end
         default: ;
       endcase
@@ -234,23 +234,23 @@
   // path is timed in one clk period and needs no synchronizer.
   logic       write_toggle;
   logic       commit_request;
-  logic [2:0] clear_request;
+  logic [3:0] clear_request;
   logic       write_toggle_seen;
   logic       write_seen;
   logic       commit_strobe;
-  logic [2:0] status_clear;
+  logic [3:0] status_clear;
 
   always_ff @(posedge clk_axil) begin
     if (axil_domain_reset) begin
       write_toggle   <= 1'b0;
       commit_request <= 1'b0;
-      clear_request  <= 3'b000;
+      clear_request  <= 4'b0000;
     end else if (write_enable) begin
       write_toggle   <= ~write_toggle;
       commit_request <= (write_address == ADDRESS_CONTROL) & write_strobe[0] &
                         write_data[0];
       clear_request  <= (write_address == ADDRESS_STATUS) & write_strobe[0] ?
-                        write_data[2:0] : 3'b000;
+                        write_data[3:0] : 4'b0000;
     end
   end
 
@@ -262,22 +262,28 @@
   // may still be unknown after power-on
   assign write_seen    = (write_toggle ^ write_toggle_seen) & ~register_reset;
   assign commit_strobe = write_seen & commit_request;
-  assign status_clear  = write_seen ? clear_request : 3'b000;
+  assign status_clear  = write_seen ? clear_request : 4'b0000;
 
   // --------------------------------------------------------------------------
   // Status and frame count
   // --------------------------------------------------------------------------
 
   // Kept on clk as sticky levels. A bit that sets in the cycle of its clear
-  // stays set.
-  logic [2:0]  status;
+  // stays set. COMMIT_DONE sets when CONTROL bit 0 falls, so not on a copy
+  // taken in the cycle of a new commit, which stays pending, nor in a core
+  // reset, which holds CONTROL at 1 and takes no copy.
+  logic        commit_pending_next;
+  logic        commit_done;
+  logic [3:0]  status;
   logic [15:0] frame_count;
 
+  assign commit_done = commit_pending & ~commit_pending_next;
+
   always_ff @(posedge clk) begin
     if (register_reset) begin
-      status <= 3'b000;
+      status <= 4'b0000;
     end else begin
-      status <= (status & ~status_clear) | {frame_done, tuser_error, tlast_error};
+      status <= (status & ~status_clear) | {commit_done, frame_done, tuser_error, tlast_error};
     end
   end
 
@@ -319,8 +325,8 @@
       ADDRESS_EDGE_WEIGHT: read_data = {24'd0, edge_weight_register};
       ADDRESS_RECIPROCAL:  read_data = {8'd0, reciprocal_register};
       ADDRESS_STRENGTH:    read_data = {20'd0, clip_register, strength_register};
-      ADDRESS_STATUS:      read_data = {29'd0, status};
-      ADDRESS_IRQ_ENABLE:  read_data = {29'd0, irq_enable_register};
+      ADDRESS_STATUS:      read_data = {28'd0, status};
+      ADDRESS_IRQ_ENABLE:  read_data = {28'd0, irq_enable_register};
       ADDRESS_FRAME_COUNT: read_data = {16'd0, frame_count};
       default:             read_data = 32'd0;
     endcase
@@ -332,12 +338,10 @@
 
   // The copy and the pending commit belong to the core domain. A commit that
   // arrives in the cycle of a copy stays pending for the next frame.
+  assign commit_pending_next = core_reset | commit_strobe | (commit_pending & ~shadow_load);
+
   always_ff @(posedge clk) begin
-    if (core_reset) begin
-      commit_pending <= 1'b1;
-    end else begin
-      commit_pending <= commit_strobe | (commit_pending & ~shadow_load);
-    end
+    commit_pending <= commit_pending_next;
   end
 
   // While the register domain is in reset the copy takes the reset values,
