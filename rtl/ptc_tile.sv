// ======================================================================
// ptc_tile.sv : interpolator, tone removal and gradient tile
// ======================================================================

module ptc_tile #(
  parameter int NTAPS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              tile_id,
  input  logic                    win_valid,
  input  logic [16*(NTAPS+3)-1:0] win_data,
  input  logic [10*NTAPS-1:0]     coef,
  input  logic [31:0]             phasor,
  input  logic                    cfg_we,
  input  logic                    cfg_apply,
  input  logic [5:0]              cfg_addr,
  input  logic [23:0]             cfg_data,
  output logic                    out_valid,
  output logic [63:0]             out_data,
  output logic                    grad_valid,
  output logic [45:0]             grad,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  // ====================================================================
  // Widths
  // ====================================================================

  localparam int WINDOW       = NTAPS + 3;
  localparam int TAP_PART     = 14;
  localparam int SUM_WIDTH    = 18 + $clog2(NTAPS);
  localparam int DIFF_WIDTH   = SUM_WIDTH + 1;
  localparam int SHIFT_WIDTH  = DIFF_WIDTH - 7;
  localparam int TONE_PART    = 17;
  localparam int TONE_FULL    = 29;
  localparam int TONE_REDUCED = 21;
  localparam int TONE_WIDTH   = 20;
  localparam int GRAD_PART    = 17;
  localparam int GRAD_WIDTH   = 23;

  // ====================================================================
  // Pin registers
  // ====================================================================

  logic                    rst_q;
  logic [2:0]              tile_id_q;
  logic                    win_valid_q;
  logic                    cfg_we_q;
  logic                    cfg_apply_q;
  logic [5:0]              cfg_addr_q;
  logic [23:0]             cfg_data_q;
  logic [16*WINDOW-1:0]    win_data_q;
  logic [10*NTAPS-1:0]     coef_q;
  logic [31:0]             phasor_q;
  logic                    clk_input;

  always_ff @(posedge clk) begin
    rst_q       <= rst_n;
    tile_id_q   <= tile_id;
    win_valid_q <= win_valid;
    cfg_we_q    <= cfg_we;
    cfg_apply_q <= cfg_apply;
    cfg_addr_q  <= cfg_addr;
    cfg_data_q  <= cfg_data;
  end

  // Window and broadcast registers load only with a valid window, so their
  // gate enable comes straight from the win_valid pin.
  ptc_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (win_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_input)
  );

  always_ff @(posedge clk_input) begin
    win_data_q <= win_data;
    coef_q     <= coef;
    phasor_q   <= phasor;
  end

  // ====================================================================
  // Configuration
  // ====================================================================

  logic [3:0]        rotation_write;
  logic              enable_write;
  logic [23:0]       rotation_shadow [4];
  logic              enable_shadow;
  logic [11:0]       rotation_re [4];
  logic [11:0]       rotation_im [4];
  logic [11:0]       gradient_re [4];
  logic [11:0]       gradient_im [4];
  logic              enable_active;
  logic              clk_active;
  logic [4:1]        apply_delay;
  logic              clk_gradient_copy;

  // entry decode
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rotation_write[j] = cfg_we_q & ~cfg_addr_q[5] & (cfg_addr_q[4:2] == tile_id_q) & (cfg_addr_q[1:0] == 2'(j));
    end
  end

  assign enable_write = cfg_we_q & (cfg_addr_q == 6'd32);

  // shadow copies
  for (genvar j = 0; j < 4; j++) begin : g_shadow
    logic        clk_shadow;
    logic [23:0] entry;

    ptc_clock_gate u_gate_shadow (
      .clk       (clk),
      .enable    (rotation_write[j] | ~rst_q),
      .scan_en   (scan_en),
      .gated_clk (clk_shadow)
    );

    always_ff @(posedge clk_shadow) begin
      if (!rst_q) begin
        entry <= '0;
      end else begin
        entry <= cfg_data_q;
      end
    end

    assign rotation_shadow[j] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      enable_shadow <= 1'b0;
    end else if (enable_write) begin
      enable_shadow <= cfg_data_q[0];
    end
  end

  // active copies
  ptc_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (cfg_apply_q | ~rst_q),
    .scan_en   (scan_en),
    .gated_clk (clk_active)
  );

  // The rotations take no reset. Clearing enable_active is enough, because
  // the only way back to a valid window is an apply, which loads them all.
  always_ff @(posedge clk_active) begin
    enable_active <= rst_q & enable_shadow;
    for (int j = 0; j < 4; j++) begin
      rotation_re[j] <= rotation_shadow[j][11:0];
      rotation_im[j] <= rotation_shadow[j][23:12];
    end
  end

  // The gradient stage of a window runs four cycles after its regeneration
  // stage, so its copy of the rotations loads from the active copy four
  // edges later. Neither copy takes a reset, for the reason above.
  always_ff @(posedge clk) begin
    apply_delay <= {apply_delay[3:1], cfg_apply_q};
  end

  ptc_clock_gate u_gate_gradient_copy (
    .clk       (clk),
    .enable    (apply_delay[4]),
    .scan_en   (scan_en),
    .gated_clk (clk_gradient_copy)
  );

  always_ff @(posedge clk_gradient_copy) begin
    for (int j = 0; j < 4; j++) begin
      gradient_re[j] <= rotation_re[j];
      gradient_im[j] <= rotation_im[j];
    end
  end

  // ====================================================================
  // Valid pipeline
  // ====================================================================

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_5;
  logic window_accept;

  assign window_accept = win_valid_q & enable_active;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      valid_3    <= 1'b0;
      out_valid  <= 1'b0;
      valid_5    <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      valid_1    <= window_accept;
      valid_2    <= valid_1;
      valid_3    <= valid_2;
      out_valid  <= valid_3;
      valid_5    <= out_valid;
      grad_valid <= valid_5;
    end
  end

  // ====================================================================
  // Operand fields
  // ====================================================================

  logic [7:0]  sample [WINDOW][2];
  logic [15:0] tone [2];

  for (genvar j = 0; j < WINDOW; j++) begin : g_sample
    assign sample[j][0] = win_data_q[16*j+7:16*j];
    assign sample[j][1] = win_data_q[16*j+15:16*j+8];
  end

  assign tone[0] = phasor_q[15:0];
  assign tone[1] = phasor_q[31:16];

  // ====================================================================
  // Stage 1: partial products
  // ====================================================================

  // Each multiplier is split on its Booth digits. The interpolator keeps one
  // digit of every tap per register and the regeneration two digits.
  logic [TAP_PART-1:0]  tap_digit [4][2][4];
  logic [TONE_PART-1:0] tone_digits [4][2][4];
  logic [TAP_PART-1:0]  tap_digit_q [4][2][4];
  logic [TONE_PART-1:0] tone_digits_q [4][2][4];
  logic                 clk_stage1;

  for (genvar k = 0; k < 4; k++) begin : g_interpolate
    for (genvar c = 0; c < 2; c++) begin : g_part
      for (genvar j = 0; j < 4; j++) begin : g_digit
        logic [3*NTAPS-1:0] triplets;

        for (genvar i = 0; i < NTAPS; i++) begin : g_tap
          if (j == 0) begin : g_first
            assign triplets[3*i +: 3] = {sample[k+i][c][1:0], 1'b0};
          end else begin : g_next
            assign triplets[3*i +: 3] = sample[k+i][c][2*j+1 -: 3];
          end
        end

        ptc_tile_booth_sum #(
          .MULT_WIDTH (10),
          .DIGITS     (1),
          .PRODUCTS   (NTAPS),
          .SUM_WIDTH  (TAP_PART)
        ) u_sum (
          .multiplicand (coef_q),
          .multiplier   (triplets),
          .sum          (tap_digit[k][c][j])
        );
      end
    end
  end

  // re = q_re * r_re - q_im * r_im, im = q_re * r_im + q_im * r_re
  for (genvar k = 0; k < 4; k++) begin : g_regenerate
    for (genvar g = 0; g < 4; g++) begin : g_digits
      logic [4:0] slice_re;
      logic [4:0] slice_im;

      if (g == 0) begin : g_first
        assign slice_re = {tone[0][3:0], 1'b0};
        assign slice_im = {tone[1][3:0], 1'b0};
      end else begin : g_next
        assign slice_re = tone[0][4*g+3 -: 5];
        assign slice_im = tone[1][4*g+3 -: 5];
      end

      ptc_tile_booth_sum #(
        .MULT_WIDTH (12),
        .DIGITS     (2),
        .PRODUCTS   (2),
        .SUM_WIDTH  (TONE_PART),
        .SUBTRACT   (2)
      ) u_real (
        .multiplicand ({rotation_im[k], rotation_re[k]}),
        .multiplier   ({slice_im, slice_re}),
        .sum          (tone_digits[k][0][g])
      );

      ptc_tile_booth_sum #(
        .MULT_WIDTH (12),
        .DIGITS     (2),
        .PRODUCTS   (2),
        .SUM_WIDTH  (TONE_PART)
      ) u_imag (
        .multiplicand ({rotation_re[k], rotation_im[k]}),
        .multiplier   ({slice_im, slice_re}),
        .sum          (tone_digits[k][1][g])
      );
    end
  end

  ptc_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (window_accept),
    .scan_en   (scan_en),
    .gated_clk (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < 4; j++) begin
          tap_digit_q[k][c][j]   <= tap_digit[k][c][j];
          tone_digits_q[k][c][j] <= tone_digits[k][c][j];
        end
      end
    end
  end

  // ====================================================================
  // Stage 2: interpolated samples, tone products
  // ====================================================================

  logic signed [SUM_WIDTH-1:0]    interpolated [4][2];
  logic signed [TONE_FULL-1:0]    tone_full [4][2];
  logic signed [SUM_WIDTH-1:0]    interpolated_q [4][2];
  logic signed [TONE_REDUCED-1:0] tone_reduced_q [4][2];
  logic                           clk_stage2;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        interpolated[k][c] = '0;
        tone_full[k][c]    = '0;
        for (int j = 0; j < 4; j++) begin
          interpolated[k][c] = interpolated[k][c] + (SUM_WIDTH'($signed(tap_digit_q[k][c][j])) <<< (2 * j));
          tone_full[k][c]    = tone_full[k][c] + (TONE_FULL'($signed(tone_digits_q[k][c][j])) <<< (4 * j));
        end
      end
    end
  end

  ptc_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clk_stage2)
  );

  // Only the rounding bit and a sticky bit of the tone fraction are kept.
  always_ff @(posedge clk_stage2) begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        interpolated_q[k][c] <= interpolated[k][c];
        tone_reduced_q[k][c] <= {tone_full[k][c][TONE_FULL-1:9], |tone_full[k][c][8:0]};
      end
    end
  end

  // ====================================================================
  // Stage 3: interpolated sample minus tone
  // ====================================================================

  logic signed [TONE_WIDTH-1:0] tone_rounded [4][2];
  logic signed [DIFF_WIDTH-1:0] difference_q [4][2];
  logic                         clk_stage3;

  for (genvar k = 0; k < 4; k++) begin : g_tone_round
    for (genvar c = 0; c < 2; c++) begin : g_part
      ptc_round_even #(
        .IN_WIDTH (TONE_REDUCED),
        .SHIFT    (2)
      ) u_round (
        .value   (tone_reduced_q[k][c]),
        .rounded (tone_rounded[k][c])
      );
    end
  end

  ptc_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        difference_q[k][c] <= DIFF_WIDTH'(interpolated_q[k][c]) - DIFF_WIDTH'(tone_rounded[k][c]);
      end
    end
  end

  // ====================================================================
  // Stage 4: round, saturate, output
  // ====================================================================

  logic [63:0] corrected;
  logic        clk_output;

  for (genvar k = 0; k < 4; k++) begin : g_output
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic signed [SHIFT_WIDTH-1:0] shifted;

      ptc_round_even #(
        .IN_WIDTH (DIFF_WIDTH),
        .SHIFT    (8)
      ) u_round (
        .value   (difference_q[k][c]),
        .rounded (shifted)
      );

      ptc_saturate #(
        .IN_WIDTH  (SHIFT_WIDTH),
        .OUT_WIDTH (8)
      ) u_saturate (
        .value     (shifted),
        .saturated (corrected[16*k+8*c+7:16*k+8*c])
      );
    end
  end

  // The gate also opens after the last valid output and during reset, so
  // that out_data is 0 whenever out_valid is 0, from any start state.
  ptc_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (valid_3 | out_valid | ~rst_q),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (valid_3 && rst_q) begin
      out_data <= corrected;
    end else begin
      out_data <= '0;
    end
  end

  // ====================================================================
  // Stage 5: gradient partial products
  // ====================================================================

  // re = o_re * r_re + o_im * r_im, im = o_im * r_re - o_re * r_im
  logic [GRAD_PART-1:0] grad_digits [4][2][2];
  logic [GRAD_PART-1:0] grad_digits_q [4][2][2];
  logic                 clk_stage5;

  for (genvar k = 0; k < 4; k++) begin : g_gradient
    for (genvar h = 0; h < 2; h++) begin : g_digits
      logic [4:0] slice_re;
      logic [4:0] slice_im;

      if (h == 0) begin : g_first
        assign slice_re = {out_data[16*k+3:16*k], 1'b0};
        assign slice_im = {out_data[16*k+11:16*k+8], 1'b0};
      end else begin : g_next
        assign slice_re = out_data[16*k+7:16*k+3];
        assign slice_im = out_data[16*k+15:16*k+11];
      end

      ptc_tile_booth_sum #(
        .MULT_WIDTH (12),
        .DIGITS     (2),
        .PRODUCTS   (2),
        .SUM_WIDTH  (GRAD_PART)
      ) u_real (
        .multiplicand ({gradient_im[k], gradient_re[k]}),
        .multiplier   ({slice_im, slice_re}),
        .sum          (grad_digits[k][0][h])
      );

      ptc_tile_booth_sum #(
        .MULT_WIDTH (12),
        .DIGITS     (2),
        .PRODUCTS   (2),
        .SUM_WIDTH  (GRAD_PART),
        .SUBTRACT   (2)
      ) u_imag (
        .multiplicand ({gradient_im[k], gradient_re[k]}),
        .multiplier   ({slice_re, slice_im}),
        .sum          (grad_digits[k][1][h])
      );
    end
  end

  ptc_clock_gate u_gate_stage5 (
    .clk       (clk),
    .enable    (out_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage5)
  );

  always_ff @(posedge clk_stage5) begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        for (int h = 0; h < 2; h++) begin
          grad_digits_q[k][c][h] <= grad_digits[k][c][h];
        end
      end
    end
  end

  // ====================================================================
  // Stage 6: gradient sum, output
  // ====================================================================

  logic signed [GRAD_WIDTH-1:0] grad_sum [2];
  logic                         clk_gradient;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      grad_sum[c] = '0;
      for (int k = 0; k < 4; k++) begin
        for (int h = 0; h < 2; h++) begin
          grad_sum[c] = grad_sum[c] + (GRAD_WIDTH'($signed(grad_digits_q[k][c][h])) <<< (4 * h));
        end
      end
    end
  end

  ptc_clock_gate u_gate_gradient (
    .clk       (clk),
    .enable    (valid_5 | grad_valid | ~rst_q),
    .scan_en   (scan_en),
    .gated_clk (clk_gradient)
  );

  always_ff @(posedge clk_gradient) begin
    if (valid_5 && rst_q) begin
      grad <= {grad_sum[1], grad_sum[0]};
    end else begin
      grad <= '0;
    end
  end

  // ====================================================================
  // Scan
  // ====================================================================

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
