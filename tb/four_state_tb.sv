// ======================================================================
// four_state_tb.sv : no unknown control output after reset
// ======================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ====================================================================
  // Reset and resend figures
  // ====================================================================

  // Anticline-PTC interface, sections 5.3 and 5.4
  localparam int CORE_RESET_STAGES = 2;
  localparam int AXI_RESET_STAGES  = 1;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES  = 2;
  localparam int CORE_TO_RESEND    = 2;
  localparam int AXI_TO_RESEND     = 1;
  localparam int RESEND_STROBE     = 33;

  localparam real CLK_HIGH_NS   = 0.470;
  localparam real CLK_LOW_NS    = 0.471;
  localparam int  TRAFFIC       = 400;
  localparam int  AXI_MARGIN    = 40;
  localparam int  AXI_TIMEOUT   = 100;
  localparam int  SHOW_LIMIT    = 10;

  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_COMMIT   = 12'h004;
  localparam logic [11:0] ADDR_DELAY    = 12'h008;
  localparam logic [11:0] ADDR_WEIGHT   = 12'h01C;
  localparam logic [11:0] ADDR_STATUS   = 12'h024;
  localparam logic [11:0] ADDR_ROT      = 12'h100;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h800;

  // ====================================================================
  // Design
  // ====================================================================

  logic         clk           = 1'b0;
  logic         aclk          = 1'b0;
  logic         rst_n         = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         din_valid     = 1'b0;
  logic [511:0] din           = '0;
  logic         dout_valid;
  logic [511:0] dout;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic [16:0]  scan_out;

  ptc dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .din_valid     (din_valid),
    .din           (din),
    .dout_valid    (dout_valid),
    .dout          (dout),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  // One process drives both clocks, so each aclk edge lands in the time
  // step of a clk edge and neither domain races the other. clk edge n
  // is an aclk edge when n is even.
  int edge_count = -1;

  initial begin
    forever begin
      #(CLK_LOW_NS);
      edge_count = edge_count + 1;
      clk        = 1'b1;
      aclk       = ~edge_count[0];
      #(CLK_HIGH_NS);
      clk        = 1'b0;
    end
  end

  function automatic int next_aclk_edge_after(int edge_number);
    return edge_number + 2 - (edge_number % 2);
  endfunction

  // ====================================================================
  // Reset schedule
  // ====================================================================

  // Edge numbers are clk edges. Each reset is driven low before its first
  // low sample and high before its first high sample (x or y).
  int check_from     = -1;
  int axi_open_from  = -1;
  int axi_open_until = -1;
  int phase          = 0;
  bit schedule_done  = 1'b0;
  int released   [3];
  int ready_due  [3];
  int ready_seen [3];

  task automatic wait_for_edge(int edge_number);
    while (edge_count < edge_number) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_resets(bit core, int core_high, bit axi, int axi_high);
    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      s_axi_aresetn = 1'b0;
    end
    while ((core && !rst_n) || (axi && !s_axi_aresetn)) begin
      @(negedge clk);
      if (core && edge_count == core_high - 1) begin
        rst_n = 1'b1;
      end
      if (axi && edge_count == axi_high - 1) begin
        s_axi_aresetn = 1'b1;
      end
    end
  endtask

  // resend start s from the first high samples, and the ready edge after it
  function automatic int ready_edge(bit core, int core_high, bit axi, int axi_high);
    int resend;

    resend = -1;
    if (core) begin
      resend = core_high + CORE_TO_RESEND;
    end
    if (axi && axi_high + AXI_TO_RESEND > resend) begin
      resend = axi_high + AXI_TO_RESEND;
    end
    return next_aclk_edge_after(resend + RESEND_STROBE);
  endfunction

  task automatic run_phase(int number, bit core, bit axi, int first_low);
    int core_high;
    int axi_high;

    core_high        = first_low + CORE_RESET_CYCLES;
    axi_high         = first_low + 2 * AXI_RESET_CYCLES;
    released[number] = core ? core_high : axi_high;
    if (core && axi && axi_high > core_high) begin
      released[number] = axi_high;
    end
    ready_due[number] = ready_edge(core, core_high, axi, axi_high);

    wait_for_edge(first_low - 1);
    phase          = number;
    axi_open_until = -1;
    pulse_resets(core, core_high, axi, axi_high);
    axi_open_from  = ready_due[number];
    axi_open_until = ready_due[number] + TRAFFIC - AXI_MARGIN;
  endtask

  // Every register starts at x. The AXI reset must start on an aclk edge.
  // Sections 5.1 and 5.2 hold dout_valid and the slave's outputs at 0 in
  // reset, so they are judged from the first edge at which the reset
  // registers pass the reset on, long before the ready edge.
  initial begin
    for (int p = 0; p < 3; p++) begin
      ready_seen[p] = -1;
    end
    check_from = CORE_RESET_STAGES;
    if (2 * AXI_RESET_STAGES > check_from) begin
      check_from = 2 * AXI_RESET_STAGES;
    end
    run_phase(0, 1'b1, 1'b1, 0);
    run_phase(1, 1'b1, 1'b0, ready_due[0] + TRAFFIC);
    run_phase(2, 1'b0, 1'b1, next_aclk_edge_after(ready_due[1] + TRAFFIC - 1));
    wait_for_edge(ready_due[2] + TRAFFIC);
    schedule_done = 1'b1;
  end

  // ====================================================================
  // Sample stream
  // ====================================================================

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      @(negedge clk);
      din_valid = $urandom % 2;
      for (int word = 0; word < 16; word++) begin
        din[32*word +: 32] = $urandom;
      end
    end
  end

  // ====================================================================
  // AXI master
  // ====================================================================

  // one access: write, address, data, strobes
  typedef logic [48:0] access_t;

  access_t accesses[$];
  int      writes_done = 0;
  int      reads_done  = 0;
  int      errors      = 0;

  task automatic report_failure(string text);
    errors++;
    if (errors <= SHOW_LIMIT) begin
      $display("FAIL  edge %0d: %s", edge_count, text);
    end
  endtask

  function automatic void add(logic write, logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    accesses.push_back({write, address, data, strobes});
  endfunction

  // enable, commit, refused and unmapped accesses, rotation table
  function automatic void fill_accesses();
    logic [11:0] rotation;
    logic [3:0]  strobes;

    rotation = ADDR_ROT + 12'(4 * ($urandom % 32));
    strobes  = 4'(1 + $urandom % 15);
    add(1'b1, ADDR_CTRL,     32'h7,    4'hF);
    add(1'b1, ADDR_COMMIT,   32'h1,    4'hF);
    add(1'b0, ADDR_STATUS,   32'h0,    4'h0);
    add(1'b1, ADDR_DELAY,    32'd14,   4'hF);
    add(1'b1, ADDR_DELAY,    32'd13,   4'hF);
    add(1'b0, ADDR_UNMAPPED, 32'h0,    4'h0);
    add(1'b0, ADDR_WEIGHT,   32'h0,    4'h0);
    add(1'b1, rotation,      $urandom, strobes);
    add(1'b0, rotation,      32'h0,    4'h0);
    add(1'b1, ADDR_COMMIT,   32'h1,    4'h1);
  endfunction

  initial begin
    access_t     current;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    bit          busy;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    bit          aw_fire;
    bit          w_fire;
    bit          b_fire;
    bit          ar_fire;
    bit          r_fire;
    int          started;

    // Handshakes are judged at the negedge before each aclk edge, where
    // every ready and valid is settled, and acted on after that edge.
    busy = 1'b0;
    forever begin
      @(negedge clk);
      if (edge_count % 2 == 1) begin
        aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
        w_fire  = s_axi_wvalid && s_axi_wready === 1'b1;
        b_fire  = s_axi_bready && s_axi_bvalid === 1'b1;
        ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
        r_fire  = s_axi_rready && s_axi_rvalid === 1'b1;
        continue;
      end
      if (edge_count < 1) begin
        continue;
      end

      if (busy) begin
        if (aw_fire) begin
          s_axi_awvalid = 1'b0;
          aw_done       = 1'b1;
        end
        if (w_fire) begin
          s_axi_wvalid = 1'b0;
          w_done       = 1'b1;
        end
        if (ar_fire) begin
          s_axi_arvalid = 1'b0;
          ar_done       = 1'b1;
        end
        if (write && aw_done && w_done && b_fire) begin
          s_axi_bready = 1'b0;
          busy         = 1'b0;
          writes_done++;
        end
        if (!write && ar_done && r_fire) begin
          s_axi_rready = 1'b0;
          busy         = 1'b0;
          reads_done++;
        end
        if (busy && edge_count - started > AXI_TIMEOUT) begin
          report_failure($sformatf("AXI %s of %h did not finish within %0d clk cycles",
                          write ? "write" : "read", address, AXI_TIMEOUT));
          busy          = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_bready  = 1'b0;
          s_axi_rready  = 1'b0;
        end
      end

      // start the next access inside the open window, with random gaps
      if (!busy && axi_open_from >= 0 && edge_count >= axi_open_from
          && edge_count < axi_open_until && $urandom % 3 != 0) begin
        if (accesses.size() == 0) begin
          fill_accesses();
        end
        current = accesses.pop_front();
        {write, address, data, strobes} = current;
        busy    = 1'b1;
        started = edge_count;
        aw_done = 1'b0;
        w_done  = 1'b0;
        ar_done = 1'b0;
        if (write) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr  = address;
          s_axi_wvalid  = 1'b1;
          s_axi_wdata   = data;
          s_axi_wstrb   = strobes;
          s_axi_bready  = 1'b1;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr  = address;
          s_axi_rready  = 1'b1;
        end
      end
    end
  end

  // ====================================================================
  // Unknown check
  // ====================================================================

  // From the ready edge of the first reset on, every control output is
  // sampled once a clk cycle, after the edge. The response codes count
  // only while their valid is 1. scan_out is not specified with scan_en
  // at 0 and is not judged.
  int checked       = 0;
  int unknowns      = 0;
  int bresp_checked = 0;
  int rresp_checked = 0;
  int valid_cycles  = 0;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= SHOW_LIMIT) begin
        $display("FAIL  edge %0d: %s is %b", edge_count, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (check_from >= 0 && edge_count >= check_from) begin
      checked++;
      judge("dout_valid", dout_valid);
      judge("s_axi_awready", s_axi_awready);
      judge("s_axi_wready", s_axi_wready);
      judge("s_axi_bvalid", s_axi_bvalid);
      judge("s_axi_arready", s_axi_arready);
      judge("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) begin
        bresp_checked++;
        judge("s_axi_bresp[0]", s_axi_bresp[0]);
        judge("s_axi_bresp[1]", s_axi_bresp[1]);
      end
      if (s_axi_rvalid === 1'b1) begin
        rresp_checked++;
        judge("s_axi_rresp[0]", s_axi_rresp[0]);
        judge("s_axi_rresp[1]", s_axi_rresp[1]);
      end
      if (dout_valid === 1'b1) begin
        valid_cycles++;
      end
    end
  end

  // first edge after each release with every ready high, for the log
  always @(negedge clk) begin
    if (edge_count >= released[phase] && ready_seen[phase] < 0
        && s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1) begin
      ready_seen[phase] = edge_count;
    end
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  function automatic string phase_name(int number);
    case (number)
      0:       return "both resets from power-up";
      1:       return "rst_n alone              ";
      default: return "s_axi_aresetn alone      ";
    endcase
  endfunction

  initial begin
    wait (schedule_done);
    for (int p = 0; p < 3; p++) begin
      $display("%s  released at edge %4d, ready due at edge %4d, all ready first seen at edge %4d",
               phase_name(p), released[p], ready_due[p], ready_seen[p]);
    end
    $display("checked %0d clk cycles from edge %0d, %0d of them with dout_valid high",
             checked, check_from, valid_cycles);
    $display("%0d writes (%0d cycles of bresp), %0d reads (%0d cycles of rresp)",
             writes_done, bresp_checked, reads_done, rresp_checked);
    $display("%0d unknown values, %0d other failures", unknowns, errors);
    if (unknowns == 0 && errors == 0 && checked > 0 && writes_done > 0 && reads_done > 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    #(20000.0);
    $display("FAIL  watchdog at edge %0d", edge_count);
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
