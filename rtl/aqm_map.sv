// ============================================================================
// aqm_map.sv                          Map banks, write queue and arbitration
// ============================================================================

module aqm_map (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        block_admit,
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
  // Block index and pairing
  // --------------------------------------------------------------------------

  // Block n goes to word n/2, half n%2. Word j lies in bank j%2 at bank
  // address j/2, so bits 1 and 12:2 of the block index select the bank and
  // the address.
  logic [12:0] block_index;
  logic        pair_valid;
  logic        word_ready;
  logic        pair_store;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      block_index <= 13'd0;
    end else if (log_valid) begin
      block_index <= log_frame_last ? 13'd0 : block_index + 13'd1;
    end
  end

  // An even block waits for its partner unless it ends the frame
  assign pair_store = log_valid & ~block_index[0] & ~log_frame_last;
  assign word_ready = log_valid & ~pair_store;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_valid <= 1'b0;
    end else if (log_valid) begin
      pair_valid <= pair_store;
    end
  end

  // --------------------------------------------------------------------------
  // Write queue control
  // --------------------------------------------------------------------------

  // Entry 0 is the head, so the banks are driven from its registers without
  // a multiplexer. Entry 1 moves up when the head is written.
  logic [1:0]  queue_count;
  logic [1:0]  reserved_count;
  logic        write_fire;
  logic        head_load;
  logic        head_from_tail;
  logic        tail_load;
  logic [10:0] word_address;
  logic        head_bank;
  logic [10:0] head_address;
  logic [31:0] head_data;
  logic        tail_bank;
  logic [10:0] tail_address;
  logic [31:0] tail_data;

  assign word_address = block_index[12:2];

  assign head_from_tail = write_fire & (queue_count == 2'd2);
  assign head_load      = head_from_tail |
                          (word_ready & (queue_count == 2'd0 ||
                                         (queue_count == 2'd1 && write_fire)));
  assign tail_load      = word_ready & ((queue_count == 2'd1 && !write_fire) ||
                                        (queue_count == 2'd2 && write_fire));

  // A queued word waits while the frame under normalization still has to
  // read its bank address
  function automatic logic unread(input logic [10:0] address);
    return normalize_busy && address >= normalize_next_address &&
           address < normalize_address_count;
  endfunction

  // The write of the head is decided one cycle ahead for the word that the
  // head will hold, so the banks and read_accept are driven from flip-flops.
  // A late answer is safe, because while busy the read position only
  // advances, and busy rises only when the queue is empty.
  logic [1:0]  count_next;
  logic        bank_next;
  logic [10:0] address_next;
  logic        write_bank_0;
  logic        write_bank_1;

  assign count_next = queue_count + {1'b0, word_ready} - {1'b0, write_fire};

  always_comb begin
    if (head_from_tail) begin
      bank_next    = tail_bank;
      address_next = tail_address;
    end else if (head_load) begin
      bank_next    = block_index[1];
      address_next = word_address;
    end else begin
      bank_next    = head_bank;
      address_next = head_address;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_bank_0 <= 1'b0;
      write_bank_1 <= 1'b0;
    end else begin
      write_bank_0 <= (count_next != 2'd0) & ~unread(address_next) & ~bank_next;
      write_bank_1 <= (count_next != 2'd0) & ~unread(address_next) &  bank_next;
    end
  end

  assign write_fire = write_bank_0 | write_bank_1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_next;
    end
  end

  // Every admitted block holds an entry until its log arrives. A log that
  // only fills the pairing register gives its entry back.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserved_count <= 2'd0;
    end else begin
      reserved_count <= reserved_count + {1'b0, block_admit} - {1'b0, log_valid};
    end
  end

  assign map_slot_free  = ({1'b0, queue_count} + {1'b0, reserved_count}) < 3'd2;
  assign map_write_idle = (queue_count == 2'd0) & ~pair_valid & ~log_valid;

  // --------------------------------------------------------------------------
  // Write queue data
  // --------------------------------------------------------------------------

  // Clocked only in cycles with a log or a write
  logic        data_clk;
  logic [15:0] pair_low;
  logic [31:0] word_data;

  assign word_data = block_index[0] ? {log_value, pair_low} : {16'd0, log_value};

  aqm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (log_valid | write_fire),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (pair_store) begin
      pair_low <= log_value;
    end

    if (head_from_tail) begin
      head_bank    <= tail_bank;
      head_address <= tail_address;
      head_data    <= tail_data;
    end else if (head_load) begin
      head_bank    <= block_index[1];
      head_address <= word_address;
      head_data    <= word_data;
    end

    if (tail_load) begin
      tail_bank    <= block_index[1];
      tail_address <= word_address;
      tail_data    <= word_data;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // A read takes both banks, so it waits for any write of the same cycle
  logic [38:0] bank_0_data;
  logic [38:0] bank_1_data;
  logic [6:0]  unused_bank_bits;

  assign read_accept = read_request & ~write_fire;

  aqm_sram_2048x39 u_bank_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (write_bank_0 | read_accept),
    .write_enable (write_bank_0),
    .address      (write_bank_0 ? head_address : read_address),
    .write_data   ({7'd0, head_data}),
    .read_data    (bank_0_data)
  );

  aqm_sram_2048x39 u_bank_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (write_bank_1 | read_accept),
    .write_enable (write_bank_1),
    .address      (write_bank_1 ? head_address : read_address),
    .write_data   ({7'd0, head_data}),
    .read_data    (bank_1_data)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_accept;
    end
  end

  assign read_data        = {bank_1_data[31:0], bank_0_data[31:0]};
  assign unused_bank_bits = bank_0_data[38:32] ^ bank_1_data[38:32];

endmodule
