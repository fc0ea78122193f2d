// ============================================================================
// genipap_aqm_scan_tb.sv              Shift test of every scan chain
// ============================================================================

// Level under test: genipap_aqm or genipap_aqm_sq, which share their ports
`ifndef AQM_DUT
`define AQM_DUT genipap_aqm
`endif

`timescale 1ns/1ps

module genipap_aqm_scan_tb;

  localparam int CHAINS = 8;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: 100 MHz, scan_en high, both resets inactive
  always #5 clk = ~clk;

  `AQM_DUT dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .axil_rst_n        (1'b1),
    .s_axis_pix_tdata  (80'd0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (1'b0),
    .m_axis_rec_tdata  (),
    .m_axis_rec_tvalid (),
    .m_axis_rec_tready (1'b0),
    .m_axis_rec_tlast  (),
    .m_axis_qp_tdata   (),
    .m_axis_qp_tvalid  (),
    .m_axis_qp_tready  (1'b0),
    .m_axis_qp_tlast   (),
    .s_axil_aclk       (),
    .s_axil_awaddr     (12'd0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (),
    .s_axil_bresp      (),
    .s_axil_bvalid     (),
    .s_axil_bready     (1'b0),
    .s_axil_araddr     (12'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (),
    .s_axil_rdata      (),
    .s_axil_rresp      (),
    .s_axil_rvalid     (),
    .s_axil_rready     (1'b0),
    .irq               (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain file
  // --------------------------------------------------------------------------

  int    lengths [CHAINS];
  bit    out_inverted [CHAINS];
  bit    out_listed [CHAINS];
  int    file_errors = 0;

  task automatic read_chains(input string path);
    int    fd;
    string line;
    int    chain;
    string position;
    int    inverted;
    string name;
    int    line_number = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open chain file %s", path);
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %s", chain, position, inverted, name) != 4
          || chain < 0 || chain >= CHAINS || inverted < 0 || inverted > 1) begin
        $display("%s:%0d: line not understood: %s", path, line_number, line);
        file_errors++;
        continue;
      end
      if (position == "out") begin
        out_listed[chain]   = 1'b1;
        out_inverted[chain] = inverted[0];
      end else begin
        if (position.atoi() != lengths[chain] || out_listed[chain]) begin
          $display("%s:%0d: chain %0d position %s out of order", path, line_number, chain, position);
          file_errors++;
        end
        lengths[chain]++;
      end
    end
    $fclose(fd);
    foreach (out_listed[chain]) begin
      if (!out_listed[chain]) begin
        $display("%s: chain %0d has no scan_out line", path, chain);
        file_errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register copies
  // --------------------------------------------------------------------------

  // Written with the netlist: LINKED_COPIES, linked_copy() and copy_levels()
  `include "register_copies.svh"

  string copy_originals [$];
  string copy_names [$];
  int    copy_compares [$];
  int    copy_mismatches [$];

  task automatic read_copies(input string path);
    int    fd;
    string line;
    string original;
    string name;
    int    line_number = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open copy list %s", path);
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%s %s", original, name) != 2) begin
        $display("%s:%0d: line not understood: %s", path, line_number, line);
        file_errors++;
        continue;
      end
      if (name != linked_copy(copy_names.size())) begin
        $display("%s:%0d: %s is not the copy linked at this place", path, line_number, name);
        file_errors++;
      end
      copy_originals.push_back(original);
      copy_names.push_back(name);
      copy_compares.push_back(0);
      copy_mismatches.push_back(0);
    end
    $fclose(fd);
    if (copy_names.size() != LINKED_COPIES) begin
      $display("%s: %0d copies listed, %0d linked", path, copy_names.size(), LINKED_COPIES);
      file_errors++;
    end
  endtask

  // Both unknown is no compare while the chains fill, and a mismatch once
  // the shift is over
  task automatic compare_copies(input int cycle, input bit settled);
    foreach (copy_names[index]) begin
      logic [1:0] levels;
      levels = copy_levels(index);
      if (levels[1] === levels[0] && (!$isunknown(levels) || !settled)) begin
        copy_compares[index] += $isunknown(levels) ? 0 : 1;
        continue;
      end
      if (copy_mismatches[index] == 0 || settled) begin
        $display("copy %s: %b %s cycle %0d, original %s: %b", copy_names[index], levels[0],
                 settled ? "after the shift," : "at", cycle, copy_originals[index], levels[1]);
      end
      copy_mismatches[index]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets an alternating run longer than the longest chain, then
  // zeros with a single one. The one sits 8 bits later on each chain, so
  // that crossed chains show as a wrong length.
  int               alternating;
  int               cycles;
  logic [CHAINS-1:0] stream [];
  logic [CHAINS-1:0] observed [];

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < alternating) begin
      return logic'(cycle % 2 == 0);
    end
    return logic'(cycle == alternating + 16 + 8 * chain);
  endfunction

  // Delay and polarity that carry the stream to the output, or -1. Only
  // delays at which the single one has arrived are tried.
  function automatic int measured_length(int chain, output bit inverted);
    for (int delay = 0; delay < cycles - alternating - 16 - 8 * chain; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int cycle = delay; cycle < cycles && matched; cycle++) begin
          if (observed[cycle][chain] !== (stream[cycle - delay][chain] ^ polarity[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  initial begin
    string path;
    string copy_path;
    int    longest;
    int    flops;
    int    failed;
    int    copies_checked;
    int    copies_failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("copies=%s", copy_path)) begin
      $fatal(1, "no +copies=FILE");
    end
    read_chains(path);
    read_copies(copy_path);
    longest = 0;
    flops   = 0;
    failed  = 0;
    foreach (lengths[chain]) begin
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      flops += lengths[chain];
    end

    alternating = longest + 32;
    cycles      = alternating + longest + 64 + 8 * CHAINS;
    stream      = new[cycles];
    observed    = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[cycle][chain] = pattern_bit(chain, cycle);
      end
    end

    // Inputs change on the falling edge, and scan_out is sampled just
    // before the rising edge that takes in the same cycle's input. The
    // copies are compared at the same points from the first load on, and
    // once more a cycle after the shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = stream[cycle];
      #4;
      observed[cycle] = scan_out;
      if (cycle > 0) begin
        compare_copies(cycle, 1'b0);
      end
    end
    @(negedge clk);
    #4;
    compare_copies(cycles, 1'b1);

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int length;
      length = measured_length(chain, inverted);
      if (length == lengths[chain] && inverted == out_inverted[chain]) begin
        $display("chain %0d: %0d flops, %s, as listed", chain, length,
                 inverted ? "inverting" : "not inverting");
      end else begin
        failed++;
        if (length < 0) begin
          $display("chain %0d: FAIL, pattern not seen at scan_out[%0d] (listed %0d flops, %s)",
                   chain, chain, lengths[chain], out_inverted[chain] ? "inverting" : "not inverting");
        end else begin
          $display("chain %0d: FAIL, %0d flops %s, listed %0d flops %s", chain, length,
                   inverted ? "inverting" : "not inverting", lengths[chain],
                   out_inverted[chain] ? "inverting" : "not inverting");
        end
      end
    end

    // One line for each copied register, in the order of the list
    copies_checked = 0;
    copies_failed  = 0;
    for (int first = 0; first < copy_names.size(); ) begin
      int last;
      int compares;
      int mismatches;
      last       = first;
      compares   = 0;
      mismatches = 0;
      while (last < copy_names.size() && copy_originals[last] == copy_originals[first]) begin
        compares   += copy_compares[last];
        mismatches += copy_mismatches[last];
        copies_checked += (copy_compares[last] + copy_mismatches[last] > 0) ? 1 : 0;
        copies_failed  += (copy_mismatches[last] > 0) ? 1 : 0;
        last++;
      end
      $display("copies of %s: %0d, %0d compares, %0d mismatches", copy_originals[first],
               last - first, compares, mismatches);
      first = last;
    end
    if (copy_names.size() == 0) begin
      $display("copies: none in the database, the chains alone are checked");
    end else begin
      $display("copies: %0d of %0d listed checked, %0d differ from their originals",
               copies_checked, copy_names.size(), copies_failed);
    end

    if (failed == 0 && file_errors == 0 && copies_failed == 0
        && copies_checked == copy_names.size()) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops, %0d register copies, %0d shift cycles",
               CHAINS, flops, copies_checked, cycles);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains and %0d of %0d copies wrong, %0d faults in the files",
               failed, CHAINS, copies_failed + copy_names.size() - copies_checked,
               copy_names.size(), file_errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
