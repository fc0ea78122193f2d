// ============================================================================
// aqm_offset_clip.sv                  Clip of one lane's QP offset at CLIP
// ============================================================================

// Release 1.2 clipped the offset magnitude at 12. The clip is now the
// register field CLIP (0 to 15), and this unit selects after release 1.2's
// own result. It passes that result on unless the magnitude passes CLIP or
// 12, and then gives the magnitude limited to CLIP with the product's sign.
// Where neither limit is passed the two rules agree, so the offset datapath
// of release 1.2 stays a point of the design and the new logic lies beside
// it. Lanes past the frame's last block are zeroed after this unit.

module aqm_offset_clip (
  input  logic signed [24:0] product,
  input  logic [3:0]         clip,
  input  logic [7:0]         base,
  output logic [7:0]         offset
);

  // The magnitude as release 1.2 forms it: (|p| + 2^16) >> 17
  logic       negative;
  logic [7:0] magnitude_bits;
  logic       round_up;
  logic [7:0] magnitude;

  assign negative       = product[24];
  assign magnitude_bits = negative ? ~product[23:16] : product[23:16];
  assign round_up       = magnitude_bits[0] | (negative & (product[15:0] == 16'd0));
  assign magnitude      = {1'b0, magnitude_bits[7:1]} + {7'd0, round_up};

  // Past CLIP the magnitude is CLIP. Past 12 but within CLIP (13 to 15,
  // when CLIP is 13 or more) it is the magnitude, which the base clipped.
  logic       over_clip;
  logic       over_base;
  logic [7:0] limited;

  assign over_clip = magnitude > {4'd0, clip};
  assign over_base = magnitude > 8'd12;
  assign limited   = over_clip ? {4'd0, clip} : magnitude;

  assign offset = (over_clip | over_base) ? (negative ? -limited : limited) : base;

endmodule
