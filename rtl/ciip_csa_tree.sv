// ============================================================================
// ciip_csa_tree.sv  Carry-save reduction of rows to two
// ============================================================================

module ciip_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of levels of 3:2 compressors
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // The sum is taken modulo 2^WIDTH, so carries out of the top bit are
  // dropped. Callers size WIDTH for the largest result. Constant zero bits
  // at the row ends are left for synthesis to remove.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_rows
    logic [ROWS-1:0][WIDTH-1:0] value;
  end

  assign g_rows[0].value = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = g_rows[level].value[3 * group];
      assign b = g_rows[level].value[3 * group + 1];
      assign c = g_rows[level].value[3 * group + 2];
      assign g_rows[level + 1].value[2 * group]     = a ^ b ^ c;
      assign g_rows[level + 1].value[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign g_rows[level + 1].value[2 * GROUPS + row - 3 * GROUPS] = g_rows[level].value[row];
    end

    for (genvar row = 2 * GROUPS + COUNT - 3 * GROUPS; row < ROWS; row++) begin : g_unused
      assign g_rows[level + 1].value[row] = '0;
    end
  end

  assign sum = g_rows[LEVELS].value[0];

  if (ROWS > 1) begin : g_carry
    assign carry = g_rows[LEVELS].value[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
