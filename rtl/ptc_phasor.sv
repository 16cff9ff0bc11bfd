// ======================================================================
// ptc_phasor.sv : phase line and weighted tone phasor
// ======================================================================

module ptc_phasor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] nco_phase,
  input  logic [6:0]  phase_delay,
  input  logic [31:0] weight,
  output logic [31:0] phasor,
  output logic [23:0] table_phasor
);

  // ------------------------------------------------------------------
  // Write pointer
  // ------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic       wrapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      wrapped       <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      if (write_pointer == 7'd127) begin
        wrapped <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Phase line
  // ------------------------------------------------------------------

  logic [9:0] line [128];

  // Each entry has its own clock gate, which replaces 1280 hold multiplexers
  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    logic       entry_clk;
    logic [9:0] stored;

    ptc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_pointer == 7'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= nco_phase[23:14];
    end

    assign line[entry] = stored;
  end

  // ------------------------------------------------------------------
  // Carried phase (m-5)
  // ------------------------------------------------------------------

  logic [6:0] read_pointer;
  logic       read_written;
  logic [9:0] carried_phase;

  // An entry not yet written since reset reads as phase 0, so that the
  // phasor after reset does not depend on the line's old contents.
  assign read_pointer = write_pointer - phase_delay;
  assign read_written = wrapped | (write_pointer >= phase_delay);

  always_ff @(posedge clk) begin
    if (read_written) begin
      carried_phase <= line[read_pointer];
    end else begin
      carried_phase <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Table phasor (m-4)
  // ------------------------------------------------------------------

  logic signed [11:0] table_re;
  logic signed [11:0] table_im;

  ptc_sincos u_table (
    .clk    (clk),
    .phase  (carried_phase),
    .cosine (table_re),
    .sine   (table_im)
  );

  assign table_phasor = {table_im, table_re};

  // ------------------------------------------------------------------
  // Weight times phasor, carry-save products (m-3)
  // ------------------------------------------------------------------

  // Four products, so that the Booth encoders take the table registers
  // directly. A pre-add of P_re and P_im would sit in series with them.
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic [27:0]        real_real_sum;
  logic [27:0]        real_real_carry;
  logic [27:0]        imag_imag_sum;
  logic [27:0]        imag_imag_carry;
  logic [27:0]        real_imag_sum;
  logic [27:0]        real_imag_carry;
  logic [27:0]        imag_real_sum;
  logic [27:0]        imag_real_carry;

  assign weight_re = weight[15:0];
  assign weight_im = weight[31:16];

  // w_re * P_re
  ptc_east_product #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (28)
  ) u_real_real (
    .multiplicand (weight_re),
    .multiplier   (table_re),
    .sum          (real_real_sum),
    .carry        (real_real_carry)
  );

  // -(w_im * P_im)
  ptc_east_product #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (28),
    .NEGATE             (1)
  ) u_imag_imag (
    .multiplicand (weight_im),
    .multiplier   (table_im),
    .sum          (imag_imag_sum),
    .carry        (imag_imag_carry)
  );

  // w_re * P_im
  ptc_east_product #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (28)
  ) u_real_imag (
    .multiplicand (weight_re),
    .multiplier   (table_im),
    .sum          (real_imag_sum),
    .carry        (real_imag_carry)
  );

  // w_im * P_re
  ptc_east_product #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (28)
  ) u_imag_real (
    .multiplicand (weight_im),
    .multiplier   (table_re),
    .sum          (imag_real_sum),
    .carry        (imag_real_carry)
  );

  logic [27:0] partial_real_real [2];
  logic [27:0] partial_imag_imag [2];
  logic [27:0] partial_real_imag [2];
  logic [27:0] partial_imag_real [2];

  always_ff @(posedge clk) begin
    partial_real_real[0] <= real_real_sum;
    partial_real_real[1] <= real_real_carry;
    partial_imag_imag[0] <= imag_imag_sum;
    partial_imag_imag[1] <= imag_imag_carry;
    partial_real_imag[0] <= real_imag_sum;
    partial_real_imag[1] <= real_imag_carry;
    partial_imag_real[0] <= imag_real_sum;
    partial_imag_real[1] <= imag_real_carry;
  end

  // ------------------------------------------------------------------
  // Complex sums (m-2)
  // ------------------------------------------------------------------

  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= partial_real_real[0] + partial_real_real[1] + partial_imag_imag[0] + partial_imag_imag[1];
    sum_im <= partial_real_imag[0] + partial_real_imag[1] + partial_imag_real[0] + partial_imag_real[1];
  end

  // ------------------------------------------------------------------
  // Weighted phasor q (m-1)
  // ------------------------------------------------------------------

  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;
  logic signed [15:0] clamped_re;
  logic signed [15:0] clamped_im;

  ptc_round_even #(
    .IN_WIDTH (28),
    .SHIFT    (10)
  ) u_round_re (
    .value   (sum_re),
    .rounded (rounded_re)
  );

  ptc_round_even #(
    .IN_WIDTH (28),
    .SHIFT    (10)
  ) u_round_im (
    .value   (sum_im),
    .rounded (rounded_im)
  );

  ptc_saturate #(
    .IN_WIDTH  (19),
    .OUT_WIDTH (16)
  ) u_sat_re (
    .value     (rounded_re),
    .saturated (clamped_re)
  );

  ptc_saturate #(
    .IN_WIDTH  (19),
    .OUT_WIDTH (16)
  ) u_sat_im (
    .value     (rounded_im),
    .saturated (clamped_im)
  );

  always_ff @(posedge clk) begin
    phasor <= {clamped_im, clamped_re};
  end

endmodule
