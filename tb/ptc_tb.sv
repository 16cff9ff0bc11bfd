// ======================================================================
// ptc_tb.sv : self-checking top-level testbench of ptc
// ======================================================================

`timescale 1ns/1ps

module ptc_tb #(
  // dut's NTAPS. The bench leaves dut at its default, and the copy that
  // scripts/taps_bench.sh builds passes this value on.
  parameter int NTAPS = 3
);

  // ====================================================================
  // Contract figures
  // ====================================================================

  localparam int SAMPLES         = 32;
  localparam int TILES           = 8;
  localparam int TILE_BITS       = 64;
  localparam int BLOCK_FIXED     = 8;
  localparam int LOOP_CYCLES     = 7;
  localparam int LOOP_LIMIT      = 11;
  localparam int COMMIT_WAITING  = 2;
  localparam int COMMIT_ENABLE   = 8;
  localparam int COMMIT_LOADED   = 19;
  localparam int COMMIT_RESPONSE = 21;
  localparam int RESPONSE_SEEN   = 2;
  localparam int CORE_RESET_MIN  = 4;
  localparam int CORE_RESET_ACTS = 2;
  localparam int AXI_RESET_MIN   = 2;
  localparam int RESEND_AFTER_X  = 2;
  localparam int RESEND_AFTER_Y  = 1;
  localparam int RESEND_LAST     = 71;
  localparam int READY_FALL_ACLK = 2;
  localparam int RESET_DELAY     = 13;
  localparam int COEF_PATH       = 16;
  localparam int ALIGNED_DELAY   = 13;

  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_DELAY  = 12'h008;
  localparam logic [11:0] ADDR_WEIGHT = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h024;

  localparam logic [1:0] RESP_OKAY   = 2'd0;

  // ====================================================================
  // Case file layout
  // ====================================================================

  localparam int ROW_BITS    = 1032;
  localparam int MAX_ROWS    = 8192;
  localparam int OP_BITS     = 144;
  localparam int MAX_OPS     = 1024;
  localparam int AXI_TIMEOUT = 128;
  localparam int MAX_REPORTS = 8;
  localparam int MAX_SECTIONS = 8;

  localparam logic [31:0] CASE_MAGIC = 32'h5054_4301;

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_CASE       = 8'h01;
  localparam logic [7:0] OP_SECTION    = 8'h02;
  localparam logic [7:0] OP_WRITE      = 8'h10;
  localparam logic [7:0] OP_READ       = 8'h11;
  localparam logic [7:0] OP_COMMIT     = 8'h12;
  localparam logic [7:0] OP_RESET      = 8'h20;
  localparam logic [7:0] OP_LATENCY    = 8'h30;
  localparam logic [7:0] OP_THROUGHPUT = 8'h31;
  localparam logic [7:0] OP_LOOP       = 8'h32;
  localparam logic [7:0] OP_SETTLED    = 8'h33;
  localparam logic [7:0] OP_COEF       = 8'h34;
  localparam logic [7:0] OP_STEP       = 8'h35;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk            = 1'b0;
  logic         aclk           = 1'b0;
  logic         rst_n          = 1'b0;
  logic         s_axi_aresetn  = 1'b0;
  logic         din_valid      = 1'b0;
  logic [511:0] din            = '0;
  logic         dout_valid;
  logic [511:0] dout;

  logic         s_axi_awvalid  = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr   = '0;
  logic         s_axi_wvalid   = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata    = '0;
  logic [3:0]   s_axi_wstrb    = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready   = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid  = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr   = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready   = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en        = 1'b0;
  logic [16:0]  scan_in        = '0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================

  logic [ROW_BITS-1:0] rows [MAX_ROWS];
  logic [OP_BITS-1:0]  ops  [MAX_OPS];
  logic [511:0]        seen_dout  [MAX_ROWS];
  logic                seen_valid [MAX_ROWS];

  string test_name      = "";
  real   period_ns      = 0.941;
  int    row_count      = 0;
  int    clk_edge       = -1;
  int    errors         = 0;
  int    reported_rows  = 0;
  int    checked_rows   = 0;
  bit    stream_done    = 1'b0;
  bit    schedule_done  = 1'b0;

  int    block_latency  = -1;
  int    background     = 0;
  int    release_at [MAX_OPS];
  int    ready_at   [MAX_OPS];
  int    weight_reads   = 0;
  int    writes_open    = 0;
  int    reads_open     = 0;
  bit    slave_settled  = 1'b0;
  logic [31:0] weight_last  = '0;
  logic [31:0] weight_prior = '0;

  // D as the bench's own writes and resets leave it
  int    shadow_delay     = RESET_DELAY;
  int    committed_delay  = RESET_DELAY;
  int    core_reset_count = 0;
  int    core_reset_first [MAX_OPS];

  int    section_count  = 0;
  int    section_first  [MAX_SECTIONS];
  int    section_number [MAX_SECTIONS];
  int    section_errors [MAX_SECTIONS];
  int    section_failed [MAX_SECTIONS];
  int    section_reports[MAX_SECTIONS];

  // ====================================================================
  // Messages
  // ====================================================================

  // Errors count for the section in force at their edge, so that one run
  // can hold several directed tests.
  function automatic int section_at(input int n);
    int found;

    found = -1;
    for (int i = 0; i < section_count; i++) begin
      if (section_first[i] <= n) begin
        found = i;
      end
    end
    return found;
  endfunction

  function automatic void count_error(input int n);
    int section;

    errors  = errors + 1;
    section = section_at(n);
    if (section >= 0) begin
      if (section_errors[section] == 0) begin
        section_failed[section] = n;
      end
      section_errors[section] = section_errors[section] + 1;
    end
  endfunction

  // Each section reports its own first mismatches.
  function automatic bit may_report(input int n);
    int section;

    section = section_at(n);
    if (section < 0) begin
      reported_rows = reported_rows + 1;
      return reported_rows <= MAX_REPORTS;
    end
    section_reports[section] = section_reports[section] + 1;
    return section_reports[section] <= MAX_REPORTS;
  endfunction

  task automatic error(input string text);
    count_error(clk_edge);
    $display("ERROR edge %0d: %s", clk_edge, text);
  endtask

  task automatic abort(input string text);
    $display("ERROR edge %0d: %s", clk_edge, text);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endtask

  // ====================================================================
  // Case loading
  // ====================================================================

  task automatic load_case();
    string stream_file;
    string schedule_file;

    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test= given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (period_ns < 0.1 || period_ns > 100.0) begin
      abort($sformatf("period_ns %f out of range", period_ns));
    end

    stream_file   = {"tests/cases/top_", test_name, ".hex"};
    schedule_file = {"tests/cases/top_", test_name, "_schedule.hex"};

    // Clear the table first, so a missing or empty file is caught.
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i] = '0;
    end
    $readmemh(schedule_file, ops);
    if (ops[0][111:104] != OP_CASE || ops[0][31:0] != CASE_MAGIC) begin
      abort({"cannot read the schedule ", schedule_file});
    end
    row_count = int'(ops[0][63:32]);
    if (int'(ops[0][75:64]) != NTAPS) begin
      abort($sformatf("%s is made for NTAPS = %0d, the bench for %0d",
                      schedule_file, int'(ops[0][75:64]), NTAPS));
    end
    if (row_count < 16 || row_count > MAX_ROWS) begin
      abort($sformatf("row count %0d out of range in %s", row_count, schedule_file));
    end

    // Every row opens with the marker 101, so a short file is caught.
    for (int n = 0; n < row_count; n++) begin
      rows[n] = '0;
    end
    $readmemh(stream_file, rows, 0, row_count - 1);
    for (int n = 0; n < row_count; n++) begin
      if (rows[n][1031:1029] != 3'b101) begin
        abort($sformatf("cannot read row %0d of the stream %s", n, stream_file));
      end
    end

    for (int i = 1; i < MAX_OPS && ops[i][111:104] != OP_END; i++) begin
      if (ops[i][111:104] == OP_SECTION) begin
        if (section_count >= MAX_SECTIONS) begin
          abort("too many sections in the schedule");
        end
        section_first[section_count]  = int'(ops[i][143:112]);
        section_number[section_count] = int'(ops[i][31:0]);
        section_errors[section_count]  = 0;
        section_failed[section_count]  = -1;
        section_reports[section_count] = 0;
        section_count                 = section_count + 1;
      end
    end

    $display("case %s: %0d cycles, clk %.3f ns", test_name, row_count, period_ns);
  endtask

  function automatic string section_name(input int number);
    case (number)
      1:       return "commit_alignment";
      2:       return "resend_after_core_reset";
      3:       return "coefficient_alignment";
      4:       return "nco_in_gaps";
      5:       return "commit_raising_delay";
      default: return $sformatf("section_%0d", number);
    endcase
  endfunction

  // ====================================================================
  // Schedule fields
  // ====================================================================

  function automatic int op_edge(input int i);
    return int'(ops[i][143:112]);
  endfunction

  function automatic logic [7:0] op_code(input int i);
    return ops[i][111:104];
  endfunction

  function automatic bit after_reset(input int i);
    return ops[i][99];
  endfunction

  function automatic bit runs_aside(input int i);
    return op_code(i) == OP_RESET || op_code(i) == OP_LATENCY
        || op_code(i) == OP_THROUGHPUT || op_code(i) == OP_LOOP
        || op_code(i) == OP_COEF || op_code(i) == OP_STEP || op_code(i) == OP_SECTION;
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  // Both clocks come from this one process, so every aclk edge falls in the
  // same time step as a clk edge and no race opens between the domains.
  task automatic run_clocks();
    int  period_ps;
    real high_ns;
    real low_ns;

    period_ps = int'(period_ns * 1000.0);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;

    forever begin
      #(low_ns);
      clk_edge = clk_edge + 1;
      clk      = 1'b1;
      aclk     = ~clk_edge[0];
      #(high_ns);
      clk      = 1'b0;
    end
  endtask

  task automatic run_watchdog();
    real limit_ns;

    limit_ns = (row_count + 256) * period_ns;
    #(limit_ns);
    abort($sformatf("watchdog after %0d cycles (stream done %0d, schedule done %0d)",
                    row_count + 256, stream_done, schedule_done));
  endtask

  // ====================================================================
  // Sample stream
  // ====================================================================

  function automatic bit row_din_valid(input int n);
    return rows[n][1028];
  endfunction

  function automatic logic [511:0] row_din(input int n);
    return rows[n][1027:516];
  endfunction

  function automatic bit row_checked(input int n);
    return rows[n][513];
  endfunction

  function automatic bit row_dout_valid(input int n);
    return rows[n][512];
  endfunction

  function automatic logic [511:0] row_dout(input int n);
    return rows[n][511:0];
  endfunction

  task automatic drive_row(input int n);
    din_valid = row_din_valid(n);
    din       = row_din(n);
  endtask

  task automatic check_row(input int n);
    bit           bad;
    logic [511:0] expected;

    seen_valid[n] = dout_valid;
    seen_dout[n]  = dout;
    if (!row_checked(n)) begin
      return;
    end

    checked_rows = checked_rows + 1;
    expected     = row_dout(n);
    bad          = (dout_valid !== row_dout_valid(n)) || (dout !== expected);
    if (!dout_valid && dout !== '0) begin
      bad = 1'b1;
    end
    if (!bad) begin
      return;
    end

    count_error(n);
    if (!may_report(n)) begin
      return;
    end
    $display("ERROR edge %0d: dout mismatch, dout_valid expected %0b got %0b",
             n, row_dout_valid(n), dout_valid);
    for (int t = 0; t < TILES; t++) begin
      if (dout[t*TILE_BITS +: TILE_BITS] !== expected[t*TILE_BITS +: TILE_BITS]) begin
        $display("  tile %0d expected %h got %h", t,
                 expected[t*TILE_BITS +: TILE_BITS], dout[t*TILE_BITS +: TILE_BITS]);
      end
    end
  endtask

  task automatic run_stream();
    drive_row(0);
    forever begin
      @(negedge clk);
      check_row(clk_edge);
      if (clk_edge + 1 >= row_count) begin
        break;
      end
      drive_row(clk_edge + 1);
    end
    stream_done = 1'b1;
  endtask

  // ====================================================================
  // Timing helpers
  // ====================================================================

  // Inputs for clk edge n are set at the falling edge before it.
  task automatic wait_drive(input int n);
    if (clk) begin
      @(negedge clk);
    end
    while (clk_edge < n - 1) begin
      @(negedge clk);
    end
    if (clk_edge != n - 1) begin
      abort($sformatf("schedule overrun: edge %0d was due, now at %0d", n, clk_edge));
    end
  endtask

  function automatic bit is_aclk_edge(input int n);
    return n % 2 == 0;
  endfunction

  function automatic int next_aclk_edge_after(input int n);
    return (n % 2 == 0) ? n + 2 : n + 1;
  endfunction

  // ====================================================================
  // Register file state
  // ====================================================================

  function automatic bit is_commit(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobes);
    return address[11:2] == ADDR_COMMIT[11:2] && data[0] && strobes[0];
  endfunction

  // A DELAY write that would leave an even value (0 included) is refused.
  task automatic track_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobes);
    int value;

    if (address[11:2] == ADDR_DELAY[11:2]) begin
      value = strobes[0] ? int'(data[6:0]) : shadow_delay;
      if (value % 2 == 1) begin
        shadow_delay = value;
      end
    end
    if (is_commit(address, data, strobes)) begin
      committed_delay = shadow_delay;
    end
  endtask

  // BVALID of a write at edge h is seen at the next aclk edge, and that of a
  // commit once its apply has loaded the last field. A core reset that acts
  // while the apply is in flight drops it and brings the response forward.
  // Returns -1 where the interface document gives no edge.
  function automatic int response_due(input int handshake, input bit commit);
    int rise;
    int acts;
    int fall;

    if (!commit) begin
      return handshake + RESPONSE_SEEN;
    end
    rise = handshake + committed_delay + COMMIT_RESPONSE;
    for (int i = 0; i < core_reset_count; i++) begin
      acts = core_reset_first[i] + CORE_RESET_ACTS;
      fall = next_aclk_edge_after(next_aclk_edge_after(core_reset_first[i]));
      if (acts > handshake && acts <= handshake + committed_delay + COMMIT_LOADED) begin
        if (next_aclk_edge_after(acts) < rise) begin
          rise = next_aclk_edge_after(acts);
        end
      end else if (acts > handshake + committed_delay + COMMIT_LOADED
                   && acts <= handshake + committed_delay + COMMIT_RESPONSE) begin
        return -1;
      end else if (acts <= handshake && fall >= handshake) begin
        return -1;
      end
    end
    return rise + RESPONSE_SEEN;
  endfunction

  // ====================================================================
  // AXI4-Lite write
  // ====================================================================

  // Without exact, both channels go up at once and the edge is only recorded.
  task automatic axi_write(input int          done_edge,
                           input logic [11:0] address,
                           input logic [31:0] data,
                           input logic [3:0]  strobes,
                           input int          order,
                           input int          lead,
                           input int          hold,
                           input logic [1:0]  response,
                           input bit          exact,
                           output int         handshake_edge);
    int   aw_edge;
    int   w_edge;
    int   aw_seen;
    int   w_seen;
    int   b_first;
    int   b_due;
    int   start_edge;
    int   k;
    bit   cut;
    bit   commit;
    logic [1:0] b_held;

    aw_edge = done_edge;
    w_edge  = done_edge;
    if (order == 1) begin
      aw_edge = done_edge - 2 * lead;
    end
    if (order == 2) begin
      w_edge = done_edge - 2 * lead;
    end
    aw_seen        = -1;
    w_seen         = -1;
    b_first        = -1;
    b_due          = -1;
    b_held         = '0;
    cut            = 1'b0;
    commit         = is_commit(address, data, strobes);
    handshake_edge = -1;
    writes_open    = writes_open + 1;

    if (exact) begin
      start_edge = (aw_edge < w_edge) ? aw_edge : w_edge;
      wait_drive(start_edge);
    end else begin
      if (clk) begin
        @(negedge clk);
      end
      start_edge = clk_edge + 1;
      aw_edge    = start_edge;
      w_edge     = start_edge;
    end

    // Payloads are inverted while their VALID is low, so that a slave
    // capturing them off the handshake is caught.
    forever begin
      k = clk_edge + 1;
      s_axi_awvalid = (aw_seen < 0) && (k >= aw_edge);
      s_axi_wvalid  = (w_seen < 0) && (k >= w_edge);
      s_axi_awaddr  = s_axi_awvalid ? address : ~address;
      s_axi_wdata   = s_axi_wvalid ? data : ~data;
      s_axi_wstrb   = s_axi_wvalid ? strobes : ~strobes;
      s_axi_bready  = (hold == 0) || (b_first >= 0 && k >= b_first + 2 * hold);

      @(posedge clk);
      if (!s_axi_aresetn) begin
        cut = 1'b1;
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        break;
      end
      if (is_aclk_edge(clk_edge)) begin
        if (s_axi_bvalid && (aw_seen < 0 || w_seen < 0)) begin
          error($sformatf("BVALID before the write to %h was performed", address));
        end
        if (s_axi_bvalid && b_first >= 0 && s_axi_bresp !== b_held) begin
          error("BRESP changed while BVALID waited");
        end
        if (s_axi_bvalid && b_first < 0) begin
          b_first = clk_edge;
          b_held  = s_axi_bresp;
          if (b_due >= 0 && b_first != b_due) begin
            error($sformatf("write to %h performed at edge %0d: BVALID first seen at %0d, expected %0d",
                            address, (aw_seen > w_seen) ? aw_seen : w_seen, b_first, b_due));
          end
        end
        if (!s_axi_bvalid && b_first >= 0) begin
          error("BVALID fell before BREADY");
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (s_axi_bresp !== response) begin
            error($sformatf("write %h of %h: BRESP %0d, expected %0d",
                            address, data, s_axi_bresp, response));
          end
          @(negedge clk);
          s_axi_bready = 1'b0;
          break;
        end
        if (s_axi_awvalid && s_axi_awready) begin
          aw_seen = clk_edge;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_seen = clk_edge;
        end

        // performed
        if (b_due < 0 && aw_seen >= 0 && w_seen >= 0) begin
          track_write(address, data, strobes);
          b_due = response_due(clk_edge, commit);
          if (b_due < 0) begin
            abort($sformatf("commit at edge %0d meets a core reset at an edge the interface document leaves open",
                            clk_edge));
          end
        end
      end
      if (clk_edge > start_edge + 2 * (AXI_TIMEOUT + hold)) begin
        abort($sformatf("write to %h timed out (AW %0d, W %0d, B %0d)",
                        address, aw_seen, w_seen, b_first));
      end
      @(negedge clk);
      s_axi_awvalid = s_axi_awvalid && (aw_seen < 0);
      s_axi_wvalid  = s_axi_wvalid && (w_seen < 0);
      s_axi_awaddr  = s_axi_awvalid ? address : ~address;
      s_axi_wdata   = s_axi_wvalid ? data : ~data;
      s_axi_wstrb   = s_axi_wvalid ? strobes : ~strobes;
    end

    writes_open    = writes_open - 1;
    handshake_edge = (aw_seen > w_seen) ? aw_seen : w_seen;
    if (cut) begin
      $display("write to %h cut by the AXI reset at edge %0d (AW %0d, W %0d)",
               address, clk_edge, aw_seen, w_seen);
    end else if (exact && (aw_seen != aw_edge || w_seen != w_edge)) begin
      error($sformatf("write to %h: AW at edge %0d and W at %0d, expected %0d and %0d",
                      address, aw_seen, w_seen, aw_edge, w_edge));
    end
  endtask

  // ====================================================================
  // AXI4-Lite read
  // ====================================================================

  task automatic axi_read(input int          ar_edge,
                          input logic [11:0] address,
                          input int          hold,
                          input logic [1:0]  response,
                          input logic [31:0] expected,
                          input logic [31:0] mask,
                          input bit          exact,
                          output int         handshake_edge,
                          output logic [31:0] data);
    int   ar_seen;
    int   r_first;
    int   start_edge;
    int   k;
    bit   cut;
    logic [33:0] r_held;

    ar_seen        = -1;
    r_first        = -1;
    r_held         = '0;
    cut            = 1'b0;
    data           = '0;
    handshake_edge = -1;
    reads_open     = reads_open + 1;

    if (exact) begin
      start_edge = ar_edge;
      wait_drive(ar_edge);
    end else begin
      if (clk) begin
        @(negedge clk);
      end
      start_edge = clk_edge + 1;
      ar_edge    = start_edge;
    end

    forever begin
      k = clk_edge + 1;
      s_axi_arvalid = (ar_seen < 0) && (k >= ar_edge);
      s_axi_araddr  = s_axi_arvalid ? address : ~address;
      s_axi_rready  = (hold == 0) || (r_first >= 0 && k >= r_first + 2 * hold);

      @(posedge clk);
      if (!s_axi_aresetn) begin
        cut = 1'b1;
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        break;
      end
      if (is_aclk_edge(clk_edge)) begin
        if (s_axi_rvalid && ar_seen < 0) begin
          error($sformatf("RVALID before the read of %h", address));
        end
        if (s_axi_rvalid && r_first >= 0 && {s_axi_rresp, s_axi_rdata} !== r_held) begin
          error("RDATA or RRESP changed while RVALID waited");
        end
        if (s_axi_rvalid && r_first < 0) begin
          r_first = clk_edge;
          r_held  = {s_axi_rresp, s_axi_rdata};
        end
        if (!s_axi_rvalid && r_first >= 0) begin
          error("RVALID fell before RREADY");
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          if (s_axi_rresp !== response || (s_axi_rdata & mask) !== (expected & mask)) begin
            error($sformatf("read %h: got %h resp %0d, expected %h resp %0d",
                            address, s_axi_rdata, s_axi_rresp, expected, response));
          end
          @(negedge clk);
          s_axi_rready = 1'b0;
          break;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_seen = clk_edge;
        end
      end
      if (clk_edge > start_edge + 2 * (AXI_TIMEOUT + hold)) begin
        abort($sformatf("read of %h timed out (AR %0d, R %0d)", address, ar_seen, r_first));
      end
      @(negedge clk);
      s_axi_arvalid = s_axi_arvalid && (ar_seen < 0);
      s_axi_araddr  = s_axi_arvalid ? address : ~address;
    end

    reads_open     = reads_open - 1;
    handshake_edge = ar_seen;
    if (cut) begin
      $display("read of %h cut by the AXI reset at edge %0d", address, clk_edge);
    end else if (exact && ar_seen != ar_edge) begin
      error($sformatf("read of %h: AR at edge %0d, expected %0d", address, ar_seen, ar_edge));
    end
    if (address == ADDR_WEIGHT && response == RESP_OKAY && !cut) begin
      weight_prior = weight_last;
      weight_last  = data;
      weight_reads = weight_reads + 1;
    end
  endtask

  // ====================================================================
  // Commit with STATUS probes
  // ====================================================================

  // Three STATUS reads bracket the edges of a commit at e for the committed
  // D. The first set reads at e (before the commit), e+D+7 (old ENABLE) and
  // e+D+19 (last edge of the waiting flag). The after set reads at e+2 (first
  // edge of the flag), e+D+9 (new ENABLE) and e+D+21 (flag clear).
  task automatic commit_probe(input int commit_edge, input bit after,
                              input bit enable_before, input bit enable_after);
    int          delay;
    int          write_edge;
    int          read_edge;
    int          probe_edge [3];
    logic [31:0] expected   [3];
    logic [31:0] status;

    delay = shadow_delay;
    if (after) begin
      probe_edge[0] = commit_edge + COMMIT_WAITING;
      probe_edge[1] = commit_edge + delay + COMMIT_ENABLE + 1;
      probe_edge[2] = commit_edge + delay + COMMIT_RESPONSE;
      expected[0]   = {30'd0, 1'b1, enable_before};
      expected[1]   = {30'd0, 1'b1, enable_after};
      expected[2]   = {30'd0, 1'b0, enable_after};
    end else begin
      probe_edge[0] = commit_edge;
      probe_edge[1] = commit_edge + delay + COMMIT_ENABLE - 1;
      probe_edge[2] = commit_edge + delay + COMMIT_LOADED;
      expected[0]   = {30'd0, 1'b0, enable_before};
      expected[1]   = {30'd0, 1'b1, enable_before};
      expected[2]   = {30'd0, 1'b1, enable_after};
    end

    fork
      axi_write(commit_edge, ADDR_COMMIT, 32'd1, 4'hF, 0, 0, 0, RESP_OKAY, 1'b1, write_edge);
      for (int i = 0; i < 3; i++) begin
        axi_read(probe_edge[i], ADDR_STATUS, 0, RESP_OKAY, '0, '0, 1'b1, read_edge, status);
        if (status !== expected[i]) begin
          error($sformatf("STATUS read at edge %0d after the commit at %0d (D = %0d): %h, expected %h",
                          read_edge, commit_edge, delay, status, expected[i]));
        end
      end
    join
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // The resend starts at s = x + 2 after rst_n, s = y + 1 after s_axi_aresetn,
  // whichever is later, and the ready signals rise at the first aclk edge
  // after s + 71 + D, so the first access completes one aclk cycle later. D
  // is the committed value at s, which a commit can still set until the
  // ready signals fall. After rst_n they fall at the second aclk edge after
  // its first low sample, so a handshake can still complete at that edge.
  // s_axi_aresetn is taken by one register, so every ready and valid is 0
  // from the first aclk sample after its first low sample.
  task automatic apply_reset(input int index,
                             input int first_edge,
                             input bit core, input int core_cycles,
                             input bit axi, input int axi_offset, input int axi_cycles);
    int axi_first;
    int core_release;
    int axi_release;
    int start_edge;
    int last_edge;
    int resend;
    int ready_edge;
    int fall_edge;
    int k;
    bit in_axi_reset;
    bit held;
    bit idle;

    axi_first    = first_edge + axi_offset;
    core_release = first_edge + core_cycles;
    axi_release  = axi_first + 2 * axi_cycles;
    if (core && core_cycles < CORE_RESET_MIN) begin
      abort("rst_n shorter than its minimum");
    end
    if (axi && (axi_cycles < AXI_RESET_MIN || !is_aclk_edge(axi_first))) begin
      abort("s_axi_aresetn shorter than its minimum or off an aclk edge");
    end
    if (!core && !axi) begin
      abort("reset entry names no reset");
    end

    start_edge = core ? first_edge : axi_first;
    last_edge  = core ? core_release : axi_release;
    resend     = core ? core_release + RESEND_AFTER_X : axi_release + RESEND_AFTER_Y;
    if (core && axi) begin
      start_edge = (axi_first < first_edge) ? axi_first : first_edge;
      last_edge  = (axi_release > core_release) ? axi_release : core_release;
      if (axi_release + RESEND_AFTER_Y > resend) begin
        resend = axi_release + RESEND_AFTER_Y;
      end
    end
    ready_edge        = -1;
    fall_edge         = first_edge;
    for (int n = 0; n < READY_FALL_ACLK; n++) begin
      fall_edge = next_aclk_edge_after(fall_edge);
    end
    release_at[index] = last_edge;
    if (core) begin
      core_reset_first[core_reset_count] = first_edge;
      core_reset_count                   = core_reset_count + 1;
    end

    wait_drive(start_edge);
    forever begin
      k = clk_edge + 1;
      if (core) begin
        rst_n = !(k >= first_edge && k < core_release);
      end
      if (axi) begin
        s_axi_aresetn = !(k >= axi_first && k < axi_release);
      end

      @(posedge clk);
      if (axi && clk_edge == axi_first) begin
        shadow_delay    = RESET_DELAY;
        committed_delay = RESET_DELAY;
      end
      if (clk_edge == resend) begin
        ready_edge      = next_aclk_edge_after(resend + RESEND_LAST + committed_delay);
        ready_at[index] = ready_edge;
      end
      if (is_aclk_edge(clk_edge)) begin
        in_axi_reset = axi && clk_edge > axi_first && clk_edge <= axi_release;
        held         = (clk_edge > last_edge || (core && clk_edge > fall_edge))
                    && (ready_edge < 0 || clk_edge <= ready_edge);
        idle         = writes_open == 0 && reads_open == 0 && !s_axi_bvalid && !s_axi_rvalid;
        if ((in_axi_reset || held) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
          error($sformatf("AXI ready high in reset or resend (rst_n low %0d, ready falls %0d, s_axi_aresetn low %0d, released %0d, ready due %0d)",
                          core ? first_edge : -1, core ? fall_edge : -1, axi ? axi_first : -1,
                          last_edge, ready_edge));
        end
        if (core && slave_settled && idle && clk_edge <= fall_edge
            && !(axi && clk_edge > axi_first)
            && !(s_axi_awready && s_axi_wready && s_axi_arready)) begin
          error($sformatf("AXI ready low at edge %0d, before it falls at %0d", clk_edge, fall_edge));
        end
        if (in_axi_reset && (s_axi_bvalid || s_axi_rvalid)) begin
          error("BVALID or RVALID high during the AXI reset");
        end
        if (ready_edge >= 0 && clk_edge == ready_edge + 2
            && !(s_axi_awready && s_axi_wready && s_axi_arready)) begin
          error($sformatf("AXI ready not high at edge %0d after the resend from %0d at D = %0d",
                          ready_edge + 2, resend, committed_delay));
        end
      end
      if (ready_edge >= 0 && clk_edge >= ready_edge + 2) begin
        break;
      end
      @(negedge clk);
    end
    slave_settled = 1'b1;
    @(negedge clk);
  endtask

  // An access issued in the first cycle after the reset ends must be held
  // off until the resend is done and then complete at once.
  task automatic access_after_reset(input int index);
    logic [OP_BITS-1:0] op;
    int                 reset_index;
    int                 due;
    int                 seen;
    logic [31:0]        data;

    op          = ops[index];
    reset_index = -1;
    for (int j = index - 1; j > 0 && reset_index < 0; j--) begin
      if (op_code(j) == OP_RESET) begin
        reset_index = j;
      end
    end
    if (reset_index < 0) begin
      abort($sformatf("schedule entry %0d follows no reset", index));
    end

    wait (release_at[reset_index] >= 0 && clk_edge >= release_at[reset_index]);
    if (op[111:104] == OP_WRITE) begin
      axi_write(0, op[87:76], op[63:32], op[95:92], 0, 0, int'(op[75:64]), op[89:88], 1'b0, seen);
    end else begin
      axi_read(0, op[87:76], int'(op[75:64]), op[89:88], op[31:0], '1, 1'b0, seen, data);
    end

    // The resend has started by now, so its ready edge is known.
    if (ready_at[reset_index] < 0) begin
      abort($sformatf("access after the reset of entry %0d ended before the resend began", reset_index));
    end
    due = ready_at[reset_index] + 2;
    if (int'(op[143:112]) != due) begin
      error($sformatf("schedule puts the access after reset at %0d, the interface document at %0d",
                      int'(op[143:112]), due));
    end
    if (seen != due) begin
      error($sformatf("access after reset completed at edge %0d, expected %0d", seen, due));
    end
  endtask

  // ====================================================================
  // Measurements
  // ====================================================================

  task automatic wait_seen(input int n);
    while (clk_edge <= n) begin
      @(negedge clk);
    end
  endtask

  function automatic int first_valid_input(input int from, input int stop_edge);
    for (int n = from; n < stop_edge; n++) begin
      if (row_din_valid(n)) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Block latency from the first valid vector to the first valid output,
  // taken separately for each tile's four samples.
  task automatic measure_latency(input int from, input int span, input int delay);
    int input_edge;
    int output_edge;
    int tile_edge;

    wait_seen(from + span);
    input_edge  = first_valid_input(from, from + span);
    output_edge = -1;
    for (int n = input_edge; n >= 0 && n < from + span; n++) begin
      if (seen_valid[n]) begin
        output_edge = n;
        break;
      end
    end
    if (input_edge < 0 || output_edge < 0) begin
      error($sformatf("no valid output within %0d cycles of edge %0d", span, from));
      block_latency = 0;
      return;
    end

    for (int t = 0; t < TILES; t++) begin
      tile_edge = -1;
      for (int n = input_edge; n < from + span; n++) begin
        if (seen_dout[n][t*TILE_BITS +: TILE_BITS] != '0) begin
          tile_edge = n;
          break;
        end
      end
      if (tile_edge != output_edge) begin
        error($sformatf("tile %0d first output at edge %0d, dout_valid at %0d",
                        t, tile_edge, output_edge));
      end
    end

    block_latency = output_edge - input_edge;
    $display("block latency %0d cycles at D = %0d (first vector %0d, first output %0d)",
             block_latency, delay, input_edge, output_edge);
    $display("FIGURE block_latency_cycles %0d", block_latency);
    if (block_latency != delay + BLOCK_FIXED) begin
      error($sformatf("block latency %0d, expected D + %0d = %0d",
                      block_latency, BLOCK_FIXED, delay + BLOCK_FIXED));
    end
  endtask

  task automatic measure_throughput(input int from, input int stop_edge);
    int   first;
    int   valid_cycles;
    real  per_clock;

    wait_seen(stop_edge - 1);
    first        = -1;
    valid_cycles = 0;
    for (int n = from; n < stop_edge; n++) begin
      if (first < 0 && seen_valid[n]) begin
        first = n;
      end
      if (first >= 0 && seen_valid[n]) begin
        valid_cycles = valid_cycles + 1;
      end
    end
    if (first < 0) begin
      error("no valid output in the throughput window");
      return;
    end

    per_clock = real'(SAMPLES * valid_cycles) / real'(stop_edge - first);
    $display("%0d valid vectors in %0d cycles from edge %0d", valid_cycles, stop_edge - first, first);
    $display("FIGURE samples_per_clock %.3f", per_clock);
    if (valid_cycles != stop_edge - first) begin
      error($sformatf("throughput %.3f samples per clock, expected %0d", per_clock, SAMPLES));
    end
  endtask

  // The two passes differ in one input vector p. Its tracker taps change tau
  // of p, which shows at one output edge, and the phase update of p changes
  // the taps of vector p + L, which shows L edges later on the same path.
  // The output of vector p itself, at p plus the block latency, is skipped.
  task automatic measure_loop(input int first_pass, input int second_pass, input int span);
    int  perturbed;
    int  direct_edge;
    int  loop_edge;
    int  own_edge;
    int  loop_cycles;
    bit  differs;

    wait_seen(second_pass + span - 1);
    wait (block_latency >= 0);

    perturbed = -1;
    for (int n = 0; n < span; n++) begin
      if (rows[first_pass + n][1028:516] != rows[second_pass + n][1028:516]) begin
        if (perturbed >= 0) begin
          error($sformatf("passes differ in input vectors %0d and %0d", perturbed, n));
        end
        perturbed = n;
      end
    end
    if (perturbed < 0) begin
      error("the two passes have the same input");
      return;
    end

    own_edge    = perturbed + block_latency;
    direct_edge = -1;
    loop_edge   = -1;
    for (int n = 0; n < span; n++) begin
      differs = (seen_valid[first_pass + n] !== seen_valid[second_pass + n])
             || (seen_dout[first_pass + n] !== seen_dout[second_pass + n]);
      if (differs && n < perturbed) begin
        error($sformatf("outputs differ at offset %0d, before the perturbed vector %0d",
                        n, perturbed));
      end
      if (differs && n != own_edge && n > perturbed) begin
        if (direct_edge < 0) begin
          direct_edge = n;
        end else if (loop_edge < 0) begin
          loop_edge = n;
        end
      end
    end
    if (direct_edge < 0 || loop_edge < 0) begin
      error($sformatf("tracker response not seen (direct %0d, loop %0d)", direct_edge, loop_edge));
      return;
    end

    loop_cycles = loop_edge - direct_edge;
    $display("perturbed vector %0d, own output %0d, tau change %0d, phase update change %0d",
             perturbed, own_edge, direct_edge, loop_edge);
    $display("FIGURE tracker_loop_cycles %0d", loop_cycles);
    if (loop_cycles != LOOP_CYCLES || loop_cycles > LOOP_LIMIT) begin
      error($sformatf("tracker loop %0d cycles, expected %0d", loop_cycles, LOOP_CYCLES));
    end
  endtask

  function automatic logic [15:0] sample_of(input logic [511:0] word, input int k);
    return word[16*k +: 16];
  endfunction

  function automatic int energy(input logic [15:0] first, input logic [15:0] second);
    int re;
    int im;

    re = int'($signed(first[7:0])) - int'($signed(second[7:0]));
    im = int'($signed(first[15:8])) - int'($signed(second[15:8]));
    return re * re + im * im;
  endfunction

  // The two passes differ only in some samples of one vector p, which
  // reach the outputs of p (and of p + 1 through the history) directly. The
  // first output that differs in any other sample is the window that meets
  // the coefficients of p, which gives the coefficient path latency.
  task automatic measure_coef(input int first_pass, input int second_pass, input int span,
                              input int delay);
    int perturbed;
    int own_edge;
    int window_vector;
    int path;
    int found;
    bit touched_in  [SAMPLES];
    bit touched_own [SAMPLES];
    bit touched_next[SAMPLES];
    bit differs;

    wait_seen(second_pass + span - 1);
    wait (block_latency >= 0);

    perturbed = -1;
    for (int n = 0; n < span; n++) begin
      if (rows[first_pass + n][1028:516] != rows[second_pass + n][1028:516]) begin
        if (perturbed >= 0) begin
          error($sformatf("coefficient passes differ in input vectors %0d and %0d", perturbed, n));
        end
        perturbed = n;
      end
    end
    if (perturbed < 0) begin
      error("the coefficient passes have the same input");
      return;
    end

    for (int k = 0; k < SAMPLES; k++) begin
      touched_in[k]   = sample_of(row_din(first_pass + perturbed), k)
                     != sample_of(row_din(second_pass + perturbed), k);
      touched_own[k]  = 1'b0;
      touched_next[k] = 1'b0;
    end
    for (int j = 0; j < SAMPLES; j++) begin
      for (int i = 0; i < NTAPS && touched_in[j]; i++) begin
        if (j + i < SAMPLES) begin
          touched_own[j + i] = 1'b1;
        end else begin
          touched_next[j + i - SAMPLES] = 1'b1;
        end
      end
    end

    own_edge = perturbed + block_latency;
    found    = -1;
    for (int n = 0; n < span && found < 0; n++) begin
      differs = seen_valid[first_pass + n] !== seen_valid[second_pass + n];
      for (int k = 0; k < SAMPLES; k++) begin
        if (!(n == own_edge && touched_own[k]) && !(n == own_edge + 1 && touched_next[k])
            && sample_of(seen_dout[first_pass + n], k) !== sample_of(seen_dout[second_pass + n], k)) begin
          differs = 1'b1;
        end
      end
      if (differs) begin
        found = n;
      end
    end
    if (found < 0) begin
      error("the changed coefficients never reach the outputs");
      return;
    end

    window_vector = found - block_latency;
    path          = window_vector + delay + 3 - perturbed;
    $display("coefficients of vector %0d meet the window of vector %0d at D = %0d",
             perturbed, window_vector, delay);
    $display("FIGURE coef_path_cycles %0d", path);
    if (path != COEF_PATH || window_vector - perturbed != ALIGNED_DELAY - delay) begin
      error($sformatf("coefficient path %0d cycles, expected %0d: window of vector %0d, expected %0d",
                      path, COEF_PATH, window_vector, perturbed + ALIGNED_DELAY - delay));
    end
  endtask

  // A timing step from vector p on must leave every earlier output alone and
  // be corrected on the output of p itself.
  task automatic measure_step(input int first_pass, input int second_pass, input int span);
    int step_vector;
    int own_edge;
    int raw;
    int residual;

    wait_seen(second_pass + span - 1);
    wait (block_latency >= 0);

    step_vector = -1;
    for (int n = 0; n < span && step_vector < 0; n++) begin
      if (rows[first_pass + n][1028:516] != rows[second_pass + n][1028:516]) begin
        step_vector = n;
      end
    end
    if (step_vector < 0) begin
      error("the timing step passes have the same input");
      return;
    end

    own_edge = step_vector + block_latency;
    for (int n = 0; n < own_edge; n++) begin
      if (seen_valid[first_pass + n] !== seen_valid[second_pass + n]
          || seen_dout[first_pass + n] !== seen_dout[second_pass + n]) begin
        error($sformatf("timing step at vector %0d changes the output of vector %0d",
                        step_vector, n - block_latency));
        return;
      end
    end
    if (!seen_valid[first_pass + own_edge] || !seen_valid[second_pass + own_edge]) begin
      error($sformatf("no valid output of the step vector %0d", step_vector));
      return;
    end

    raw      = 0;
    residual = 0;
    for (int k = 0; k < SAMPLES; k++) begin
      raw      = raw + energy(sample_of(row_din(first_pass + step_vector), k),
                              sample_of(row_din(second_pass + step_vector), k));
      residual = residual + energy(sample_of(seen_dout[first_pass + own_edge], k),
                                   sample_of(seen_dout[second_pass + own_edge], k));
    end
    $display("timing step at vector %0d: input change %0d, output change %0d", step_vector, raw, residual);
    if (4 * residual >= raw) begin
      error($sformatf("timing step at vector %0d not corrected on its own output (%0d of %0d)",
                      step_vector, residual, raw));
    end
  endtask

  function automatic int magnitude(input logic signed [15:0] value);
    return (value < 0) ? -int'(value) : int'(value);
  endfunction

  task automatic check_settled(input int tolerance, input int least);
    int step_re;
    int step_im;
    int size;

    if (weight_reads < 2) begin
      error("fewer than two WEIGHT reads before the settling check");
      return;
    end
    step_re = magnitude(weight_last[15:0] - weight_prior[15:0]);
    step_im = magnitude(weight_last[31:16] - weight_prior[31:16]);
    size    = magnitude(weight_last[15:0]) + magnitude(weight_last[31:16]);
    $display("weight %0d %0d, last step %0d %0d",
             $signed(weight_last[15:0]), $signed(weight_last[31:16]), step_re, step_im);
    if (step_re > tolerance || step_im > tolerance || size < least) begin
      error($sformatf("weight not settled: step %0d %0d over %0d, or size %0d under %0d",
                      step_re, step_im, tolerance, size, least));
    end
  endtask

  // ====================================================================
  // Response monitor
  // ====================================================================

  // Judged from the first aclk sample after s_axi_aresetn is first seen
  // low, since the slave starts from an unknown state.
  task automatic run_response_monitor();
    int first_reset;

    first_reset = -1;
    forever begin
      @(posedge clk);
      if (first_reset < 0 && !s_axi_aresetn && is_aclk_edge(clk_edge)) begin
        first_reset = clk_edge;
      end
      if (first_reset >= 0 && clk_edge > first_reset && is_aclk_edge(clk_edge)) begin
        if (s_axi_bvalid && writes_open == 0) begin
          error("BVALID with no write outstanding");
        end
        if (s_axi_rvalid && reads_open == 0) begin
          error("RVALID with no read outstanding");
        end
      end
    end
  endtask

  // ====================================================================
  // Schedule
  // ====================================================================

  task automatic run_op(input int i);
    logic [OP_BITS-1:0] op;
    int                 seen;
    logic [31:0]        data;

    op = ops[i];
    case (op[111:104])
      OP_WRITE:      axi_write(int'(op[143:112]), op[87:76], op[63:32], op[95:92],
                               int'(op[97:96]), int'(op[103:100]), int'(op[75:64]),
                               op[89:88], 1'b1, seen);
      OP_READ:       axi_read(int'(op[143:112]), op[87:76], int'(op[75:64]), op[89:88],
                              op[31:0], '1, 1'b1, seen, data);
      OP_COMMIT:     commit_probe(int'(op[143:112]), op[96], op[32], op[0]);
      OP_RESET:      apply_reset(i, int'(op[143:112]), op[96], int'(op[75:64]),
                                 op[97], int'($signed(op[47:32])), int'(op[7:0]));
      OP_LATENCY:    measure_latency(int'(op[143:112]), int'(op[75:64]), int'(op[63:32]));
      OP_THROUGHPUT: measure_throughput(int'(op[143:112]), int'(op[63:32]));
      OP_LOOP:       measure_loop(int'(op[143:112]), int'(op[63:32]), int'(op[75:64]));
      OP_SETTLED:    check_settled(int'(op[63:32]), int'(op[31:0]));
      OP_COEF:       measure_coef(int'(op[143:112]), int'(op[63:32]), int'(op[75:64]), int'(op[31:0]));
      OP_STEP:       measure_step(int'(op[143:112]), int'(op[63:32]), int'(op[75:64]));
      OP_SECTION:    ;
      default:       abort($sformatf("unknown schedule entry %0d: %h", i, op));
    endcase
  endtask

  // Resets and measurements wait for their own edges beside the rest.
  task automatic start_aside(input int i);
    background = background + 1;
    fork
      begin
        run_op(i);
        background = background - 1;
      end
    join_none
  endtask

  // The other entries run in order, and two with the same edge side by side.
  task automatic run_schedule();
    int i;

    for (int j = 0; j < MAX_OPS; j++) begin
      release_at[j] = -1;
      ready_at[j]   = -1;
    end
    for (int j = 1; j < MAX_OPS && op_code(j) != OP_END; j++) begin
      if (runs_aside(j)) begin
        start_aside(j);
      end
    end

    i = 1;
    while (i < MAX_OPS && op_code(i) != OP_END) begin
      if (runs_aside(i)) begin
        i = i + 1;
      end else if (after_reset(i)) begin
        access_after_reset(i);
        i = i + 1;
      end else if (i + 1 < MAX_OPS && op_code(i + 1) != OP_END && !runs_aside(i + 1)
                   && op_edge(i + 1) == op_edge(i)) begin
        fork
          run_op(i);
          run_op(i + 1);
        join
        i = i + 2;
      end else begin
        run_op(i);
        i = i + 1;
      end
    end
    schedule_done = 1'b1;
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    load_case();
    fork
      run_clocks();
      run_watchdog();
      run_stream();
      run_schedule();
      run_response_monitor();
    join_none

    wait (stream_done && schedule_done && background == 0);
    $display("%0d cycles checked, %0d errors", checked_rows, errors);
    for (int i = 0; i < section_count; i++) begin
      if (section_errors[i] == 0) begin
        $display("test %s: pass (from edge %0d)", section_name(section_number[i]), section_first[i]);
      end else begin
        $display("test %s: MISS, %0d errors, the first at edge %0d", section_name(section_number[i]),
                 section_errors[i], section_failed[i]);
      end
    end
    if (errors != 0 || checked_rows == 0) begin
      $display("BENCH FAIL %s", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
