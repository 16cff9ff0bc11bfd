// ======================================================================
// ptc_tile_tb.sv : tile testbench against model vectors
// ======================================================================

`timescale 1ns / 1ps

module ptc_tile_tb;

  // ====================================================================
  // Case format
  // ====================================================================

  // The vectors are made for the tile's default size.
  localparam int NTAPS        = 3;
  localparam int IN_WIDTH     = 3 + 1 + 1 + 1 + 6 + 24 + 1 + 16 * (NTAPS + 3) + 10 * NTAPS + 32;
  localparam int OUT_WIDTH    = 1 + 64 + 1 + 46;
  localparam int MAX_ROWS     = 16384;
  localparam int REPORT_LIMIT = 8;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic                    clk;
  logic                    rst_n;
  logic [2:0]              tile_id;
  logic                    win_valid;
  logic [16*(NTAPS+3)-1:0] win_data;
  logic [10*NTAPS-1:0]     coef;
  logic [31:0]             phasor;
  logic                    cfg_we;
  logic                    cfg_apply;
  logic [5:0]              cfg_addr;
  logic [23:0]             cfg_data;
  logic                    out_valid;
  logic [63:0]             out_data;
  logic                    grad_valid;
  logic [45:0]             grad;
  logic                    scan_en;
  logic [3:0]              scan_in;
  logic [3:0]              scan_out;

  ptc_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_id    (tile_id),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .coef       (coef),
    .phasor     (phasor),
    .cfg_we     (cfg_we),
    .cfg_apply  (cfg_apply),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .grad_valid (grad_valid),
    .grad       (grad),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Clock
  // ====================================================================

  real period_ns;
  real low_ns;

  // The low phase is cut to whole picoseconds and the high phase takes the
  // rest, so the period stays exact at the bench's time precision.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(period_ns - low_ns);
      clk = 1'b0;
    end
  end

  // ====================================================================
  // Vectors
  // ====================================================================

  // Rows are one bit wider than the files and start with that bit set, so
  // the first row that $readmemh leaves untouched ends the case.
  logic [IN_WIDTH:0]  in_rows  [MAX_ROWS];
  logic [OUT_WIDTH:0] out_rows [MAX_ROWS];

  string test_name;
  string case_dir;
  int    in_count;
  int    out_count;

  // ====================================================================
  // Run
  // ====================================================================

  logic [OUT_WIDTH-1:0] expected;
  logic [OUT_WIDTH-1:0] observed;
  int                   mismatches;
  int                   compare_from;
  int                   window_row;
  logic                 window_alone;
  int                   out_latency;
  int                   grad_latency;
  logic                 window_last;
  logic                 out_seen;
  logic                 grad_seen;

  task automatic run_case(output string failure, output int out_cycles, output int grad_cycles);
    failure     = "";
    out_cycles  = -1;
    grad_cycles = -1;

    // case files
    if (!$value$plusargs("test=%s", test_name)) begin
      failure = "no +test=NAME given";
      return;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end

    for (int row = 0; row < MAX_ROWS; row++) begin
      in_rows[row]  = {1'b1, {IN_WIDTH{1'b0}}};
      out_rows[row] = {1'b1, {OUT_WIDTH{1'b0}}};
    end
    $readmemh({case_dir, "/tile_", test_name, "_in.hex"}, in_rows);
    $readmemh({case_dir, "/tile_", test_name, "_out.hex"}, out_rows);

    // the first row still marked ends each file
    in_count  = MAX_ROWS;
    out_count = MAX_ROWS;
    for (int row = MAX_ROWS - 1; row >= 0; row--) begin
      if (in_rows[row][IN_WIDTH]) begin
        in_count = row;
      end
      if (out_rows[row][OUT_WIDTH]) begin
        out_count = row;
      end
    end

    if (in_count == MAX_ROWS) begin
      $sformat(failure, "case %s is longer than %0d rows", test_name, MAX_ROWS - 1);
      return;
    end
    if (in_count == 0 || in_count != out_count) begin
      $sformat(failure, "case %s has %0d input rows and %0d output rows", test_name, in_count, out_count);
      return;
    end
    $display("case %s: %0d rows, clock %0.3f ns", test_name, in_count, period_ns);

    // Outputs are judged from the row after the first edge that samples
    // rst_n low, because the tile resets from its own registered copy.
    compare_from = in_count;
    for (int row = in_count - 1; row >= 0; row--) begin
      if (!in_rows[row][IN_WIDTH-4]) begin
        compare_from = row + 1;
      end
    end
    if (compare_from >= in_count) begin
      $sformat(failure, "case %s never resets the tile", test_name);
      return;
    end

    mismatches    = 0;
    window_row    = -1;
    window_alone  = 1'b0;
    window_last   = 1'b0;
    out_seen      = 1'b0;
    grad_seen     = 1'b0;

    // Row c drives the pins for edge c and holds the outputs just after it.
    for (int row = 0; row < in_count; row++) begin
      {tile_id, rst_n, cfg_we, cfg_apply, cfg_addr, cfg_data, win_valid, win_data, coef, phasor} = in_rows[row][IN_WIDTH-1:0];
      if (win_valid) begin
        window_row   = row;
        window_alone = !window_last;
      end
      window_last = win_valid;

      @(posedge clk);
      @(negedge clk);

      expected = out_rows[row][OUT_WIDTH-1:0];
      observed = {out_valid, out_data, grad_valid, grad};
      if (row >= compare_from && observed !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("row %0d: expected %h", row, expected);
          $display("row %0d: observed %h", row, observed);
        end
      end

      // Latency is taken at the first rise of each output, and only from a
      // one-row window with no window after it, so the output can only be
      // that window's. Rows before the reset has acted are skipped, because
      // a four-state simulator holds X there.
      if (row >= compare_from) begin
        if (out_valid && !out_seen && window_alone && !win_valid) begin
          out_cycles = row - window_row;
        end
        if (grad_valid && !grad_seen && window_alone && !win_valid) begin
          grad_cycles = row - window_row;
        end
        out_seen  = out_seen | out_valid;
        grad_seen = grad_seen | grad_valid;
      end
    end

    if (mismatches > 0) begin
      $sformat(failure, "%0d rows differ in case %s", mismatches, test_name);
    end
  endtask

  initial begin
    string failure;

    tile_id   = '0;
    rst_n     = 1'b0;
    win_valid = 1'b0;
    win_data  = '0;
    coef      = '0;
    phasor    = '0;
    cfg_we    = 1'b0;
    cfg_apply = 1'b0;
    cfg_addr  = '0;
    cfg_data  = '0;
    scan_en   = 1'b0;
    scan_in   = '0;

    run_case(failure, out_latency, grad_latency);

    if (out_latency >= 0 && grad_latency >= 0) begin
      $display("out_data latency %0d cycles, grad latency %0d cycles", out_latency, grad_latency);
      $display("FIGURE tile_latency_cycles %0d", (grad_latency > out_latency) ? grad_latency : out_latency);
    end else begin
      $display("latency not measured in case %s", test_name);
    end

    if (failure == "") begin
      $display("case %s: %0d rows compared from row %0d", test_name, in_count - compare_from, compare_from);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", failure);
    end
    $finish;
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
