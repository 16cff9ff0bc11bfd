// ======================================================================
// ptc_tracker.sv : pilot-tone phase tracker and fractional delay
// ======================================================================

module ptc_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [15:0]        sample_a,
  input  logic [15:0]        sample_b,
  input  logic [23:0]        nco_step,
  input  logic [23:0]        tap_step,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic signed [15:0] tau_gain,
  input  logic               track_loop,
  input  logic               track_tau,
  output logic signed [9:0]  tau,
  output logic [23:0]        nco_phase,
  output logic signed [23:0] integral
);

  // ------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------

  logic tap_valid;
  logic table_valid;
  logic partial_valid;
  logic product_valid;
  logic detector_valid;
  logic filter_valid;
  logic tau_product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid         <= 1'b0;
      table_valid       <= 1'b0;
      partial_valid     <= 1'b0;
      product_valid     <= 1'b0;
      detector_valid    <= 1'b0;
      filter_valid      <= 1'b0;
      tau_product_valid <= 1'b0;
    end else begin
      tap_valid         <= in_valid;
      table_valid       <= tap_valid;
      partial_valid     <= table_valid;
      product_valid     <= partial_valid;
      detector_valid    <= product_valid;
      filter_valid      <= detector_valid;
      tau_product_valid <= filter_valid;
    end
  end

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------

  logic tap_clk;
  logic table_clk;
  logic partial_clk;
  logic product_clk;
  logic detector_clk;
  logic filter_clk;
  logic tau_product_clk;

  ptc_clock_gate u_gate_tap (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  ptc_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (tap_valid),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  ptc_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (table_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  ptc_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ptc_clock_gate u_gate_detector (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (detector_clk)
  );

  ptc_clock_gate u_gate_filter (
    .clk       (clk),
    .enable    (detector_valid),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  ptc_clock_gate u_gate_tau_product (
    .clk       (clk),
    .enable    (filter_valid),
    .scan_en   (scan_en),
    .gated_clk (tau_product_clk)
  );

  // ------------------------------------------------------------------
  // Tap register (v+1)
  // ------------------------------------------------------------------

  logic [15:0] tap_a;
  logic [15:0] tap_b;

  always_ff @(posedge tap_clk) begin
    tap_a <= sample_a;
    tap_b <= sample_b;
  end

  // ------------------------------------------------------------------
  // NCO phase
  // ------------------------------------------------------------------

  logic [23:0] nco;
  logic [23:0] loop_out;
  logic [23:0] phase_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco <= '0;
    end else begin
      nco <= nco + {nco_step[18:0], 5'b0} + loop_out;
    end
  end

  assign phase_b   = nco + {tap_step[19:0], 4'b0};
  assign nco_phase = nco;

  // ------------------------------------------------------------------
  // Table outputs (v+2)
  // ------------------------------------------------------------------

  logic signed [11:0] cos_a;
  logic signed [11:0] sin_a;
  logic signed [11:0] cos_b;
  logic signed [11:0] sin_b;
  logic [15:0]        table_a;
  logic [15:0]        table_b;

  ptc_sincos u_table_a (
    .clk    (table_clk),
    .phase  (nco[23:14]),
    .cosine (cos_a),
    .sine   (sin_a)
  );

  ptc_sincos u_table_b (
    .clk    (table_clk),
    .phase  (phase_b[23:14]),
    .cosine (cos_b),
    .sine   (sin_b)
  );

  always_ff @(posedge table_clk) begin
    table_a <= tap_a;
    table_b <= tap_b;
  end

  // ------------------------------------------------------------------
  // Mixer products, carry-save (v+3)
  // ------------------------------------------------------------------

  // Terms 0 to 3: xa_q * Pc_a, -xa_i * Ps_a, xb_q * Pc_b, -xb_i * Ps_b
  logic [7:0]  mixer_sample [4];
  logic [11:0] mixer_phasor [4];
  logic [20:0] term_sum     [4];
  logic [20:0] term_carry   [4];
  logic [20:0] partial      [8];

  assign mixer_sample[0] = table_a[15:8];
  assign mixer_sample[1] = table_a[7:0];
  assign mixer_sample[2] = table_b[15:8];
  assign mixer_sample[3] = table_b[7:0];
  assign mixer_phasor[0] = cos_a;
  assign mixer_phasor[1] = sin_a;
  assign mixer_phasor[2] = cos_b;
  assign mixer_phasor[3] = sin_b;

  for (genvar term = 0; term < 4; term++) begin : g_term
    ptc_east_product #(
      .MULTIPLICAND_WIDTH (12),
      .MULTIPLIER_WIDTH   (8),
      .WIDTH              (21),
      .NEGATE             (term % 2)
    ) u_product (
      .multiplicand (mixer_phasor[term]),
      .multiplier   (mixer_sample[term]),
      .sum          (term_sum[term]),
      .carry        (term_carry[term])
    );

    always_ff @(posedge partial_clk) begin
      partial[2*term]   <= term_sum[term];
      partial[2*term+1] <= term_carry[term];
    end
  end

  // ------------------------------------------------------------------
  // Mixer sum, carry-save (v+4)
  // ------------------------------------------------------------------

  logic [8*21-1:0] partial_rows;
  logic [20:0]     mixer_sum;
  logic [20:0]     mixer_carry;
  logic [20:0]     product [2];

  for (genvar index = 0; index < 8; index++) begin : g_partial_row
    assign partial_rows[21*index +: 21] = partial[index];
  end

  ptc_east_csa #(
    .WIDTH (21),
    .ROWS  (8)
  ) u_mixer_csa (
    .rows  (partial_rows),
    .sum   (mixer_sum),
    .carry (mixer_carry)
  );

  always_ff @(posedge product_clk) begin
    product[0] <= mixer_sum;
    product[1] <= mixer_carry;
  end

  // ------------------------------------------------------------------
  // Phase detector (v+5)
  // ------------------------------------------------------------------

  logic signed [20:0] detector;

  always_ff @(posedge detector_clk) begin
    detector <= product[0] + product[1];
  end

  // ------------------------------------------------------------------
  // Loop filter gains and delay partial products (v+6)
  // ------------------------------------------------------------------

  logic signed [23:0] proportional_next;
  logic signed [23:0] integral_step_next;
  logic               proportional_round_next;
  logic               integral_round_next;
  logic signed [23:0] proportional;
  logic signed [23:0] integral_step;
  logic               proportional_round;
  logic               integral_round;

  ptc_tracker_scale u_scale_kp (
    .detector     (detector),
    .shift        (kp),
    .scaled_floor (proportional_next),
    .round_up     (proportional_round_next)
  );

  ptc_tracker_scale u_scale_ki (
    .detector     (detector),
    .shift        (ki),
    .scaled_floor (integral_step_next),
    .round_up     (integral_round_next)
  );

  always_ff @(posedge filter_clk) begin
    proportional       <= proportional_next;
    proportional_round <= proportional_round_next;
    integral_step      <= integral_step_next;
    integral_round     <= integral_round_next;
  end

  logic [36:0] tau_sum;
  logic [36:0] tau_carry;
  logic [36:0] tau_partial [2];

  ptc_east_product #(
    .MULTIPLICAND_WIDTH (21),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (37)
  ) u_tau_product (
    .multiplicand (detector),
    .multiplier   (tau_gain),
    .sum          (tau_sum),
    .carry        (tau_carry)
  );

  always_ff @(posedge filter_clk) begin
    tau_partial[0] <= tau_sum;
    tau_partial[1] <= tau_carry;
  end

  // ------------------------------------------------------------------
  // Loop integral and loop output (v+7)
  // ------------------------------------------------------------------

  logic               loop_act;
  logic signed [23:0] integral_reg;
  logic signed [24:0] integral_sum;
  logic               integral_over;
  logic signed [23:0] integral_limit;
  logic [23:0]        loop_free;
  logic [23:0]        loop_limited;

  assign loop_act = filter_valid & track_loop;

  // I + di saturates only when both have the same sign, so the limit is
  // known from the sign bits while the sums are still forming
  assign integral_sum   = 25'(integral_reg) + 25'(integral_step) + 25'(integral_round);
  assign integral_over  = integral_sum[24] ^ integral_sum[23];
  assign integral_limit = integral_step[23] ? 24'sh800000 : 24'sh7fffff;

  // U = dp + I, formed without waiting for the saturation of I
  assign loop_free    = proportional + integral_reg + integral_step + 24'(proportional_round) + 24'(integral_round);
  assign loop_limited = proportional + integral_limit + 24'(proportional_round);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integral_reg <= '0;
      loop_out     <= '0;
    end else if (loop_act) begin
      if (integral_over) begin
        integral_reg <= integral_limit;
        loop_out     <= loop_limited;
      end else begin
        integral_reg <= integral_sum[23:0];
        loop_out     <= loop_free;
      end
    end else begin
      loop_out <= integral_reg;
    end
  end

  assign integral = integral_reg;

  // ------------------------------------------------------------------
  // Delay product (v+7)
  // ------------------------------------------------------------------

  logic signed [36:0] tau_product;

  always_ff @(posedge tau_product_clk) begin
    tau_product <= tau_partial[0] + tau_partial[1];
  end

  // ------------------------------------------------------------------
  // Fractional delay (v+8)
  // ------------------------------------------------------------------

  logic signed [24:0] tau_floor;
  logic               tau_round;
  logic               tau_high;
  logic               tau_low;
  logic signed [9:0]  tau_next;

  // sat(rhe(x, 12), 10) with the increment and the range test side by side
  assign tau_floor = tau_product[36:12];
  assign tau_round = tau_product[11] & ((|tau_product[10:0]) | tau_product[12]);
  assign tau_high  = tau_floor > 25'sd510;
  assign tau_low   = tau_floor < -25'sd512;

  always_comb begin
    if (tau_high) begin
      tau_next = 10'sd511;
    end else if (tau_low) begin
      tau_next = -10'sd512;
    end else begin
      tau_next = tau_floor[9:0] + 10'(tau_round);
    end
  end

  always_ff @(posedge clk) begin
    if (tau_product_valid && track_tau) begin
      tau <= tau_next;
    end else begin
      tau <= '0;
    end
  end

endmodule
