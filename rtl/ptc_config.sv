// ======================================================================
// ptc_config.sv : running configuration fields on the core clock
// ======================================================================

module ptc_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_axi_n,
  input  logic        scan_en,
  input  logic        apply,
  input  logic        apply_read,
  input  logic        commit_busy,
  input  logic [2:0]  committed_ctrl,
  input  logic [6:0]  committed_delay,
  input  logic [23:0] committed_step,
  input  logic [4:0]  committed_kp,
  input  logic [4:0]  committed_ki,
  input  logic [15:0] committed_tau_gain,
  input  logic [3:0]  committed_lms_step,
  output logic        apply_marker,
  output logic        enable,
  output logic        track_loop,
  output logic        track_tau,
  output logic        lms_en,
  output logic [6:0]  phase_delay,
  output logic [6:0]  delay,
  output logic [23:0] nco_step,
  output logic [23:0] tap_step,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [15:0] tau_gain,
  output logic [3:0]  lms_step,
  output logic        commit_waiting
);

  // Each field loads at the edge where the stage that reads it meets
  // vector n, the first vector tracked with the new STEP. The request is
  // in cycle n-3, the marker beside vector n in cycle n.
  logic        cancel;
  logic [2:1]  start_delay;
  logic [6:1]  tracker_delay;
  logic [11:0] output_delay;
  logic        apply_busy;

  // either reset drops an apply in flight
  assign cancel = ~rst_n | ~rst_axi_n;

  // ------------------------------------------------------------------
  // Apply pipelines
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (cancel) begin
      start_delay   <= '0;
      apply_marker  <= 1'b0;
      tracker_delay <= '0;
      output_delay  <= '0;
    end else begin
      start_delay   <= {start_delay[1], apply};
      apply_marker  <= start_delay[2];
      tracker_delay <= {tracker_delay[5:1], apply_marker};
      output_delay  <= {output_delay[10:0], apply_read};
    end
  end

  // from the request to the last field, the LMS one at m+11
  always_ff @(posedge clk) begin
    if (cancel) begin
      apply_busy <= 1'b0;
    end else if (apply) begin
      apply_busy <= 1'b1;
    end else if (output_delay[11]) begin
      apply_busy <= 1'b0;
    end
  end

  assign commit_waiting = commit_busy | apply_busy;

  // ------------------------------------------------------------------
  // Tracker fields
  // ------------------------------------------------------------------

  logic phase_clk;
  logic nco_clk;
  logic tap_clk;
  logic filter_clk;

  ptc_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (apply | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  ptc_clock_gate u_nco_gate (
    .clk       (clk),
    .enable    (start_delay[2] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (nco_clk)
  );

  ptc_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (apply_marker | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  ptc_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (tracker_delay[4] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // The phase line is read three cycles ahead of the delay buffer, so its
  // copy of D loads three edges earlier (n-2 against n+1).
  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      phase_delay <= 7'd13;
    end else begin
      phase_delay <= committed_delay;
    end
  end

  always_ff @(posedge nco_clk) begin
    if (!rst_n) begin
      nco_step <= 24'd0;
    end else begin
      nco_step <= committed_step;
    end
  end

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      delay    <= 7'd13;
      tap_step <= 24'd0;
    end else begin
      delay    <= committed_delay;
      tap_step <= committed_step;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kp       <= 5'd31;
      ki       <= 5'd31;
      tau_gain <= 16'd0;
    end else begin
      kp       <= committed_kp;
      ki       <= committed_ki;
      tau_gain <= committed_tau_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_loop <= 1'b0;
      track_tau  <= 1'b0;
    end else begin
      if (tracker_delay[5]) begin
        track_loop <= committed_ctrl[1];
      end
      if (tracker_delay[6]) begin
        track_tau <= committed_ctrl[1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Output fields
  // ------------------------------------------------------------------

  // The marker read from the valid line is on the tile pins in cycle m-2.
  logic lms_clk;

  ptc_clock_gate u_lms_gate (
    .clk       (clk),
    .enable    (output_delay[11] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (lms_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (output_delay[0]) begin
      enable <= committed_ctrl[0];
    end
  end

  always_ff @(posedge lms_clk) begin
    if (!rst_n) begin
      lms_en   <= 1'b0;
      lms_step <= 4'd15;
    end else begin
      lms_en   <= committed_ctrl[2];
      lms_step <= committed_lms_step;
    end
  end

endmodule
