// ======================================================================
// ptc_config.sv : running configuration fields on the core clock
// ======================================================================

module ptc_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apply,
  input  logic        commit_busy,
  input  logic [2:0]  shadow_ctrl,
  input  logic [6:0]  shadow_delay,
  input  logic [23:0] shadow_step,
  input  logic [4:0]  shadow_kp,
  input  logic [4:0]  shadow_ki,
  input  logic [15:0] shadow_tau_gain,
  input  logic [3:0]  shadow_lms_step,
  output logic        enable,
  output logic        track_en,
  output logic        lms_en,
  output logic [6:0]  delay,
  output logic [23:0] step,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [15:0] tau_gain,
  output logic [3:0]  lms_step,
  output logic        commit_waiting
);

  logic apply_q;
  logic field_enable;
  logic field_clk;

  // apply stage, level with the tile input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= apply;
    end
  end

  assign commit_waiting = commit_busy | apply_q;

  // running fields
  assign field_enable = apply_q | ~rst_n;

  ptc_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (field_enable),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      enable   <= 1'b0;
      track_en <= 1'b0;
      lms_en   <= 1'b0;
      delay    <= 7'd13;
      step     <= 24'd0;
      kp       <= 5'd31;
      ki       <= 5'd31;
      tau_gain <= 16'd0;
      lms_step <= 4'd15;
    end else begin
      enable   <= shadow_ctrl[0];
      track_en <= shadow_ctrl[1];
      lms_en   <= shadow_ctrl[2];
      delay    <= shadow_delay;
      step     <= shadow_step;
      kp       <= shadow_kp;
      ki       <= shadow_ki;
      tau_gain <= shadow_tau_gain;
      lms_step <= shadow_lms_step;
    end
  end

endmodule
