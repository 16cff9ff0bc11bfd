// ======================================================================
// ptc_tracker_scale.sv : loop filter gain shift, rounding left open
// ======================================================================

module ptc_tracker_scale (
  input  logic signed [20:0] detector,
  input  logic [4:0]         shift,
  output logic signed [23:0] scaled_floor,
  output logic               round_up
);

  logic signed [32:0] extended;
  logic signed [32:0] floor_part;
  logic [32:0]        below;
  logic               guard;
  logic               sticky;
  logic               fits;

  // detector * 4096, shifted right by the gain
  assign extended   = {detector, 12'b0};
  assign floor_part = extended >>> shift;

  // Round half to even on the dropped bits. The increment itself is left
  // to the adders of the next stage as a carry in.
  assign below    = (33'd1 << shift) - 33'd1;
  assign guard    = |(extended & (below ^ (below >> 1)));
  assign sticky   = |(extended & (below >> 1));
  assign round_up = guard & (sticky | floor_part[0]);

  // Only shifts below 12 can overflow, and they drop no bits, so the
  // saturated value never takes a rounding increment.
  assign fits = (floor_part[32:23] == {10{floor_part[32]}});

  always_comb begin
    if (fits) begin
      scaled_floor = floor_part[23:0];
    end else if (floor_part[32]) begin
      scaled_floor = 24'sh800000;
    end else begin
      scaled_floor = 24'sh7fffff;
    end
  end

endmodule
