// ============================================================================
// aqm_tb_reset_model.sv               Reset synchronizer model of the testbench
// ============================================================================

module aqm_tb_reset_model (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  output int   core_left,
  output int   axil_left,
  output logic core_was_reset,
  output logic axil_was_reset,
  output int   both_count
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Forever   = 1 << 30;
  localparam int AxilExtra = 8;

  logic core_first  = 1'b0;
  logic core_second = 1'b0;
  logic axil_first  = 1'b0;
  logic axil_second = 1'b0;
  int   axil_hold   = AxilExtra;
  int   core_edges  = Forever;
  int   axil_edges  = Forever;
  logic core_seen   = 1'b1;
  logic axil_seen   = 1'b1;
  int   both_edges  = 0;

  assign core_left      = core_edges;
  assign axil_left      = axil_edges;
  assign core_was_reset = core_seen;
  assign axil_was_reset = axil_seen;
  assign both_count     = both_edges;

  function automatic int edges_left(logic port, logic first, logic second);
    if (second) return 0;
    if (first) return 1;
    if (port) return 2;
    return Forever;
  endfunction

  // Two-flop synchronizers and the register domain hold
  always @(posedge clk) begin
    core_first  <= rst_n;
    core_second <= core_first;
    axil_first  <= axil_rst_n;
    axil_second <= axil_first;
    if (!axil_second) axil_hold <= AxilExtra;
    else if (axil_hold > 0) axil_hold <= axil_hold - 1;
    core_seen  <= core_edges > 0;
    axil_seen  <= axil_edges > 0;
    both_edges <= (core_edges > 0 && axil_edges > 0) ? both_edges + 1 : 0;
  end

  // The counts describe the coming rising edge, so they are updated on the
  // falling edge and stay stable through every process of the rising edge.
  always @(negedge clk) begin
    core_edges = edges_left(rst_n, core_first, core_second);
    if (axil_second) axil_edges = axil_hold;
    else axil_edges = edges_left(axil_rst_n, axil_first, axil_second) + AxilExtra;
  end

endmodule
