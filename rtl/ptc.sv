// ======================================================================
// ptc.sv : Anticline-PTC top level
// ======================================================================

module ptc #(
  parameter int NTAPS = 3
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,

  input  logic         din_valid,
  input  logic [511:0] din,
  output logic         dout_valid,
  output logic [511:0] dout,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int WIN_BITS = 16 * (NTAPS + 3);

  // resets
  logic                     rst_core_n;
  logic                     rst_tile_n;
  logic                     rst_axi_n;

  // sample path
  logic                     in_valid;
  logic [511:0]             in_data;
  logic                     rd_valid;
  logic                     rd_apply;
  logic                     rd_bank;
  logic [511:0]             bank0_data;
  logic [511:0]             bank1_data;
  logic                     win_valid;
  logic [16*(NTAPS+31)-1:0] window;

  // east block
  logic signed [9:0]        tau;
  logic [23:0]              nco_phase;
  logic signed [23:0]       integral;
  logic [10*NTAPS-1:0]      coef;
  logic [31:0]              phasor;
  logic [23:0]              table_phasor;
  logic [31:0]              weight;

  // committed fields
  logic [2:0]               committed_ctrl;
  logic [6:0]               committed_delay;
  logic [23:0]              committed_step;
  logic [4:0]               committed_kp;
  logic [4:0]               committed_ki;
  logic [15:0]              committed_tau_gain;
  logic [3:0]               committed_lms_step;

  // running fields
  logic                     apply_marker;
  logic                     run_enable;
  logic                     run_track_loop;
  logic                     run_track_tau;
  logic                     run_lms_en;
  logic [6:0]               run_phase_delay;
  logic [6:0]               run_delay;
  logic [23:0]              run_nco_step;
  logic [23:0]              run_tap_step;
  logic [4:0]               run_kp;
  logic [4:0]               run_ki;
  logic [15:0]              run_tau_gain;
  logic [3:0]               run_lms_step;

  // configuration bus
  logic                     request_toggle;
  logic                     request_apply;
  logic [5:0]               request_entry;
  logic                     resend_busy;
  logic                     cfg_request;
  logic [5:0]               cfg_index;
  logic                     cfg_committed;
  logic [23:0]              cfg_entry;
  logic                     commit_busy;
  logic                     commit_waiting;
  logic                     apply_request;
  logic                     cfg_we;
  logic [5:0]               cfg_addr;
  logic [23:0]              cfg_data;

  // tiles
  logic [7:0]               tile_out_valid;
  logic [511:0]             tile_out_data;
  logic [7:0]               tile_grad_valid;
  logic [8*46-1:0]          tile_grad;
  logic [7:0][3:0]          tile_scan_out;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  ptc_reset u_reset (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .rst_core_n    (rst_core_n),
    .rst_tile_n    (rst_tile_n),
    .rst_axi_n     (rst_axi_n)
  );

  // ------------------------------------------------------------------
  // West block: input, delay buffer, feeder
  // ------------------------------------------------------------------

  ptc_input_stage u_input_stage (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .din_valid (din_valid),
    .din       (din),
    .in_valid  (in_valid),
    .in_data   (in_data)
  );

  ptc_delay_buffer u_delay_buffer (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rst_axi_n  (rst_axi_n),
    .wr_valid   (in_valid),
    .wr_apply   (apply_marker),
    .wr_data    (in_data),
    .delay      (run_delay),
    .rd_valid   (rd_valid),
    .rd_apply   (rd_apply),
    .rd_bank    (rd_bank),
    .bank0_data (bank0_data),
    .bank1_data (bank1_data)
  );

  ptc_feeder #(
    .NTAPS (NTAPS)
  ) u_feeder (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .rd_valid   (rd_valid),
    .rd_bank    (rd_bank),
    .bank0_data (bank0_data),
    .bank1_data (bank1_data),
    .win_valid  (win_valid),
    .window     (window)
  );

  // ------------------------------------------------------------------
  // West block: register file and configuration
  // ------------------------------------------------------------------

  ptc_regfile u_regfile (
    .aclk            (aclk),
    .rst_n           (rst_axi_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .resend_busy     (resend_busy),
    .cfg_request     (cfg_request),
    .cfg_index          (cfg_index),
    .cfg_committed      (cfg_committed),
    .cfg_entry          (cfg_entry),
    .running_enable     (run_enable),
    .commit_waiting     (commit_waiting),
    .weight             (weight),
    .integral           (integral),
    .committed_ctrl     (committed_ctrl),
    .committed_delay    (committed_delay),
    .committed_step     (committed_step),
    .committed_kp       (committed_kp),
    .committed_ki       (committed_ki),
    .committed_tau_gain (committed_tau_gain),
    .committed_lms_step (committed_lms_step),
    .request_toggle     (request_toggle),
    .request_apply      (request_apply),
    .request_entry      (request_entry)
  );

  ptc_cfg_bus u_cfg_bus (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .request_toggle (request_toggle),
    .request_apply  (request_apply),
    .request_entry  (request_entry),
    .cfg_entry      (cfg_entry),
    .apply_taken    (rd_apply),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .apply          (apply_request),
    .cfg_request    (cfg_request),
    .cfg_index      (cfg_index),
    .cfg_committed  (cfg_committed),
    .resend_busy    (resend_busy),
    .commit_busy    (commit_busy)
  );

  ptc_config u_config (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_axi_n          (rst_axi_n),
    .scan_en            (scan_en),
    .apply              (apply_request),
    .apply_read         (rd_apply),
    .commit_busy        (commit_busy),
    .committed_ctrl     (committed_ctrl),
    .committed_delay    (committed_delay),
    .committed_step     (committed_step),
    .committed_kp       (committed_kp),
    .committed_ki       (committed_ki),
    .committed_tau_gain (committed_tau_gain),
    .committed_lms_step (committed_lms_step),
    .apply_marker       (apply_marker),
    .enable             (run_enable),
    .track_loop         (run_track_loop),
    .track_tau          (run_track_tau),
    .lms_en             (run_lms_en),
    .phase_delay        (run_phase_delay),
    .delay              (run_delay),
    .nco_step           (run_nco_step),
    .tap_step           (run_tap_step),
    .kp                 (run_kp),
    .ki                 (run_ki),
    .tau_gain           (run_tau_gain),
    .lms_step           (run_lms_step),
    .commit_waiting     (commit_waiting)
  );

  // ------------------------------------------------------------------
  // East block: tracker, coefficients, phasor, LMS
  // ------------------------------------------------------------------

  ptc_tracker u_tracker (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .sample_a   (in_data[15:0]),
    .sample_b   (in_data[271:256]),
    .nco_step   (run_nco_step),
    .tap_step   (run_tap_step),
    .kp         (run_kp),
    .ki         (run_ki),
    .tau_gain   (run_tau_gain),
    .track_loop (run_track_loop),
    .track_tau  (run_track_tau),
    .tau        (tau),
    .nco_phase  (nco_phase),
    .integral   (integral)
  );

  ptc_coef_gen #(
    .NTAPS (NTAPS)
  ) u_coef_gen (
    .clk     (clk),
    .scan_en (scan_en),
    .tau     (tau),
    .coef    (coef)
  );

  ptc_phasor u_phasor (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .nco_phase    (nco_phase),
    .phase_delay  (run_phase_delay),
    .weight       (weight),
    .phasor       (phasor),
    .table_phasor (table_phasor)
  );

  ptc_lms u_lms (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .grad_valid   (tile_grad_valid),
    .grad         (tile_grad),
    .table_phasor (table_phasor),
    .lms_step     (run_lms_step),
    .lms_en       (run_lms_en),
    .weight       (weight)
  );

  // ------------------------------------------------------------------
  // Tiles
  // ------------------------------------------------------------------

  // Each tile takes window samples 4t to 4t+NTAPS+2. Top chain j runs
  // through chains 2(j%2) and 2(j%2)+1 of tile j/2.
  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_0 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd0),
    .win_valid  (win_valid),
    .win_data   (window[64*0 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[0]),
    .out_data   (tile_out_data[64*0 +: 64]),
    .grad_valid (tile_grad_valid[0]),
    .grad       (tile_grad[46*0 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[0][2], scan_in[1], tile_scan_out[0][0], scan_in[0]}),
    .scan_out   (tile_scan_out[0])
  );

  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_1 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd1),
    .win_valid  (win_valid),
    .win_data   (window[64*1 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[1]),
    .out_data   (tile_out_data[64*1 +: 64]),
    .grad_valid (tile_grad_valid[1]),
    .grad       (tile_grad[46*1 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[1][2], scan_in[3], tile_scan_out[1][0], scan_in[2]}),
    .scan_out   (tile_scan_out[1])
  );

  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_2 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd2),
    .win_valid  (win_valid),
    .win_data   (window[64*2 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[2]),
    .out_data   (tile_out_data[64*2 +: 64]),
    .grad_valid (tile_grad_valid[2]),
    .grad       (tile_grad[46*2 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[2][2], scan_in[5], tile_scan_out[2][0], scan_in[4]}),
    .scan_out   (tile_scan_out[2])
  );

  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_3 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd3),
    .win_valid  (win_valid),
    .win_data   (window[64*3 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[3]),
    .out_data   (tile_out_data[64*3 +: 64]),
    .grad_valid (tile_grad_valid[3]),
    .grad       (tile_grad[46*3 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[3][2], scan_in[7], tile_scan_out[3][0], scan_in[6]}),
    .scan_out   (tile_scan_out[3])
  );

  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_4 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd4),
    .win_valid  (win_valid),
    .win_data   (window[64*4 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[4]),
    .out_data   (tile_out_data[64*4 +: 64]),
    .grad_valid (tile_grad_valid[4]),
    .grad       (tile_grad[46*4 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[4][2], scan_in[9], tile_scan_out[4][0], scan_in[8]}),
    .scan_out   (tile_scan_out[4])
  );

  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_5 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd5),
    .win_valid  (win_valid),
    .win_data   (window[64*5 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[5]),
    .out_data   (tile_out_data[64*5 +: 64]),
    .grad_valid (tile_grad_valid[5]),
    .grad       (tile_grad[46*5 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[5][2], scan_in[11], tile_scan_out[5][0], scan_in[10]}),
    .scan_out   (tile_scan_out[5])
  );

  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_6 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd6),
    .win_valid  (win_valid),
    .win_data   (window[64*6 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[6]),
    .out_data   (tile_out_data[64*6 +: 64]),
    .grad_valid (tile_grad_valid[6]),
    .grad       (tile_grad[46*6 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[6][2], scan_in[13], tile_scan_out[6][0], scan_in[12]}),
    .scan_out   (tile_scan_out[6])
  );

  ptc_tile #(
    .NTAPS (NTAPS)
  ) u_tile_7 (
    .clk        (clk),
    .rst_n      (rst_tile_n),
    .tile_id    (3'd7),
    .win_valid  (win_valid),
    .win_data   (window[64*7 +: WIN_BITS]),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (rd_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (tile_out_valid[7]),
    .out_data   (tile_out_data[64*7 +: 64]),
    .grad_valid (tile_grad_valid[7]),
    .grad       (tile_grad[46*7 +: 46]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[7][2], scan_in[15], tile_scan_out[7][0], scan_in[14]}),
    .scan_out   (tile_scan_out[7])
  );

  // chain 16 carries the aclk flip-flops, which scan insertion adds
  assign scan_out = {
    1'b0,
    tile_scan_out[7][3], tile_scan_out[7][1],
    tile_scan_out[6][3], tile_scan_out[6][1],
    tile_scan_out[5][3], tile_scan_out[5][1],
    tile_scan_out[4][3], tile_scan_out[4][1],
    tile_scan_out[3][3], tile_scan_out[3][1],
    tile_scan_out[2][3], tile_scan_out[2][1],
    tile_scan_out[1][3], tile_scan_out[1][1],
    tile_scan_out[0][3], tile_scan_out[0][1]
  };

  // ------------------------------------------------------------------
  // East block: output stage
  // ------------------------------------------------------------------

  ptc_output_stage u_output_stage (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .tile_valid (tile_out_valid),
    .tile_data  (tile_out_data),
    .dout_valid (dout_valid),
    .dout       (dout)
  );

endmodule
