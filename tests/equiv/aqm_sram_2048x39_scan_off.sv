// ============================================================================
// aqm_sram_2048x39_scan_off.sv         SRAM wrapper with scan held off
// ============================================================================

// The ports of the release 1.0 wrapper, for the proof that the gated
// wrapper equals it in functional mode
module aqm_sram_2048x39_scan_off (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  aqm_sram_2048x39 u_sram (
    .clk          (clk),
    .scan_en      (1'b0),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
