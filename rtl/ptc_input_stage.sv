// ======================================================================
// ptc_input_stage.sv : input register for samples and valid
// ======================================================================

module ptc_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         din_valid,
  input  logic [511:0] din,
  output logic         in_valid,
  output logic [511:0] in_data
);

  logic data_clk;

  // valid, ignored in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= din_valid;
    end
  end

  // samples, loaded on valid only
  ptc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (din_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data <= din;
  end

endmodule
