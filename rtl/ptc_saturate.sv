// ======================================================================
// ptc_saturate.sv : signed saturation to a narrower width
// ======================================================================

module ptc_saturate #(
  parameter int IN_WIDTH  = 17,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] saturated
);

  logic upper_same;

  // the dropped bits and the new sign bit must all agree
  assign upper_same = (value[IN_WIDTH-1:OUT_WIDTH-1] == {(IN_WIDTH-OUT_WIDTH+1){value[IN_WIDTH-1]}});

  always_comb begin
    if (upper_same) begin
      saturated = value[OUT_WIDTH-1:0];
    end else if (value[IN_WIDTH-1]) begin
      saturated = {1'b1, {(OUT_WIDTH-1){1'b0}}};
    end else begin
      saturated = {1'b0, {(OUT_WIDTH-1){1'b1}}};
    end
  end

endmodule
