// ======================================================================
// ptc_regfile.sv : AXI4-Lite register file with shadow fields
// ======================================================================

module ptc_regfile (
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  input  logic         resend_busy,
  input  logic         cfg_request,
  input  logic [5:0]   cfg_index,
  input  logic         cfg_committed,
  output logic [23:0]  cfg_entry,
  input  logic         running_enable,
  input  logic         commit_waiting,
  input  logic [31:0]  weight,
  input  logic [23:0]  integral,

  output logic [2:0]   committed_ctrl,
  output logic [6:0]   committed_delay,
  output logic [23:0]  committed_step,
  output logic [4:0]   committed_kp,
  output logic [4:0]   committed_ki,
  output logic [15:0]  committed_tau_gain,
  output logic [3:0]   committed_lms_step,

  output logic         request_toggle,
  output logic         request_apply,
  output logic [5:0]   request_entry
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] WORD_CTRL      = 10'd0;
  localparam logic [9:0] WORD_COMMIT    = 10'd1;
  localparam logic [9:0] WORD_DELAY     = 10'd2;
  localparam logic [9:0] WORD_STEP      = 10'd3;
  localparam logic [9:0] WORD_LOOP_GAIN = 10'd4;
  localparam logic [9:0] WORD_TAU_GAIN  = 10'd5;
  localparam logic [9:0] WORD_LMS_STEP  = 10'd6;
  localparam logic [9:0] WORD_WEIGHT    = 10'd7;
  localparam logic [9:0] WORD_INTEGRAL  = 10'd8;
  localparam logic [9:0] WORD_STATUS    = 10'd9;
  localparam logic [4:0] ROT_BLOCK      = 5'd2;

  logic        ready_enable;
  logic        slave_enable;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        aw_fire;
  logic        w_fire;
  logic        write_go;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_rot;
  logic [4:0]  write_index;
  logic        delay_odd;
  logic        write_mapped;
  logic        write_error;
  logic        write_commit;
  logic        write_request;
  logic        commit_go;
  logic        commit_hold;
  logic        commit_done;

  logic [2:0]  shadow_ctrl;
  logic [6:0]  shadow_delay;
  logic [23:0] shadow_step;
  logic [4:0]  shadow_kp;
  logic [4:0]  shadow_ki;
  logic [15:0] shadow_tau_gain;
  logic [3:0]  shadow_lms_step;

  logic        ar_fire;
  logic [9:0]  read_word;
  logic        read_rot;
  logic [31:0] read_value;
  logic        read_error;

  logic [11:0] rotation_re [32];
  logic [11:0] rotation_im [32];
  logic [23:0] committed_rotation [32];
  logic [23:0] read_entry;

  // ------------------------------------------------------------------
  // Handshakes
  // ------------------------------------------------------------------

  // ready follows the resend, one aclk edge late
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= ~resend_busy;
    end
  end

  // The reset register itself gates every ready and valid, so they fall
  // in the first cycle of an AXI reset and not one edge later.
  assign slave_enable  = ready_enable & rst_n;
  assign s_axi_awready = slave_enable & ~aw_held & ~bvalid_q & ~commit_hold;
  assign s_axi_wready  = slave_enable & ~w_held & ~bvalid_q & ~commit_hold;
  assign s_axi_arready = slave_enable & ~rvalid_q;
  assign s_axi_bvalid  = bvalid_q & rst_n;
  assign s_axi_rvalid  = rvalid_q & rst_n;

  assign aw_fire  = s_axi_awvalid & s_axi_awready;
  assign w_fire   = s_axi_wvalid & s_axi_wready;
  assign ar_fire  = s_axi_arvalid & s_axi_arready;
  assign write_go = (aw_held | aw_fire) & (w_held | w_fire);

  // ------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_fire) & ~write_go;
      w_held  <= (w_held | w_fire) & ~write_go;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      aw_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge aclk) begin
    if (w_fire) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  assign write_word  = aw_held ? aw_word : s_axi_awaddr[11:2];
  assign write_data  = w_held ? w_data : s_axi_wdata;
  assign write_strb  = w_held ? w_strb : s_axi_wstrb;
  assign write_rot   = (write_word[9:5] == ROT_BLOCK);
  assign write_index = write_word[4:0];

  // DELAY must stay odd, which also keeps it above zero
  assign delay_odd = write_strb[0] ? write_data[0] : shadow_delay[0];

  always_comb begin
    case (write_word)
      WORD_CTRL      : write_mapped = 1'b1;
      WORD_COMMIT    : write_mapped = 1'b1;
      WORD_DELAY     : write_mapped = delay_odd;
      WORD_STEP      : write_mapped = 1'b1;
      WORD_LOOP_GAIN : write_mapped = 1'b1;
      WORD_TAU_GAIN  : write_mapped = 1'b1;
      WORD_LMS_STEP  : write_mapped = 1'b1;
      default        : write_mapped = write_rot;
    endcase
  end

  assign write_error   = ~write_mapped;
  assign write_commit  = (write_word == WORD_COMMIT) & write_strb[0] & write_data[0];
  assign write_request = write_go & (write_rot | (write_word == WORD_CTRL) | write_commit);
  assign commit_go     = write_go & write_commit;

  // A commit is answered only once its apply has loaded every field, so
  // that no later write reaches a copy that the apply still reads.
  // commit_waiting is high from the cycle of the handshake on, and a core
  // reset clears it, because the resend then applies the committed set.
  assign commit_done = commit_hold & ~commit_waiting;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      commit_hold <= 1'b0;
    end else if (commit_go) begin
      commit_hold <= 1'b1;
    end else if (commit_done) begin
      commit_hold <= 1'b0;
    end
  end

  // response
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      bvalid_q     <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else if (write_go && !write_commit) begin
      bvalid_q     <= 1'b1;
      s_axi_bresp  <= write_error ? SLVERR : OKAY;
    end else if (commit_done) begin
      bvalid_q     <= 1'b1;
      s_axi_bresp  <= OKAY;
    end else if (s_axi_bready) begin
      bvalid_q     <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Shadow registers
  // ------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      shadow_ctrl     <= 3'd0;
      shadow_delay    <= 7'd13;
      shadow_step     <= 24'd0;
      shadow_kp       <= 5'd31;
      shadow_ki       <= 5'd31;
      shadow_tau_gain <= 16'd0;
      shadow_lms_step <= 4'd15;
    end else if (write_go) begin
      if ((write_word == WORD_CTRL) && write_strb[0]) begin
        shadow_ctrl <= write_data[2:0];
      end
      if ((write_word == WORD_DELAY) && write_strb[0] && write_data[0]) begin
        shadow_delay <= write_data[6:0];
      end
      if ((write_word == WORD_STEP) && write_strb[0]) begin
        shadow_step[7:0] <= write_data[7:0];
      end
      if ((write_word == WORD_STEP) && write_strb[1]) begin
        shadow_step[15:8] <= write_data[15:8];
      end
      if ((write_word == WORD_STEP) && write_strb[2]) begin
        shadow_step[23:16] <= write_data[23:16];
      end
      if ((write_word == WORD_LOOP_GAIN) && write_strb[0]) begin
        shadow_kp <= write_data[4:0];
      end
      if ((write_word == WORD_LOOP_GAIN) && write_strb[1]) begin
        shadow_ki <= write_data[12:8];
      end
      if ((write_word == WORD_TAU_GAIN) && write_strb[0]) begin
        shadow_tau_gain[7:0] <= write_data[7:0];
      end
      if ((write_word == WORD_TAU_GAIN) && write_strb[1]) begin
        shadow_tau_gain[15:8] <= write_data[15:8];
      end
      if ((write_word == WORD_LMS_STEP) && write_strb[0]) begin
        shadow_lms_step <= write_data[3:0];
      end
    end
  end

  // Rotation table, one clock gate per entry and byte lane. Reset opens
  // every gate so that the table takes its reset value.
  for (genvar k = 0; k < 32; k++) begin : g_entry
    logic [3:0] lane_clk;
    logic [7:0] re_low;
    logic [3:0] re_high;
    logic [7:0] im_low;
    logic [3:0] im_high;

    for (genvar b = 0; b < 4; b++) begin : g_lane
      logic lane_enable;

      assign lane_enable = (write_go & write_rot & (write_index == 5'(k)) & write_strb[b]) | ~rst_n;

      ptc_clock_gate u_gate (
        .clk       (aclk),
        .enable    (lane_enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[b])
      );
    end

    always_ff @(posedge lane_clk[0]) begin
      re_low <= rst_n ? write_data[7:0] : 8'h00;
    end

    always_ff @(posedge lane_clk[1]) begin
      re_high <= rst_n ? write_data[11:8] : 4'h4;
    end

    always_ff @(posedge lane_clk[2]) begin
      im_low <= rst_n ? write_data[23:16] : 8'h00;
    end

    always_ff @(posedge lane_clk[3]) begin
      im_high <= rst_n ? write_data[27:24] : 4'h0;
    end

    assign rotation_re[k] = {re_high, re_low};
    assign rotation_im[k] = {im_high, im_low};

    // committed copy
    logic        committed_clk;
    logic [23:0] committed_entry;

    ptc_clock_gate u_committed_gate (
      .clk       (aclk),
      .enable    (commit_go | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (committed_clk)
    );

    always_ff @(posedge committed_clk) begin
      if (!rst_n) begin
        committed_entry <= 24'h000400;
      end else begin
        committed_entry <= {rotation_im[k], rotation_re[k]};
      end
    end

    assign committed_rotation[k] = committed_entry;
  end

  // committed top fields
  logic fields_clk;

  ptc_clock_gate u_fields_gate (
    .clk       (aclk),
    .enable    (commit_go | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      committed_ctrl     <= 3'd0;
      committed_delay    <= 7'd13;
      committed_step     <= 24'd0;
      committed_kp       <= 5'd31;
      committed_ki       <= 5'd31;
      committed_tau_gain <= 16'd0;
      committed_lms_step <= 4'd15;
    end else begin
      committed_ctrl     <= shadow_ctrl;
      committed_delay    <= shadow_delay;
      committed_step     <= shadow_step;
      committed_kp       <= shadow_kp;
      committed_ki       <= shadow_ki;
      committed_tau_gain <= shadow_tau_gain;
      committed_lms_step <= shadow_lms_step;
    end
  end

  // The configuration bus and AXI reads have separate read ports. A
  // shared port would put s_axi_araddr in front of the clk-domain bus
  // register, which the AXI input delay leaves no time for.
  always_comb begin
    if (cfg_index[5]) begin
      cfg_entry = {23'd0, cfg_committed ? committed_ctrl[0] : shadow_ctrl[0]};
    end else if (cfg_committed) begin
      cfg_entry = committed_rotation[cfg_index[4:0]];
    end else begin
      cfg_entry = {rotation_im[cfg_index[4:0]], rotation_re[cfg_index[4:0]]};
    end
  end

  assign read_entry = {rotation_im[read_word[4:0]], rotation_re[read_word[4:0]]};

  // ------------------------------------------------------------------
  // Configuration bus requests
  // ------------------------------------------------------------------

  // One toggle per request. Requests are at least two aclk cycles apart
  // because the ready signals stay low until the write response is taken.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (write_request) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_request) begin
      request_apply <= write_commit;
      request_entry <= write_rot ? {1'b0, write_index} : 6'd32;
    end
  end

  // ------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------

  assign read_word = s_axi_araddr[11:2];
  assign read_rot  = (read_word[9:5] == ROT_BLOCK);

  always_comb begin
    read_error = 1'b0;
    case (read_word)
      WORD_CTRL      : read_value = {29'd0, shadow_ctrl};
      WORD_COMMIT    : read_value = 32'd0;
      WORD_DELAY     : read_value = {25'd0, shadow_delay};
      WORD_STEP      : read_value = {8'd0, shadow_step};
      WORD_LOOP_GAIN : read_value = {19'd0, shadow_ki, 3'd0, shadow_kp};
      WORD_TAU_GAIN  : read_value = {16'd0, shadow_tau_gain};
      WORD_LMS_STEP  : read_value = {28'd0, shadow_lms_step};
      WORD_WEIGHT    : read_value = weight;
      WORD_INTEGRAL  : read_value = {{8{integral[23]}}, integral};
      WORD_STATUS    : read_value = {30'd0, commit_waiting, running_enable};
      default : begin
        if (read_rot) begin
          read_value = {4'd0, read_entry[23:12], 4'd0, read_entry[11:0]};
        end else begin
          read_value = 32'd0;
          read_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      rvalid_q     <= 1'b0;
      s_axi_rresp  <= OKAY;
    end else if (ar_fire) begin
      rvalid_q     <= 1'b1;
      s_axi_rresp  <= read_error ? SLVERR : OKAY;
    end else if (s_axi_rready) begin
      rvalid_q     <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_fire) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
