// ======================================================================
// ptc_sincos.sv : quarter-wave sine and cosine table
// ======================================================================

module ptc_sincos (
  input  logic               clk,
  input  logic [9:0]         phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // ------------------------------------------------------------------
  // Quarter-wave contents
  // ------------------------------------------------------------------

  // Entry i is round(1024 * sin(pi * (2i + 1) / 1024)). The sine is
  // summed as a Taylor series in 2^-30 fixed point. Its error stays below
  // 1e-5 of an LSB, while the nearest entry lies 0.0027 LSB from a tie.
  localparam longint PI_FIXED = 64'd3373259426;

  function automatic logic [256*11-1:0] quarter_table();
    logic [256*11-1:0] contents;
    longint            angle;
    longint            term;
    longint            total;
    longint            entry;
    longint            divisor;

    // The divisor is held in a longint because Icarus divides a longint by
    // an int expression wrongly while it elaborates.
    contents = '0;
    for (int index = 0; index < 256; index++) begin
      angle   = (PI_FIXED * (2 * index + 1)) >>> 10;
      term    = angle;
      total   = angle;
      for (int order = 1; order <= 8; order++) begin
        divisor = (2 * order) * (2 * order + 1);
        term    = (((term * angle) >>> 30) * angle) >>> 30;
        term    = -term / divisor;
        total   = total + term;
      end
      entry   = (1024 * total + (64'sd1 <<< 29)) >>> 30;
      contents[index*11 +: 11] = entry[10:0];
    end
    return contents;
  endfunction

  localparam logic [256*11-1:0] QUARTER = quarter_table();

  // ------------------------------------------------------------------
  // Quadrant folding
  // ------------------------------------------------------------------

  logic [7:0]         sine_index;
  logic [7:0]         cosine_index;
  logic [10:0]        sine_magnitude;
  logic [10:0]        cosine_magnitude;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [11:0] sine_value;
  logic signed [11:0] cosine_value;

  assign sine_index      = phase[8] ? ~phase[7:0] : phase[7:0];
  assign cosine_index    = phase[8] ? phase[7:0] : ~phase[7:0];
  assign sine_negative   = phase[9];
  assign cosine_negative = phase[9] ^ phase[8];

  assign sine_magnitude   = QUARTER[sine_index*11 +: 11];
  assign cosine_magnitude = QUARTER[cosine_index*11 +: 11];

  // Negation copies the bits up to the lowest one and inverts the bits
  // above it, which takes an OR tree instead of an incrementer
  logic [11:0] sine_below;
  logic [11:0] cosine_below;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_below
    if (bit_index == 0) begin : g_first
      assign sine_below[bit_index]   = 1'b0;
      assign cosine_below[bit_index] = 1'b0;
    end else begin : g_rest
      assign sine_below[bit_index]   = |sine_magnitude[bit_index-1:0];
      assign cosine_below[bit_index] = |cosine_magnitude[bit_index-1:0];
    end
  end

  assign sine_value   = {1'b0, sine_magnitude} ^ ({12{sine_negative}} & sine_below);
  assign cosine_value = {1'b0, cosine_magnitude} ^ ({12{cosine_negative}} & cosine_below);

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sine   <= sine_value;
    cosine <= cosine_value;
  end

endmodule
