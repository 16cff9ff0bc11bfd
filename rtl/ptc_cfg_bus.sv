// ======================================================================
// ptc_cfg_bus.sv : configuration bus to the tiles with resend
// ======================================================================

module ptc_cfg_bus (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         request_toggle,
  input  logic         request_apply,
  input  logic [5:0]   request_entry,
  input  logic [23:0]  cfg_entry,
  output logic         cfg_we,
  output logic         cfg_apply,
  output logic [5:0]   cfg_addr,
  output logic [23:0]  cfg_data,
  output logic         cfg_request,
  output logic [5:0]   cfg_index,
  output logic         resend_busy,
  output logic         commit_busy
);

  localparam logic [5:0] LAST_ENTRY = 6'd32;
  localparam logic [5:0] APPLY_STEP = 6'd33;

  logic        reset_hold;
  logic        toggle_seen;
  logic        request;
  logic        pending_valid;
  logic        pending_apply;
  logic [5:0]  pending_entry;
  logic [23:0] pending_data;
  logic [5:0]  resend_index;
  logic        next_we;
  logic        next_apply;

  // either reset restarts the resend
  assign reset_hold = ~rst_core_n | ~rst_axi_n;

  // ------------------------------------------------------------------
  // Requests from the register file
  // ------------------------------------------------------------------

  // The register file toggles request_toggle at the aclk edge of each
  // request. The toggle differs from its copy for exactly one clk cycle.
  always_ff @(posedge clk) begin
    toggle_seen <= request_toggle;
  end

  assign request = (request_toggle ^ toggle_seen) & ~resend_busy & ~reset_hold;

  always_ff @(posedge clk) begin
    if (reset_hold) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= request;
    end
  end

  // the entry is read from the register file in the request cycle
  always_ff @(posedge clk) begin
    pending_apply <= request_apply;
    pending_entry <= request_entry;
    pending_data  <= cfg_entry;
  end

  assign cfg_request = request;

  // ------------------------------------------------------------------
  // Resend after reset
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_hold) begin
      resend_index <= 6'd0;
      resend_busy  <= 1'b1;
    end else if (resend_busy) begin
      resend_index <= resend_index + 6'd1;
      resend_busy  <= (resend_index != APPLY_STEP);
    end
  end

  // ------------------------------------------------------------------
  // Bus register
  // ------------------------------------------------------------------

  assign cfg_index = resend_busy ? resend_index : request_entry;

  always_comb begin
    if (resend_busy) begin
      next_we    = (resend_index <= LAST_ENTRY);
      next_apply = (resend_index == APPLY_STEP);
    end else begin
      next_we    = pending_valid & ~pending_apply;
      next_apply = pending_valid & pending_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_hold) begin
      cfg_we    <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      cfg_we    <= next_we;
      cfg_apply <= next_apply;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= resend_busy ? resend_index : pending_entry;
    cfg_data <= resend_busy ? cfg_entry : pending_data;
  end

  // commit in flight, up to the bus register
  assign commit_busy = (request & request_apply) | (pending_valid & pending_apply) | cfg_apply;

endmodule
