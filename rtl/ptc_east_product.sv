// ======================================================================
// ptc_east_product.sv : signed Booth product in carry-save form
// ======================================================================

module ptc_east_product #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 12,
  parameter int WIDTH              = 28,
  parameter int NEGATE             = 0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int XW     = MULTIPLICAND_WIDTH;
  localparam int YW     = MULTIPLIER_WIDTH;
  localparam int DIGITS = (YW + 1) / 2;
  localparam int ROWS   = DIGITS + 2 + NEGATE;

  // ------------------------------------------------------------------
  // Sign offset
  // ------------------------------------------------------------------

  // Every row enters with its sign bit inverted instead of sign-extended.
  // The weight this drops is taken back by one constant row.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;

    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (XW + 2 * digit));
    end
    if (NEGATE != 0) begin
      total = total - (WIDTH'(1) << (YW - 1));
    end
    return total;
  endfunction

  // ------------------------------------------------------------------
  // Radix-4 Booth rows
  // ------------------------------------------------------------------

  // A negated product uses the inverted multiplicand (-x - 1) and adds
  // the multiplier back as one more row.
  logic [XW-1:0]         operand;
  logic [XW:0]           single;
  logic [XW:0]           double;
  logic [2*DIGITS:0]     recoded;
  logic [WIDTH-1:0]      negate_bits;
  logic [ROWS*WIDTH-1:0] rows;

  if (NEGATE != 0) begin : g_inverted
    assign operand = ~multiplicand;
  end else begin : g_plain
    assign operand = multiplicand;
  end

  assign single  = {operand[XW-1], operand};
  assign double  = {operand, 1'b0};
  assign recoded = {(2*DIGITS)'(signed'(multiplier)), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        negative;
    logic [XW:0] magnitude;
    logic [XW:0] row;

    assign triplet   = recoded[2*digit +: 3];
    assign one       = triplet[1] ^ triplet[0];
    assign two       = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative  = triplet[2];
    assign magnitude = ({(XW+1){one}} & single) | ({(XW+1){two}} & double);
    assign row       = magnitude ^ {(XW+1){negative}};

    assign rows[WIDTH*digit +: WIDTH] = WIDTH'({~row[XW], row[XW-1:0]}) << (2 * digit);
    assign negate_bits[2*digit]       = negative;

    if (2 * digit + 1 < WIDTH) begin : g_gap
      assign negate_bits[2*digit+1] = 1'b0;
    end
  end

  if (2 * DIGITS < WIDTH) begin : g_negate_top
    assign negate_bits[WIDTH-1:2*DIGITS] = '0;
  end

  // the +1 of every negative row, then the sign offset
  assign rows[WIDTH*DIGITS +: WIDTH]     = negate_bits;
  assign rows[WIDTH*(DIGITS+1) +: WIDTH] = sign_offset();

  if (NEGATE != 0) begin : g_restore
    assign rows[WIDTH*(DIGITS+2) +: WIDTH] = WIDTH'({~multiplier[YW-1], multiplier[YW-2:0]});
  end

  // ------------------------------------------------------------------
  // Reduction
  // ------------------------------------------------------------------

  ptc_east_csa #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_csa (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
