// ======================================================================
// ptc_pkg.sv : Lagrange coefficient constants
// ======================================================================

package ptc_pkg;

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

endpackage
