// ======================================================================
// ptc_lms_shift.sv : LMS step shift with rounding
// ======================================================================

module ptc_lms_shift (
  input  logic signed [37:0] value,
  input  logic [3:0]         shift,
  output logic signed [25:0] rounded
);

  logic [5:0]         total_shift;
  logic signed [37:0] floor_part;
  logic [37:0]        below;
  logic               guard;
  logic               sticky;
  logic               round_up;

  // the step always drops 12 bits, plus LMS_STEP
  assign total_shift = 6'd12 + {2'b0, shift};
  assign floor_part  = value >>> total_shift;

  // round half to even on the dropped bits
  assign below    = (38'd1 << total_shift) - 38'd1;
  assign guard    = |(value & (below ^ (below >> 1)));
  assign sticky   = |(value & (below >> 1));
  assign round_up = guard & (sticky | floor_part[0]);

  // |V| < 2^36, so the result always fits in 26 bits
  assign rounded = floor_part[25:0] + {25'd0, round_up};

endmodule
