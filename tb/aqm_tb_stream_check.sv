// ============================================================================
// aqm_tb_stream_check.sv              Protocol checks of an output stream
// ============================================================================

module aqm_tb_stream_check (
  input  logic        clk,
  input  logic        enable,
  input  int          cycle,
  input  int          reset_left,
  input  logic [63:0] name,
  input  logic        valid,
  input  logic        ready,
  input  logic [64:0] payload,
  output logic        failed
);

  timeunit 1ns;
  timeprecision 1ps;

  initial failed = 1'b0;

  logic        held         = 1'b0;
  logic [64:0] held_payload = '0;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL: %0s: %s (time %0.3f ns, clk edge %0d)", name, message, $realtime, cycle);
    failed = 1'b1;
    $finish(0);
  endtask

  always @(posedge clk) begin
    if (enable) begin
      if ($isunknown(valid)) fail("tvalid is unknown");
      if (valid && $isunknown(payload)) fail("tdata or tlast is unknown while tvalid is high");
      if (reset_left == 0 && held && !(valid && payload === held_payload))
        fail($sformatf("tvalid or data changed before the handshake (held %017h, now valid %0d data %017h)",
                       held_payload, valid, payload));
    end
    held         <= enable && reset_left == 0 && valid && !ready;
    held_payload <= payload;
  end

endmodule
