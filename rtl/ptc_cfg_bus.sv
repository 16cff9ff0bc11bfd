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
  input  logic         apply_taken,
  output logic         cfg_we,
  output logic [5:0]   cfg_addr,
  output logic [23:0]  cfg_data,
  output logic         apply,
  output logic         cfg_request,
  output logic [5:0]   cfg_index,
  output logic         cfg_committed,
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
  logic        resend_wait;
  logic        resend_second;
  logic        resend_send;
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

  // The committed set goes first and is applied. The pending set follows
  // only once the tiles have registered that apply, which reaches them
  // with its vector D + 4 cycles after the request, because an entry
  // written earlier would be applied in its place.
  always_ff @(posedge clk) begin
    if (reset_hold) begin
      resend_index  <= 6'd0;
      resend_busy   <= 1'b1;
      resend_wait   <= 1'b0;
      resend_second <= 1'b0;
    end else if (resend_busy) begin
      if (resend_wait) begin
        resend_wait   <= ~apply_taken;
        resend_second <= apply_taken;
      end else if (!resend_second && resend_index == APPLY_STEP) begin
        resend_wait  <= 1'b1;
        resend_index <= 6'd0;
      end else begin
        resend_index <= resend_index + 6'd1;
        resend_busy  <= ~(resend_second && resend_index == LAST_ENTRY);
      end
    end
  end

  assign resend_send   = resend_busy & ~resend_wait;
  assign cfg_committed = resend_busy & ~resend_second;

  // ------------------------------------------------------------------
  // Bus register
  // ------------------------------------------------------------------

  assign cfg_index = resend_busy ? resend_index : request_entry;

  always_comb begin
    if (resend_busy) begin
      next_we    = resend_send & (resend_index <= LAST_ENTRY);
      next_apply = resend_send & ~resend_second & (resend_index == APPLY_STEP);
    end else begin
      next_we    = pending_valid & ~pending_apply;
      next_apply = pending_valid & pending_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_hold) begin
      cfg_we <= 1'b0;
      apply  <= 1'b0;
    end else begin
      cfg_we <= next_we;
      apply  <= next_apply;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= resend_busy ? resend_index : pending_entry;
    cfg_data <= resend_busy ? cfg_entry : pending_data;
  end

  // commit in flight, up to the apply request
  assign commit_busy = (request & request_apply) | (pending_valid & pending_apply) | apply;

endmodule
