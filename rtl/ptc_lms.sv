// ======================================================================
// ptc_lms.sv : gradient sum, rotation and tone weight update
// ======================================================================

module ptc_lms (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   grad_valid,
  input  logic [367:0] grad,
  input  logic [23:0]  table_phasor,
  input  logic [3:0]   lms_step,
  input  logic         lms_en,
  output logic [31:0]  weight
);

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  logic [7:0] input_valid;
  logic       all_valid;
  logic       partial_valid;
  logic       sum_valid;
  logic       rotate_valid;
  logic       rotated_valid;

  assign all_valid = &input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= '0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
      rotate_valid  <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      input_valid   <= grad_valid;
      partial_valid <= all_valid;
      sum_valid     <= partial_valid;
      rotate_valid  <= sum_valid;
      rotated_valid <= rotate_valid;
    end
  end

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  logic partial_clk;
  logic sum_clk;
  logic rotate_clk;
  logic rotated_clk;

  ptc_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (all_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  ptc_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  ptc_clock_gate u_gate_rotate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  ptc_clock_gate u_gate_rotated (
    .clk       (clk),
    .enable    (rotate_valid),
    .scan_en   (scan_en),
    .gated_clk (rotated_clk)
  );

  // ------------------------------------------------------------------
  // Gradient input registers (m+7)
  // ------------------------------------------------------------------

  logic [367:0] input_grad;

  always_ff @(posedge clk) begin
    input_grad <= grad;
  end

  // ------------------------------------------------------------------
  // Gradient partial sums, carry-save (m+8)
  // ------------------------------------------------------------------

  logic [8*26-1:0] grad_rows_re;
  logic [8*26-1:0] grad_rows_im;
  logic [25:0]     partial_sum_re;
  logic [25:0]     partial_carry_re;
  logic [25:0]     partial_sum_im;
  logic [25:0]     partial_carry_im;
  logic [25:0]     partial_re [2];
  logic [25:0]     partial_im [2];

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign grad_rows_re[26*tile +: 26] = 26'(signed'(input_grad[46*tile +: 23]));
    assign grad_rows_im[26*tile +: 26] = 26'(signed'(input_grad[46*tile+23 +: 23]));
  end

  ptc_east_csa #(
    .WIDTH (26),
    .ROWS  (8)
  ) u_grad_csa_re (
    .rows  (grad_rows_re),
    .sum   (partial_sum_re),
    .carry (partial_carry_re)
  );

  ptc_east_csa #(
    .WIDTH (26),
    .ROWS  (8)
  ) u_grad_csa_im (
    .rows  (grad_rows_im),
    .sum   (partial_sum_im),
    .carry (partial_carry_im)
  );

  always_ff @(posedge partial_clk) begin
    partial_re[0] <= partial_sum_re;
    partial_re[1] <= partial_carry_re;
    partial_im[0] <= partial_sum_im;
    partial_im[1] <= partial_carry_im;
  end

  // ------------------------------------------------------------------
  // Gradient sum S (m+9)
  // ------------------------------------------------------------------

  // S_re + S_im is formed here for the three-product rotation below
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic signed [26:0] sum_both;

  always_ff @(posedge sum_clk) begin
    sum_re   <= partial_re[0] + partial_re[1];
    sum_im   <= partial_im[0] + partial_im[1];
    sum_both <= 27'(signed'(partial_re[0])) + 27'(signed'(partial_re[1])) + 27'(signed'(partial_im[0])) + 27'(signed'(partial_im[1]));
  end

  // ------------------------------------------------------------------
  // Phasor delay line
  // ------------------------------------------------------------------

  // P loads at m-4 and is needed in cycle m+9 next to S. The last stage
  // holds P_re, -(P_re + P_im) and P_re - P_im. With |P| <= 1024 both sums
  // stay within 12 bits.
  localparam int PHASOR_DELAY = 13;

  logic [23:0]        phasor_line [PHASOR_DELAY-1];
  logic signed [11:0] line_re;
  logic signed [11:0] line_im;
  logic signed [11:0] phasor_re;
  logic signed [11:0] phasor_sum;
  logic signed [11:0] phasor_difference;

  assign line_re = phasor_line[PHASOR_DELAY-2][11:0];
  assign line_im = phasor_line[PHASOR_DELAY-2][23:12];

  always_ff @(posedge clk) begin
    phasor_line[0] <= table_phasor;
    for (int stage = 1; stage < PHASOR_DELAY - 1; stage++) begin
      phasor_line[stage] <= phasor_line[stage-1];
    end
    phasor_re         <= line_re;
    phasor_sum        <= -line_re - line_im;
    phasor_difference <= line_re - line_im;
  end

  // ------------------------------------------------------------------
  // Rotation by conj(P), carry-save products (m+10)
  // ------------------------------------------------------------------

  // Three products: k1 = P_re * (S_re + S_im), k2 = -S_re * (P_re + P_im)
  // and -k3 = -S_im * (P_re - P_im). Then V_re = k1 - k3 and V_im = k1 + k2.
  logic [37:0] k1_sum;
  logic [37:0] k1_carry;
  logic [37:0] k2_sum;
  logic [37:0] k2_carry;
  logic [37:0] k3_sum;
  logic [37:0] k3_carry;

  ptc_east_product #(
    .MULTIPLICAND_WIDTH (27),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (38)
  ) u_k1 (
    .multiplicand (sum_both),
    .multiplier   (phasor_re),
    .sum          (k1_sum),
    .carry        (k1_carry)
  );

  ptc_east_product #(
    .MULTIPLICAND_WIDTH (26),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (38)
  ) u_k2 (
    .multiplicand (sum_re),
    .multiplier   (phasor_sum),
    .sum          (k2_sum),
    .carry        (k2_carry)
  );

  ptc_east_product #(
    .MULTIPLICAND_WIDTH (26),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (38),
    .NEGATE             (1)
  ) u_k3 (
    .multiplicand (sum_im),
    .multiplier   (phasor_difference),
    .sum          (k3_sum),
    .carry        (k3_carry)
  );

  logic [37:0] rotate_k1 [2];
  logic [37:0] rotate_k2 [2];
  logic [37:0] rotate_k3 [2];

  always_ff @(posedge rotate_clk) begin
    rotate_k1[0] <= k1_sum;
    rotate_k1[1] <= k1_carry;
    rotate_k2[0] <= k2_sum;
    rotate_k2[1] <= k2_carry;
    rotate_k3[0] <= k3_sum;
    rotate_k3[1] <= k3_carry;
  end

  // ------------------------------------------------------------------
  // Rotated sum V (m+11)
  // ------------------------------------------------------------------

  logic signed [37:0] rotated_re;
  logic signed [37:0] rotated_im;

  always_ff @(posedge rotated_clk) begin
    rotated_re <= rotate_k1[0] + rotate_k1[1] + rotate_k3[0] + rotate_k3[1];
    rotated_im <= rotate_k1[0] + rotate_k1[1] + rotate_k2[0] + rotate_k2[1];
  end

  // ------------------------------------------------------------------
  // Weight step dw (m+12)
  // ------------------------------------------------------------------

  logic               step_act;
  logic signed [25:0] step_re_next;
  logic signed [25:0] step_im_next;
  logic signed [25:0] step_re;
  logic signed [25:0] step_im;

  assign step_act = rotated_valid & lms_en;

  ptc_lms_shift u_shift_re (
    .value   (rotated_re),
    .shift   (lms_step),
    .rounded (step_re_next)
  );

  ptc_lms_shift u_shift_im (
    .value   (rotated_im),
    .shift   (lms_step),
    .rounded (step_im_next)
  );

  always_ff @(posedge clk) begin
    if (step_act) begin
      step_re <= step_re_next;
      step_im <= step_im_next;
    end else begin
      step_re <= '0;
      step_im <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Weight w (m+13)
  // ------------------------------------------------------------------

  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic               step_large_re;
  logic               step_large_im;
  logic signed [17:0] updated_re;
  logic signed [17:0] updated_im;
  logic               overflow_re;
  logic               overflow_im;
  logic               negative_re;
  logic               negative_im;
  logic signed [15:0] clamped_re;
  logic signed [15:0] clamped_im;

  // A step outside 17 bits always saturates the weight toward its own
  // sign. Otherwise the sum fits 18 bits, so the add and the overflow
  // test stay short and the large-step test runs beside them.
  assign step_large_re = (step_re[25:16] != {10{step_re[25]}});
  assign step_large_im = (step_im[25:16] != {10{step_im[25]}});

  assign updated_re = 18'(weight_re) + 18'(signed'(step_re[16:0]));
  assign updated_im = 18'(weight_im) + 18'(signed'(step_im[16:0]));

  assign overflow_re = step_large_re | (updated_re[17:15] != {3{updated_re[17]}});
  assign overflow_im = step_large_im | (updated_im[17:15] != {3{updated_im[17]}});

  assign negative_re = step_large_re ? step_re[25] : updated_re[17];
  assign negative_im = step_large_im ? step_im[25] : updated_im[17];

  // saturation by one mux
  assign clamped_re = overflow_re ? {negative_re, {15{~negative_re}}} : updated_re[15:0];
  assign clamped_im = overflow_im ? {negative_im, {15{~negative_im}}} : updated_im[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_re <= '0;
      weight_im <= '0;
    end else begin
      weight_re <= clamped_re;
      weight_im <= clamped_im;
    end
  end

  assign weight = {weight_im, weight_re};

endmodule
