// ======================================================================
// scan_shift_tb.sv : shift flush patterns through every scan chain
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD     = 5.0;
  localparam int  FLUSH      = 32;
  localparam int  CODE       = 16;
  localparam int  PULSE      = FLUSH + CODE + 16;
  localparam int  TAIL       = 24;
  localparam int  SHOW_LIMIT = 10;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int length    [CHAINS];
  bit inverted  [CHAINS];
  int checked   [CHAINS];
  int mismatches[CHAINS];
  int unknowns  [CHAINS];

  // ====================================================================
  // Design
  // ====================================================================

  // Shift mode: scan_en high, every other input held at 0, and aclk
  // with the same 5 ns waveform as clk.
`ifdef LEVEL_TOP
  ptc dut (
    .clk           (clk),
    .aclk          (clk),
    .rst_n         (1'b0),
    .s_axi_aresetn (1'b0),
    .din_valid     (1'b0),
    .din           ('0),
    .dout_valid    (),
    .dout          (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  ptc_tile dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .tile_id    ('0),
    .win_valid  (1'b0),
    .win_data   ('0),
    .coef       ('0),
    .phasor     ('0),
    .cfg_we     (1'b0),
    .cfg_apply  (1'b0),
    .cfg_addr   ('0),
    .cfg_data   ('0),
    .out_valid  (),
    .out_data   (),
    .grad_valid (),
    .grad       (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // ====================================================================
  // Pattern
  // ====================================================================

  // 0011 repeated, then a 16-bit code of the chain number, so that two
  // chains of one length still differ, then a single 1 in zeros. The
  // odd multiplier gives every chain its own code.
  function automatic bit pattern(int chain, int index);
    logic [15:0] code;

    if (index < 0) begin
      return 1'b0;
    end
    if (index < FLUSH) begin
      return (index % 4) >= 2;
    end
    if (index < FLUSH + CODE) begin
      code = 16'((chain + 1) * 40503);
      return code[FLUSH + CODE - 1 - index];
    end
    return index == PULSE;
  endfunction

  // ====================================================================
  // Chain table
  // ====================================================================

  string table_file;
  int    longest;

  task automatic read_table();
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int rows;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL  no +chains= table given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("FAIL  cannot read %s", table_file);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length <= 0) begin
        $display("FAIL  bad row %0d %0d %0d in %s", chain, chain_length, chain_inverted, table_file);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted != 0;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("FAIL  %s gives %0d rows for %0d chains", table_file, rows, CHAINS);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("FAIL  %s gives no length for chain %0d", table_file, c);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  endtask

  // ====================================================================
  // Shift and compare
  // ====================================================================

  // Bit i is set up before rising edge i. After edge e, scan_out shows
  // bit e - length + 1 of the pattern, inverted on an inverting chain.
  initial begin
    int  cycles;
    int  index;
    bit  expected;
    int  failures;

    read_table();
    cycles = longest + PULSE + TAIL;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c]    = 0;
      mismatches[c] = 0;
      unknowns[c]   = 0;
      scan_in[c]    = pattern(c, 0);
    end

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        index = edge_count - length[c] + 1;
        if (index >= 0) begin
          expected = pattern(c, index) ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            unknowns[c]++;
            if (unknowns[c] <= SHOW_LIMIT) begin
              $display("unknown   chain %0d after edge %0d: scan_out is %b", c, edge_count, scan_out[c]);
            end
          end else if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= SHOW_LIMIT) begin
              $display("mismatch  chain %0d after edge %0d: pattern bit %0d, expected %b, got %b",
                       c, edge_count, index, expected, scan_out[c]);
            end
          end
        end
        scan_in[c] = pattern(c, edge_count + 1);
      end
    end

    // ==================================================================
    // Verdict
    // ==================================================================

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  length %5d  %s  checked %5d  mismatches %0d  unknown %0d",
               c, length[c], inverted[c] ? "inverted    " : "not inverted",
               checked[c], mismatches[c], unknowns[c]);
      if (mismatches[c] != 0 || unknowns[c] != 0 || checked[c] < PULSE + TAIL) begin
        failures++;
      end
    end
    $display("%0d chains, %0d shift cycles at %.1f ns, %0d failing", CHAINS, cycles, PERIOD, failures);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
