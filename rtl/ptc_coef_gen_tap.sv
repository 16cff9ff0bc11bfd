// ======================================================================
// ptc_coef_gen_tap.sv : coefficient rounding, saturation and register
// ======================================================================

module ptc_coef_gen_tap (
  input  logic               clk,
  input  logic signed [24:0] total,
  output logic [9:0]         coef
);

  logic signed [11:0] rounded;
  logic signed [9:0]  clamped;

  ptc_round_even #(
    .IN_WIDTH (25),
    .SHIFT    (14)
  ) u_round (
    .value   (total),
    .rounded (rounded)
  );

  ptc_saturate #(
    .IN_WIDTH  (12),
    .OUT_WIDTH (10)
  ) u_sat (
    .value     (rounded),
    .saturated (clamped)
  );

  always_ff @(posedge clk) begin
    coef <= clamped;
  end

endmodule
