// ============================================================================
// aqm_map_wide.sv                     Map of 256-bit words, gather and interlock
// ============================================================================

module aqm_map_wide (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        log_valid,
  input  logic [15:0] log_value,
  input  logic        log_frame_last,
  output logic        map_slot_free,
  output logic        map_write_idle,

  input  logic        normalize_busy,
  input  logic [10:0] normalize_next_address,
  input  logic [10:0] normalize_address_count,
  input  logic        read_request,
  input  logic [10:0] read_address,
  output logic        read_accept,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Block index
  // --------------------------------------------------------------------------

  // Block n goes to slot n%16 of word n/16. Word w lies in bank w%2 at bank
  // address w/2.
  logic [12:0] block_index;
  logic [3:0]  slot;
  logic [8:0]  word_index;
  logic        word_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      block_index <= 13'd0;
    end else if (log_valid) begin
      block_index <= log_frame_last ? 13'd0 : block_index + 13'd1;
    end
  end

  assign slot       = block_index[3:0];
  assign word_index = block_index[12:4];
  assign word_done  = log_valid & ((slot == 4'd15) | log_frame_last);

  // --------------------------------------------------------------------------
  // Gather register
  // --------------------------------------------------------------------------

  logic [15:0] gather [16];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (log_valid && slot == 4'(index)) begin
        gather[index] <= log_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word interlock
  // --------------------------------------------------------------------------

  // Word w has been read once the normalization has captured all four of
  // its requests, or every request of the frame where its last word is
  // partial. A word at or beyond the previous frame's count is never read.
  function automatic logic unread(input logic [8:0] word);
    return normalize_busy && normalize_next_address < normalize_address_count &&
           {word, 2'b11} >= normalize_next_address &&
           {word, 2'b00} < normalize_address_count;
  endfunction

  // A finished word waits here until its write. The write is decided one
  // cycle ahead, so the banks and read_accept are driven from flip-flops. A
  // late answer is safe, because while busy the read position only
  // advances, and busy rises only while no word waits.
  logic       pending;
  logic [8:0] pending_word;
  logic       pending_next;
  logic [8:0] word_next;
  logic       write_bank_0;
  logic       write_bank_1;
  logic       write_fire;

  assign pending_next = word_done | (pending & ~write_fire);
  assign word_next    = word_done ? word_index : pending_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending      <= 1'b0;
      write_bank_0 <= 1'b0;
      write_bank_1 <= 1'b0;
    end else begin
      pending      <= pending_next;
      write_bank_0 <= pending_next & ~unread(word_next) & ~word_next[0];
      write_bank_1 <= pending_next & ~unread(word_next) &  word_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      pending_word <= word_index;
    end
  end

  assign write_fire = write_bank_0 | write_bank_1;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // A block is admitted only while the word that takes the next log may be
  // written and no finished word waits on the interlock. The next word's
  // first log then never finds the gather register still holding a word.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      map_slot_free <= 1'b1;
    end else begin
      map_slot_free <= ~(pending & unread(pending_word)) & ~unread(word_index);
    end
  end

  assign map_write_idle = ~pending & ~log_valid;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Every request reads its word again, so a word is never served from a
  // macro output that a later write to the bank has changed. A read waits
  // for a write of the same cycle.
  logic [255:0] write_data;
  logic [255:0] bank_0_data;
  logic [255:0] bank_1_data;
  logic         read_bank;
  logic [1:0]   read_quarter;

  assign read_accept = read_request & ~write_fire;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      write_data[16*index +: 16] = gather[index];
    end
  end

  aqm_sram_256x256 u_bank_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (write_bank_0 | (read_accept & ~read_address[2])),
    .write_enable (write_bank_0),
    .address      (write_bank_0 ? pending_word[8:1] : read_address[10:3]),
    .write_data   (write_data),
    .read_data    (bank_0_data)
  );

  aqm_sram_256x256 u_bank_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (write_bank_1 | (read_accept & read_address[2])),
    .write_enable (write_bank_1),
    .address      (write_bank_1 ? pending_word[8:1] : read_address[10:3]),
    .write_data   (write_data),
    .read_data    (bank_1_data)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    read_bank    <= read_address[2];
    read_quarter <= read_address[1:0];
  end

  assign read_data = read_bank ? bank_1_data[64*read_quarter +: 64]
                               : bank_0_data[64*read_quarter +: 64];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(log_valid && pending && !write_fire))
        else $error("aqm_map_wide: log arrived while a finished word waits in the gather register");
    end
  end

endmodule
