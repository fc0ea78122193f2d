# ============================================================================
# tb.patch                            COMMIT_DONE testbench runs, release 3.1
# ============================================================================

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -148,13 +148,18 @@
                                 frame's map words
 ``corner``        corner        random record readiness
 ``extremes``      extremes      steady
-``registers``     random_3x2    register map: reset values, unknown
-                                addresses, clamping, strobes, read and write
+``registers``     random_3x2,   register map: reset values, unknown
+                  narrow        addresses, clamping, strobes, read and write
                                 in one cycle, COMMIT, RW1C, IRQ_ENABLE,
                                 FRAME_COUNT, core reset, then STRENGTH.CLIP:
                                 reset value, read-back of all 16 values
                                 through byte 1, strobes, core and register
-                                resets
+                                resets, then COMMIT_DONE: set by the copy of
+                                a commit and not by a frame without one,
+                                W1C, ``irq`` with and without IRQ_ENABLE bit
+                                3, a commit swept across the copy, a W1C
+                                swept across the set, core, register and
+                                both resets
 ================  ============  =============================================
 
 The settings of a frame are written after the shadow copy of the frame
@@ -176,8 +181,29 @@
 at CLIP 15, 15 and 11. CLIP 11 is written at beat 2,000 of its frame 0
 without a commit, and the commit follows at beat 1,000 of frame 1.
 
-The CLIP checks of ``registers`` come after all its other checks and start
-from a register reset, because the run leaves STRENGTH written.
+The CLIP checks of ``registers`` come after its register map checks and
+start from a register reset, because the run leaves STRENGTH written.
+
+The COMMIT_DONE checks of ``registers`` follow the CLIP checks. They come
+in two parts, each started by a reset of both domains, and the register
+master's random timing is off for them. The one-block frame 0 of the
+``narrow`` case is sent many times, one frame at a time, and each swept
+frame starts on an idle engine. The commit sweep writes CONTROL.COMMIT
+while a commit is already pending and moves the frame's first beat in
+single clk steps across the write. A commit that arrives before the copy
+merges with the pending one, and one that arrives later sets COMMIT again
+after it has fallen. The earliest write that leaves CONTROL.COMMIT at 1 is
+therefore the one that meets the copy. COMMIT_DONE must be clear at that
+step and set at every other, and the frame after each step must take a
+copy exactly when a commit was left pending. The sweep fails unless the
+meeting lies at least 8 steps from either end. The clear sweep moves a
+W1C of COMMIT_DONE in the same way across the copy that sets the bit. A
+STATUS write reaches ``clk`` in the same cycle as a CONTROL write taken at
+the same edge, so the bit must stay set where the write is at or before
+the meeting edge of the commit sweep and be cleared where it is later.
+The second part checks COMMIT_DONE, CONTROL.COMMIT and ``irq`` after a
+core reset, after a register reset with a commit pending through it and
+after both.
 
 In ``errors`` the case is sent three times. The first pass starts on an
 ``s_axil_aclk`` edge and runs steadily. The second holds the stream before
--- a/tb/genipap_aqm_tb.sv
+++ b/tb/genipap_aqm_tb.sv
@@ -44,15 +44,16 @@
   localparam logic [11:0] AddrIrqEnable  = 12'h01C;
   localparam logic [11:0] AddrFrameCount = 12'h020;
 
-  localparam logic [31:0] IdValue         = 32'h4151_4D02;
+  localparam logic [31:0] IdValue         = 32'h4151_4D03;
   localparam logic [31:0] ResetFrameSize  = 32'h0044_0078;
   localparam logic [31:0] ResetEdgeWeight = 32'h0000_0040;
   localparam logic [31:0] ResetReciprocal = 32'd2056;
   localparam logic [31:0] ResetStrength   = 32'h0000_0C40;
 
-  localparam logic [31:0] StatusTlast     = 32'h1;
-  localparam logic [31:0] StatusTuser     = 32'h2;
-  localparam logic [31:0] StatusFrameDone = 32'h4;
+  localparam logic [31:0] StatusTlast      = 32'h1;
+  localparam logic [31:0] StatusTuser      = 32'h2;
+  localparam logic [31:0] StatusFrameDone  = 32'h4;
+  localparam logic [31:0] StatusCommitDone = 32'h8;
 
   localparam logic [1:0] KindRead      = 2'd0;
   localparam logic [1:0] KindWrite     = 2'd1;
