// ======================================================================
// ptc_feeder.sv : bank select and window register for the tiles
// ======================================================================

module ptc_feeder #(
  parameter int NTAPS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        rd_valid,
  input  logic                        rd_bank,
  input  logic [511:0]                bank0_data,
  input  logic [511:0]                bank1_data,
  output logic                        win_valid,
  output logic [16*(NTAPS+31)-1:0]    window
);

  localparam int HISTORY_BITS = 16 * (NTAPS - 1);

  logic [511:0]            selected;
  logic [HISTORY_BITS-1:0] history;
  logic                    window_clk;

  // bank select
  assign selected = rd_bank ? bank1_data : bank0_data;

  // The history is the tail of the window now held, which is the
  // previous vector read. It is zero when that vector was not valid.
  assign history = win_valid ? window[16*32 +: HISTORY_BITS] : '0;

  // window valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= rd_valid;
    end
  end

  // window samples, loaded on valid only
  ptc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {selected, history};
  end

endmodule
