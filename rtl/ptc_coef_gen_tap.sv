// ======================================================================
// ptc_coef_gen_tap.sv : coefficient rounding, saturation and registers
// ======================================================================

module ptc_coef_gen_tap (
  input  logic               clk,
  input  logic signed [24:0] total,
  output logic [9:0]         coef
);

  logic signed [11:0] rounded;
  logic signed [9:0]  clamped;
  logic [9:0]         clamped_q;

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

  // One stage ahead of the fan-out register, so that the coefficients of
  // vector v meet the window of vector v+13-D, an odd delay.
  always_ff @(posedge clk) begin
    clamped_q <= clamped;
  end

  always_ff @(posedge clk) begin
    coef <= clamped_q;
  end

endmodule