@@ -1221,7 +1222,7 @@
 
     // Interrupt of frame 0 before the reset
     while (frames_done < 1) @(negedge clk);
-    expect_register(AddrStatus, StatusFrameDone, "after frame 0");
+    expect_register(AddrStatus, StatusFrameDone | StatusCommitDone, "after frame 0");
     expect_irq(1'b1, "FRAME_DONE enabled");
     wait_handshake(seg_frame_start[1] + 256 + 100);
 
@@ -1398,7 +1399,7 @@
     while (drive_position < base) @(negedge clk);
     while (records_received < seg_record_start[base / case_beat_total * case_frames] ||
            offsets_received < seg_offset_start[base / case_beat_total * case_frames]) @(negedge clk);
-    reg_write(AddrStatus, 32'h7);
+    reg_write(AddrStatus, 32'hF);
     expect_register(AddrStatus, 32'd0, "STATUS cleared before an error pass");
     expect_irq(1'b0, "before an error pass");
 
@@ -1796,7 +1797,7 @@
     reg_write(AddrStrength, 32'h0000_0033, 4'b0000);
     expect_register(AddrStrength, 32'h0000_0F81, "STRENGTH without strobes");
     reg_write(AddrIrqEnable, 32'hFFFF_FFFF);
-    expect_register(AddrIrqEnable, 32'h0000_0007, "IRQ_ENABLE of all ones");
+    expect_register(AddrIrqEnable, 32'h0000_000F, "IRQ_ENABLE of all ones");
     reg_write(AddrIrqEnable, 32'h0000_0000);
     expect_register(AddrIrqEnable, 32'h0000_0000, "IRQ_ENABLE of 0");
 
@@ -1838,12 +1839,12 @@
     wait_segment_done();
     finish_run();
     expect_register(AddrControl, 32'd0, "COMMIT taken by the first frame");
-    expect_register(AddrStatus, 32'h7, "STATUS after errors and frames");
+    expect_register(AddrStatus, 32'hF, "STATUS after errors and frames");
     expect_register(AddrFrameCount, 32'(case_frames), "FRAME_COUNT after frames");
     expect_irq(1'b0, "IRQ_ENABLE of 0");
 
     // Interrupt for each STATUS bit
-    for (int b = 0; b < 3; b++) begin
+    for (int b = 0; b < 4; b++) begin
       reg_write(AddrIrqEnable, 32'(1 << b));
       expect_irq(1'b1, $sformatf("IRQ_ENABLE bit %0d", b));
       reg_write(AddrIrqEnable, 32'd0);
@@ -1858,32 +1859,33 @@
     wait_cycles(4);
     expect_register(AddrFrameCount, 32'd0, "FRAME_COUNT after a core reset");
     expect_register(AddrControl, 32'd1, "commit pending after a core reset");
-    expect_register(AddrStatus, 32'h7, "STATUS across a core reset");
+    expect_register(AddrStatus, 32'hF, "STATUS across a core reset");
     expect_settings(0, "settings across a core reset");
 
     // RW1C
     reg_write(AddrIrqEnable, 32'd7);
-    expect_irq(1'b1, "STATUS 7 with IRQ_ENABLE 7");
+    expect_irq(1'b1, "STATUS 15 with IRQ_ENABLE 7");
     reg_write(AddrStatus, 32'd0);
-    expect_register(AddrStatus, 32'h7, "W1C of 0");
+    expect_register(AddrStatus, 32'hF, "W1C of 0");
     reg_write(AddrStatus, 32'h7, 4'b0000);
-    expect_register(AddrStatus, 32'h7, "W1C without strobes");
-    reg_write(AddrStatus, 32'hFFFF_FFF8);
-    expect_register(AddrStatus, 32'h7, "W1C of unused bits");
+    expect_register(AddrStatus, 32'hF, "W1C without strobes");
+    reg_write(AddrStatus, 32'hFFFF_FFF0);
+    expect_register(AddrStatus, 32'hF, "W1C of unused bits");
     reg_write(AddrStatus, StatusTlast);
-    expect_register(AddrStatus, 32'h6, "W1C of TLAST_ERROR");
-    expect_irq(1'b1, "STATUS 6");
+    expect_register(AddrStatus, 32'hE, "W1C of TLAST_ERROR");
+    expect_irq(1'b1, "STATUS 14");
     reg_write(AddrStatus, StatusFrameDone);
-    expect_register(AddrStatus, 32'h2, "W1C of FRAME_DONE");
+    expect_register(AddrStatus, 32'hA, "W1C of FRAME_DONE");
     reg_write(AddrIrqEnable, 32'd5);
-    expect_irq(1'b0, "STATUS 2 with IRQ_ENABLE 5");
+    expect_irq(1'b0, "STATUS 10 with IRQ_ENABLE 5");
     reg_write(AddrIrqEnable, 32'd2);
-    expect_irq(1'b1, "STATUS 2 with IRQ_ENABLE 2");
+    expect_irq(1'b1, "STATUS 10 with IRQ_ENABLE 2");
     reg_write(AddrStatus, StatusTuser);
-    expect_register(AddrStatus, 32'h0, "W1C of TUSER_ERROR");
-    expect_irq(1'b0, "STATUS 0");
+    expect_register(AddrStatus, 32'h8, "W1C of TUSER_ERROR");
+    expect_irq(1'b0, "STATUS 8 with IRQ_ENABLE 2");
 
     check_clip_register();
+    check_commit_interrupt();
   endtask
 
   // --------------------------------------------------------------------------
@@ -2035,6 +2037,351 @@
     expect_register(AddrStrength, strength_word(clip_of(3), strength), "STRENGTH after the frames");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Commit interrupt
+  // --------------------------------------------------------------------------
+
+  // First beat of a swept frame, in clk edges after the edge at which the
+  // write is requested. The write is taken some edges after its request, so
+  // the range is offset to put the meeting near its middle.
+  localparam int SweepFirst  = -6;
+  localparam int SweepLast   = 18;
+  localparam int SweepSteps  = SweepLast - SweepFirst + 1;
+  localparam int SweepMargin = 8;
+
+  // Write edge minus first beat edge at which a commit meets the copy
+  int commit_meeting_delta;
+
+  // One-block frames from frame 0 of the narrow case, released one at a time.
+  // The source is stopped while the segment is built, because it would
+  // otherwise offer the first beat at once.
+  task automatic build_one_block_segment(input int count, input bit follow);
+    drive_enable = 1'b0;
+    schedule.delete();
+    for (int p = 0; p < count; p++) schedule.push_back(0);
+    build_segment(follow);
+    drive_pause  = 0;
+    drive_enable = 1'b1;
+  endtask
+
+  task automatic load_one_block_case();
+    load_case("narrow");
+    if (frame_blocks[0] != 1) fail("narrow case needs a frame 0 of one block");
+  endtask
+
+  task automatic release_frame(input int p, input int edge_number);
+    drive_release = edge_number;
+    drive_pause   = seg_frame_start[p + 1];
+  endtask
+
+  task automatic wait_outputs_before(input int p);
+    while (records_received < seg_record_start[p] || offsets_received < seg_offset_start[p]) @(negedge clk);
+  endtask
+
+  // Frame released at once, its copy taken well before the reads
+  task automatic stream_frame(input int p);
+    release_frame(p, 0);
+    wait_handshake(seg_frame_start[p]);
+    wait_cycles(20);
+  endtask
+
+  task automatic read_commit(output logic pending, output logic done);
+    logic [31:0] value;
+    reg_read(AddrControl, value);
+    pending = value[0];
+    reg_read(AddrStatus, value);
+    done = value[3];
+  endtask
+
+  task automatic expect_commit(input logic pending, input logic done, input string what);
+    logic pending_read, done_read;
+    read_commit(pending_read, done_read);
+    if (pending_read !== pending || done_read !== done)
+      fail($sformatf("%0s: CONTROL.COMMIT %0d and COMMIT_DONE %0d, expected %0d and %0d", what, pending_read,
+                     done_read, pending, done));
+  endtask
+
+  // A request made after a rising s_axil_aclk edge is taken a fixed number of
+  // clk edges later, so a sweep from here moves in single clk steps
+  task automatic align_to_axil_edge();
+    do @(negedge clk); while (last_axil_rise != cycle);
+  endtask
+
+  // Every step must move the first beat by exactly one clk edge against the
+  // write, from at least SweepMargin edges before the meeting to as many after
+  task automatic check_sweep_steps(input int deltas [$], input int meeting, input string what);
+    for (int i = 1; i < deltas.size(); i++)
+      if (deltas[i] != deltas[i - 1] - 1)
+        fail($sformatf("%0s: steps %0d and %0d are %0d and %0d edges from the write, not one apart", what,
+                       i - 1, i, deltas[i - 1], deltas[i]));
+    if (deltas[deltas.size() - 1] > meeting - SweepMargin || deltas[0] < meeting + SweepMargin)
+      fail($sformatf("%0s: sweep covered %0d to %0d edges, meeting at %0d", what, deltas[deltas.size() - 1],
+                     deltas[0], meeting));
+  endtask
+
+  // A commit written in single clk steps across the copy of a frame that
+  // already has a commit pending. Written before the copy it merges with
+  // that commit and CONTROL falls. Written in the cycle of the copy it stays
+  // pending, so CONTROL never falls. Written later it comes after the fall.
+  // The meeting is therefore the earliest write, counted from the first
+  // beat, that leaves CONTROL at 1, and COMMIT_DONE must be set at every
+  // other step.
+  task automatic commit_meeting_sweep();
+    int   deltas [$];
+    bit   pending_after [$];
+    bit   done_after [$];
+    int   p, position, start, meeting;
+    logic pending, done;
+
+    build_one_block_segment(2 * SweepSteps, 1'b1);
+    for (int k = SweepFirst; k <= SweepLast; k++) begin
+      p = 2 * (k - SweepFirst);
+      position = seg_frame_start[p];
+      wait_outputs_before(p);
+      reg_write(AddrControl, 32'd1);
+      reg_write(AddrStatus, StatusCommitDone);
+      expect_commit(1'b1, 1'b0, "before a meeting step");
+
+      align_to_axil_edge();
+      start = cycle + 16;
+      release_frame(p, start + k);
+      wait_until_cycle(start);
+      reg_write(AddrControl, 32'd1);
+      wait_handshake(position);
+      wait_until_cycle((handshake_cycle[position] > axil_write_cycle ? handshake_cycle[position] : axil_write_cycle) + 20);
+      read_commit(pending, done);
+      deltas.push_back(axil_write_cycle - handshake_cycle[position]);
+      pending_after.push_back(pending);
+      done_after.push_back(done);
+
+      // The next frame takes a copy exactly when a commit was left pending
+      reg_write(AddrStatus, StatusCommitDone);
+      stream_frame(p + 1);
+      expect_commit(1'b0, pending, "frame after a meeting step");
+    end
+
+    meeting = 1000;
+    foreach (deltas[i]) begin
+      $display("commit sweep: write %0d clk edges after the first beat, CONTROL.COMMIT %0d after the copy, COMMIT_DONE %0d",
+               deltas[i], pending_after[i], done_after[i]);
+      if (pending_after[i] && deltas[i] < meeting) meeting = deltas[i];
+    end
+    if (meeting == 1000) fail("no commit in the sweep met the copy of its frame");
+    $display("commit sweep: a commit written %0d clk edges after the first beat meets the copy", meeting);
+    check_sweep_steps(deltas, meeting, "commit sweep");
+    foreach (deltas[i]) begin
+      if (pending_after[i] != (deltas[i] >= meeting))
+        fail($sformatf("commit %0d edges after the first beat left CONTROL.COMMIT at %0d, meeting at %0d", deltas[i],
+                       pending_after[i], meeting));
+      if (done_after[i] != (deltas[i] != meeting))
+        fail($sformatf("commit %0d edges after the first beat: COMMIT_DONE %0d, CONTROL.COMMIT %0s", deltas[i],
+                       done_after[i], (deltas[i] != meeting) ? "fell" : "stayed at 1"));
+    end
+    commit_meeting_delta = meeting;
+  endtask
+
+  // W1C of COMMIT_DONE swept in single clk steps across the copy that sets
+  // it. A STATUS write reaches clk in the same cycle as a CONTROL write made
+  // at the same edge, so the clear meets the set at the meeting edge of the
+  // commit sweep, where the set must win.
+  task automatic commit_clear_sweep();
+    int   deltas [$];
+    bit   done_after [$];
+    int   p, position, start;
+    logic pending, done;
+
+    build_one_block_segment(2 * SweepSteps, 1'b1);
+    for (int k = SweepFirst; k <= SweepLast; k++) begin
+      p = 2 * (k - SweepFirst);
+      position = seg_frame_start[p + 1];
+      wait_outputs_before(p);
+      reg_write(AddrControl, 32'd1);
+      stream_frame(p);
+      expect_commit(1'b0, 1'b1, "commit before a clear step");
+
+      wait_outputs_before(p + 1);
+      reg_write(AddrControl, 32'd1);
+      align_to_axil_edge();
+      start = cycle + 16;
+      release_frame(p + 1, start + k);
+      wait_until_cycle(start);
+      reg_write(AddrStatus, StatusCommitDone);
+      wait_handshake(position);
+      wait_until_cycle((handshake_cycle[position] > axil_write_cycle ? handshake_cycle[position] : axil_write_cycle) + 20);
+      read_commit(pending, done);
+      if (pending) fail("commit of a clear step was not taken");
+      deltas.push_back(axil_write_cycle - handshake_cycle[position]);
+      done_after.push_back(done);
+    end
+
+    foreach (deltas[i])
+      $display("clear sweep: W1C %0d clk edges after the first beat, COMMIT_DONE %0d", deltas[i], done_after[i]);
+    check_sweep_steps(deltas, commit_meeting_delta, "clear sweep");
+    foreach (deltas[i]) begin
+      if (done_after[i] != (deltas[i] <= commit_meeting_delta))
+        fail($sformatf("W1C %0d clk edges after the first beat left COMMIT_DONE at %0d, the set meets it at %0d",
+                       deltas[i], done_after[i], commit_meeting_delta));
+    end
+  endtask
+
+  task automatic check_commit_done();
+    load_one_block_case();
+    expect_register(AddrId, IdValue, "ID of release 3.1");
+    expect_register(AddrControl, 32'd1, "commit pending after reset");
+    expect_register(AddrStatus, 32'd0, "STATUS before the first copy");
+    program_settings(0);
+    build_one_block_segment(3, 1'b0);
+
+    // Copy of the commit left by the reset
+    stream_frame(0);
+    wait_outputs_before(1);
+    wait_cycles(20);
+    expect_register(AddrStatus, StatusFrameDone | StatusCommitDone, "first frame");
+    reg_write(AddrStatus, StatusFrameDone);
+    expect_register(AddrStatus, StatusCommitDone, "W1C of FRAME_DONE");
+
+    // Interrupt
+    expect_irq(1'b0, "COMMIT_DONE with IRQ_ENABLE 0");
+    reg_write(AddrIrqEnable, 32'h7);
+    expect_irq(1'b0, "COMMIT_DONE with IRQ_ENABLE 7");
+    reg_write(AddrIrqEnable, StatusCommitDone);
+    expect_register(AddrIrqEnable, StatusCommitDone, "IRQ_ENABLE of COMMIT_DONE");
+    expect_irq(1'b1, "COMMIT_DONE with IRQ_ENABLE 8");
+
+    // W1C
+    reg_write(AddrStatus, 32'h7);
+    expect_register(AddrStatus, StatusCommitDone, "W1C of bits 2 to 0");
+    reg_write(AddrStatus, 32'hFFFF_FFF0);
+    expect_register(AddrStatus, StatusCommitDone, "W1C of unused bits");
+    reg_write(AddrStatus, StatusCommitDone, 4'b1110);
+    expect_register(AddrStatus, StatusCommitDone, "W1C of COMMIT_DONE without byte 0");
+    reg_write(AddrStatus, StatusCommitDone, 4'b0000);
+    expect_register(AddrStatus, StatusCommitDone, "W1C of COMMIT_DONE without strobes");
+    expect_irq(1'b1, "COMMIT_DONE kept");
+    reg_write(AddrStatus, StatusCommitDone);
+    expect_register(AddrStatus, 32'd0, "W1C of COMMIT_DONE");
+    expect_irq(1'b0, "COMMIT_DONE cleared with IRQ_ENABLE 8");
+
+    // No copy without a commit
+    stream_frame(1);
+    expect_commit(1'b0, 1'b0, "frame without a commit");
+    expect_irq(1'b0, "frame without a commit");
+
+    // Completed commit
+    wait_outputs_before(2);
+    reg_write(AddrStatus, StatusFrameDone);
+    reg_write(AddrControl, 32'd1);
+    wait_cycles(20);
+    expect_commit(1'b1, 1'b0, "commit before its frame");
+    expect_irq(1'b0, "commit before its frame");
+    stream_frame(2);
+    expect_commit(1'b0, 1'b1, "commit taken");
+    expect_irq(1'b1, "commit taken with IRQ_ENABLE 8");
+    reg_write(AddrIrqEnable, 32'd0);
+    expect_irq(1'b0, "commit taken with IRQ_ENABLE 0");
+    wait_segment_done();
+    finish_run();
+
+    commit_meeting_sweep();
+    wait_segment_done();
+    finish_run();
+    commit_clear_sweep();
+    wait_segment_done();
+    finish_run();
+  endtask
+
+  // Outcomes of the core reset, the register reset and both, each on
+  // COMMIT_DONE set and with IRQ_ENABLE of COMMIT_DONE
+  task automatic check_commit_resets();
+    load_one_block_case();
+
+    // First frame after both resets
+    expect_register(AddrControl, 32'd1, "commit pending after both resets");
+    expect_register(AddrStatus, 32'd0, "STATUS after both resets");
+    expect_register(AddrIrqEnable, 32'd0, "IRQ_ENABLE after both resets");
+    program_settings(0);
+    reg_write(AddrIrqEnable, StatusCommitDone);
+    expect_irq(1'b0, "no copy after both resets");
+    build_one_block_segment(1, 1'b0);
+    stream_frame(0);
+    expect_commit(1'b0, 1'b1, "first frame after both resets");
+    expect_irq(1'b1, "first frame after both resets");
+    wait_segment_done();
+    finish_run();
+
+    // Core reset alone
+    @(posedge clk);
+    rst_n <= 1'b0;
+    wait_cycles(12);
+    @(posedge clk);
+    rst_n <= 1'b1;
+    wait_cycles(4);
+    expect_commit(1'b1, 1'b1, "across a core reset");
+    expect_register(AddrIrqEnable, StatusCommitDone, "IRQ_ENABLE across a core reset");
+    expect_irq(1'b1, "across a core reset");
+    reg_write(AddrStatus, StatusCommitDone);
+    expect_commit(1'b1, 1'b0, "W1C after a core reset");
+    expect_irq(1'b0, "W1C after a core reset");
+    build_one_block_segment(2, 1'b0);
+    stream_frame(0);
+    expect_commit(1'b0, 1'b1, "first frame after a core reset");
+    expect_irq(1'b1, "first frame after a core reset");
+
+    // Register reset alone, with a commit pending through it
+    wait_outputs_before(1);
+    reg_write(AddrControl, 32'd1);
+    register_reset_pulse();
+    if (irq !== 1'b0) fail("irq did not fall in the register reset");
+    expect_commit(1'b1, 1'b0, "after a register reset");
+    expect_register(AddrStatus, 32'd0, "STATUS after a register reset");
+    expect_register(AddrIrqEnable, 32'd0, "IRQ_ENABLE after a register reset");
+    program_settings(0);
+    stream_frame(1);
+    expect_commit(1'b0, 1'b1, "commit pending through a register reset");
+    expect_irq(1'b0, "COMMIT_DONE after a register reset with IRQ_ENABLE 0");
+    reg_write(AddrIrqEnable, StatusCommitDone);
+    expect_irq(1'b1, "COMMIT_DONE after a register reset with IRQ_ENABLE 8");
+    wait_segment_done();
+    finish_run();
+
+    // Both resets with COMMIT_DONE set
+    both_resets_pulse();
+    if (irq !== 1'b0) fail("irq high after both resets with COMMIT_DONE set");
+    expect_commit(1'b1, 1'b0, "both resets with COMMIT_DONE set");
+    expect_register(AddrStatus, 32'd0, "STATUS after both resets with COMMIT_DONE set");
+    expect_register(AddrIrqEnable, 32'd0, "IRQ_ENABLE after both resets with COMMIT_DONE set");
+    program_settings(0);
+    reg_write(AddrIrqEnable, StatusCommitDone);
+    build_one_block_segment(1, 1'b0);
+    stream_frame(0);
+    expect_commit(1'b0, 1'b1, "first frame after the second reset of both domains");
+    expect_irq(1'b1, "first frame after the second reset of both domains");
+    wait_segment_done();
+    finish_run();
+  endtask
+
+  task automatic both_resets_pulse();
+    @(posedge clk);
+    rst_n      <= 1'b0;
+    axil_rst_n <= 1'b0;
+    wait_cycles(20);
+    @(posedge clk);
+    rst_n      <= 1'b1;
+    axil_rst_n <= 1'b1;
+    wait_cycles(40);
+  endtask
+
+  // COMMIT_DONE after the other register checks, each part from a reset of
+  // both domains. The register master's random timing is turned off,
+  // because the sweeps need a fixed delay from request to write.
+  task automatic check_commit_interrupt();
+    axil_random = 1'b0;
+    both_resets_pulse();
+    check_commit_done();
+    both_resets_pulse();
+    check_commit_resets();
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
