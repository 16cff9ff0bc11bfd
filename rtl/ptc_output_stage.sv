// ======================================================================
// ptc_output_stage.sv : output register for the tile results
// ======================================================================

module ptc_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   tile_valid,
  input  logic [511:0] tile_data,
  output logic         dout_valid,
  output logic [511:0] dout
);

  logic all_valid;
  logic out_enable;
  logic load_enable;
  logic dout_clk;

  assign all_valid  = &tile_valid;
  assign out_enable = rst_n & all_valid;

  // Load on a valid vector, and once more to clear dout after it. Reset
  // also loads, so that dout is 0 from reset on.
  assign load_enable = out_enable | dout_valid | ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= all_valid;
    end
  end

  ptc_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  // The tiles zero their own outputs when not valid, and all eight share
  // one window valid, enable and reset. The data is therefore gated by
  // reset only, which keeps the eight-way valid off the 512 data bits.
  always_ff @(posedge dout_clk) begin
    dout <= rst_n ? tile_data : '0;
  end

endmodule
