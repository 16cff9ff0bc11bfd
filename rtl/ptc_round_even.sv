// ======================================================================
// ptc_round_even.sv : right shift with round half to even
// ======================================================================

module ptc_round_even #(
  parameter int IN_WIDTH = 16,
  parameter int SHIFT    = 4
) (
  input  logic signed [IN_WIDTH-1:0]     value,
  output logic signed [IN_WIDTH-SHIFT:0] rounded
);

  if (SHIFT == 0) begin : g_pass
    assign rounded = {value[IN_WIDTH-1], value};
  end else begin : g_round
    logic signed [IN_WIDTH-SHIFT-1:0] floor_part;
    logic        [SHIFT-1:0]          fraction;
    logic                             round_up;

    assign floor_part = value[IN_WIDTH-1:SHIFT];
    assign fraction   = value[SHIFT-1:0];

    // above half, or exactly half with an odd integer part
    assign round_up = fraction[SHIFT-1] & ((|fraction[SHIFT-1:0] & ~(fraction == {1'b1, {(SHIFT-1){1'b0}}})) | floor_part[0]);

    assign rounded = {floor_part[IN_WIDTH-SHIFT-1], floor_part} + {{(IN_WIDTH-SHIFT){1'b0}}, round_up};
  end

endmodule
