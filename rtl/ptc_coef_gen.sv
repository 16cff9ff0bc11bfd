// ======================================================================
// ptc_coef_gen.sv : Lagrange coefficients from the fractional delay
// ======================================================================

module ptc_coef_gen #(
  parameter int NTAPS = 3
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic signed [9:0]     tau,
  output logic [10*NTAPS-1:0]   coef
);

  // ------------------------------------------------------------------
  // Lagrange constants
  // ------------------------------------------------------------------

  // The constants live in the module rather than a package, so the file
  // compiles in any order. Icarus needs a package ahead of its users.

  // one row of constants, power 0 in the low 16 bits
  function automatic logic [79:0] lagrange_row(int a0, int a1, int a2, int a3, int a4);
    return {16'(a4), 16'(a3), 16'(a2), 16'(a1), 16'(a0)};
  endfunction

  // Lagrange polynomial coefficients in tau, times 4096, for tap and power
  function automatic int lagrange_constant(int ntaps, int tap, int power);
    logic [79:0]        row;
    logic signed [15:0] value;

    case (ntaps)
      3: begin
        case (tap)
          0:       row = lagrange_row(0,     -2048,  2048,     0,     0);
          1:       row = lagrange_row(4096,      0, -4096,     0,     0);
          default: row = lagrange_row(0,      2048,  2048,     0,     0);
        endcase
      end
      4: begin
        case (tap)
          0:       row = lagrange_row(-256,    171,  1024,  -683,     0);
          1:       row = lagrange_row(2304,  -4608, -1024,  2048,     0);
          2:       row = lagrange_row(2304,   4608, -1024, -2048,     0);
          default: row = lagrange_row(-256,   -171,  1024,   683,     0);
        endcase
      end
      default: begin
        case (tap)
          0:       row = lagrange_row(0,       341,  -171,  -341,   171);
          1:       row = lagrange_row(0,     -2731,  2731,   683,  -683);
          2:       row = lagrange_row(4096,      0, -5120,     0,  1024);
          3:       row = lagrange_row(0,      2731,  2731,  -683,  -683);
          default: row = lagrange_row(0,      -341,  -171,   341,   171);
        endcase
      end
    endcase
    value = row[16*power +: 16];
    return int'(value);
  endfunction

  // ------------------------------------------------------------------
  // Square partial products (v+9)
  // ------------------------------------------------------------------

  logic signed [9:0]  tau_1;
  logic signed [14:0] square_low;
  logic signed [14:0] square_high;

  always_ff @(posedge clk) begin
    tau_1       <= tau;
    square_low  <= tau * signed'({1'b0, tau[4:0]});
    square_high <= tau * signed'(tau[9:5]);
  end

  // ------------------------------------------------------------------
  // Second power (v+10)
  // ------------------------------------------------------------------

  logic signed [19:0] square_full;
  logic signed [10:0] square_rounded;
  logic signed [9:0]  power_2;
  logic signed [9:0]  tau_2;

  assign square_full = (20'(square_high) <<< 5) + 20'(square_low);

  ptc_round_even #(
    .IN_WIDTH (20),
    .SHIFT    (10)
  ) u_square_round (
    .value   (square_full),
    .rounded (square_rounded)
  );

  always_ff @(posedge clk) begin
    power_2 <= square_rounded[9:0];
    tau_2   <= tau_1;
  end

  // ------------------------------------------------------------------
  // Third and fourth power partial products (v+11)
  // ------------------------------------------------------------------

  logic signed [13:0] cube_low;
  logic signed [13:0] cube_high;
  logic signed [13:0] fourth_low;
  logic signed [12:0] fourth_high;
  logic signed [9:0]  power_2_held;
  logic signed [9:0]  tau_3;

  // T2 is never negative, so both of its halves are unsigned
  always_ff @(posedge clk) begin
    cube_low     <= power_2 * signed'({1'b0, tau_2[4:0]});
    cube_high    <= power_2 * signed'(tau_2[9:5]);
    fourth_low   <= power_2 * signed'({1'b0, power_2[4:0]});
    fourth_high  <= power_2 * signed'({1'b0, power_2[9:5]});
    power_2_held <= power_2;
    tau_3        <= tau_2;
  end

  // ------------------------------------------------------------------
  // Third and fourth powers (v+12)
  // ------------------------------------------------------------------

  logic signed [18:0] cube_full;
  logic signed [17:0] fourth_full;
  logic signed [9:0]  cube_rounded;
  logic signed [8:0]  fourth_rounded;
  logic signed [8:0]  power_3;
  logic signed [7:0]  power_4;

  assign cube_full   = (19'(cube_high) <<< 5) + 19'(cube_low);
  assign fourth_full = (18'(fourth_high) <<< 5) + 18'(fourth_low);

  ptc_round_even #(
    .IN_WIDTH (19),
    .SHIFT    (10)
  ) u_cube_round (
    .value   (cube_full),
    .rounded (cube_rounded)
  );

  ptc_round_even #(
    .IN_WIDTH (18),
    .SHIFT    (10)
  ) u_fourth_round (
    .value   (fourth_full),
    .rounded (fourth_rounded)
  );

  always_ff @(posedge clk) begin
    power_3 <= cube_rounded[8:0];
    power_4 <= fourth_rounded[7:0];
  end

  // ------------------------------------------------------------------
  // Polynomial sums per tap pair (v+12 to v+15)
  // ------------------------------------------------------------------

  // Tap N-1-i is tap i at -tau, so a pair shares its even and odd sums
  // and differs only in the sign of the odd one. A middle tap has no
  // odd part.
  localparam int PAIRS = (NTAPS + 1) / 2;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int A0     = lagrange_constant(NTAPS, pair, 0);
    localparam int A1     = lagrange_constant(NTAPS, pair, 1);
    localparam int A2     = lagrange_constant(NTAPS, pair, 2);
    localparam int A3     = lagrange_constant(NTAPS, pair, 3);
    localparam int A4     = lagrange_constant(NTAPS, pair, 4);
    localparam int MIRROR = NTAPS - 1 - pair;

    logic signed [23:0] even_2;
    logic signed [23:0] even_3;
    logic signed [23:0] odd_2;
    logic signed [23:0] odd_3;

    always_ff @(posedge clk) begin
      even_2 <= 24'(A0 * 1024) + 24'(A2) * 24'(power_2_held);
      odd_2  <= 24'(A1) * 24'(tau_3);
      even_3 <= even_2 + 24'(A4) * 24'(power_4);
      odd_3  <= odd_2 + 24'(A3) * 24'(power_3);
    end

    ptc_coef_gen_tap u_tap (
      .clk   (clk),
      .total (25'(even_3) + 25'(odd_3)),
      .coef  (coef[10*pair +: 10])
    );

    if (MIRROR != pair) begin : g_mirror
      ptc_coef_gen_tap u_tap (
        .clk   (clk),
        .total (25'(even_3) - 25'(odd_3)),
        .coef  (coef[10*MIRROR +: 10])
      );
    end
  end

endmodule
