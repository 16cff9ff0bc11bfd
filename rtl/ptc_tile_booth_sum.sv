// ======================================================================
// ptc_tile_booth_sum.sv : sum of radix-4 Booth partial products
// ======================================================================

module ptc_tile_booth_sum #(
  parameter int MULT_WIDTH = 12,
  parameter int DIGITS     = 2,
  parameter int PRODUCTS   = 2,
  parameter int SUM_WIDTH  = 17,
  parameter int SUBTRACT   = 0
) (
  input  logic [PRODUCTS*MULT_WIDTH-1:0]   multiplicand,
  input  logic [PRODUCTS*(2*DIGITS+1)-1:0] multiplier,
  output logic [SUM_WIDTH-1:0]             sum
);

  localparam int ROW_WIDTH = MULT_WIDTH + 1;
  localparam int SLICE     = 2 * DIGITS + 1;

  // Every row enters with its sign bit inverted, and the weight that this
  // drops is taken back here in one constant, so no row is sign-extended.
  function automatic logic [SUM_WIDTH-1:0] row_offset();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int d = 0; d < DIGITS; d++) begin
        total = total - (SUM_WIDTH'(1) << (MULT_WIDTH + 2 * d));
      end
    end
    return total;
  endfunction

  localparam logic [SUM_WIDTH-1:0] OFFSET = row_offset();

  always_comb begin
    logic [2:0]           triplet;
    logic                 one;
    logic                 two;
    logic                 negate;
    logic [ROW_WIDTH-1:0] extended;
    logic [ROW_WIDTH-1:0] row;

    sum = OFFSET;
    for (int p = 0; p < PRODUCTS; p++) begin
      extended = {multiplicand[p*MULT_WIDTH+MULT_WIDTH-1], multiplicand[p*MULT_WIDTH +: MULT_WIDTH]};
      for (int d = 0; d < DIGITS; d++) begin
        // digit decode
        triplet = multiplier[p*SLICE+2*d +: 3];
        one     = triplet[0] ^ triplet[1];
        two     = (triplet[2] ^ triplet[1]) & ~(triplet[1] ^ triplet[0]);
        negate  = triplet[2] ^ SUBTRACT[p];

        // row and its carry-in
        row = (({ROW_WIDTH{one}} & extended) | ({ROW_WIDTH{two}} & (extended << 1))) ^ {ROW_WIDTH{negate}};
        sum = sum + (SUM_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * d)) + (SUM_WIDTH'(negate) << (2 * d));
      end
    end
  end

endmodule
