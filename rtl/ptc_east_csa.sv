// ======================================================================
// ptc_east_csa.sv : carry-save reduction of rows to two
// ======================================================================

module ptc_east_csa #(
  parameter int WIDTH = 16,
  parameter int ROWS  = 3
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // ------------------------------------------------------------------
  // Level sizes
  // ------------------------------------------------------------------

  function automatic int reduced(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;

    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;

    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = reduced(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ------------------------------------------------------------------
  // 3:2 compressor levels
  // ------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = rows[index*WIDTH +: WIDTH];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a        = g_level[level-1].row[3*group];
        assign b        = g_level[level-1].row[3*group+1];
        assign c        = g_level[level-1].row[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);

        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign row[2*GROUPS+index-3*GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  assign sum = g_level[LEVELS].row[0];

  if (ROWS > 1) begin : g_two
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
