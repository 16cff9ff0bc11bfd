// ======================================================================
// ptc_reset.sv : core, tile and AXI reset registers
// ======================================================================

module ptc_reset (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic rst_core_n,
  output logic rst_tile_n,
  output logic rst_axi_n
);

  logic rst_q1;
  logic rst_q2;
  logic rst_spine;
  logic arst_q;

  // core reset, two stages
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
  end

  // one spine stage towards the tiles, which register it again
  always_ff @(posedge clk) begin
    rst_spine <= rst_q2;
  end

  // AXI reset
  always_ff @(posedge aclk) begin
    arst_q <= s_axi_aresetn;
  end

  assign rst_core_n = rst_q2;
  assign rst_tile_n = rst_spine;
  assign rst_axi_n  = arst_q;

endmodule
