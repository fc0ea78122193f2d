// ============================================================================
// aqm_sram_256x256.sv                 Wide map SRAM wrapper
// ============================================================================

module aqm_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro draws its clock power on every edge, and with chip enable
  // low it holds its output, so its clock is gated by the chip enable
  logic sram_clk;

  aqm_clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (sram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
