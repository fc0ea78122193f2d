// ============================================================================
// aqm_tb_ready_source.sv              tready pattern of an output stream sink
// ============================================================================

module aqm_tb_ready_source (
  input  logic clk,
  input  int   mode,
  input  logic valid,
  output logic ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ReadyHigh   = 0;
  localparam int ReadyRandom = 1;

  int   burst = 0;
  logic level = 1'b1;

  initial ready = 1'b1;

  // Random readiness in short bursts, and after a transfer now and then a
  // long hold that fills the record FIFO or stalls normalization long enough
  // to stop the input
  always @(posedge clk) begin
    if (mode == ReadyRandom) begin
      if (burst == 0) begin
        level = $urandom_range(99, 0) < 60;
        burst = $urandom_range(24, 1);
      end
      if (valid && level && $urandom_range(99, 0) < 30) begin
        level = 1'b0;
        burst = $urandom_range(900, 200);
      end
      burst = burst - 1;
      ready <= level;
    end else begin
      ready <= mode == ReadyHigh;
    end
  end

endmodule
