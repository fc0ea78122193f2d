// ============================================================================
// aqm_line_buffer.sv                  Four-bank source row buffer
// ============================================================================

module aqm_line_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [39:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [39:0] write_data
);

  // --------------------------------------------------------------------------
  // Bank selection
  // --------------------------------------------------------------------------

  logic [3:0] bank_read;
  logic [3:0] bank_write;
  logic [3:0] bank_enable;
  logic [7:0] bank_address [4];
  logic [63:0] bank_write_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank]    = read_enable  & (read_address[9:8]  == 2'(bank));
      bank_write[bank]   = write_enable & (write_address[9:8] == 2'(bank));
      bank_enable[bank]  = bank_read[bank] | bank_write[bank];
      bank_address[bank] = bank_write[bank] ? write_address[7:0] : read_address[7:0];
    end
  end

  assign bank_write_data = {24'd0, write_data};

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank_read_data [4];
  /* verilator lint_on UNUSEDSIGNAL */

  aqm_sram_256x64 u_bank_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  aqm_sram_256x64 u_bank_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  aqm_sram_256x64 u_bank_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  aqm_sram_256x64 u_bank_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_address[9:8];
    end
  end

  assign read_data = bank_read_data[read_bank][39:0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address[9:8] != write_address[9:8])
        else $error("aqm_line_buffer: bank %0d read and written in one cycle",
                    read_address[9:8]);
    end
    if (read_enable) begin
      assert (read_address < 10'd960)
        else $error("aqm_line_buffer: read address %0d out of range", read_address);
    end
    if (write_enable) begin
      assert (write_address < 10'd960)
        else $error("aqm_line_buffer: write address %0d out of range", write_address);
    end
  end

endmodule
