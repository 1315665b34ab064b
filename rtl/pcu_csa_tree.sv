// Carry-save reduction of many operands to a sum and a carry vector
//
// A Wallace tree of 3:2 counter rows: each level takes the operands in groups of
// three and passes the one or two left over to the next level, until two vectors
// remain. The construction follows "FIR Filter Design Using the Signed-Digit
// Number System and Carry Save Adders - A Comparison", section IV.A (Carry-Save
// Addition). All arithmetic is modulo 2^WIDTH.
module pcu_csa_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = OPERANDS;
    for (int i = 0; i < level; i++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows = OPERANDS;
    int levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [OPERANDS-1:0][WIDTH-1:0] rows [LEVELS+1];

  assign rows[0] = operands;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(INPUTS);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      pcu_csa #(.WIDTH(WIDTH)) u_csa (
        .a     (rows[level][3*group]),
        .b     (rows[level][3*group+1]),
        .c     (rows[level][3*group+2]),
        .sum   (rows[level+1][2*group]),
        .carry (rows[level+1][2*group+1])
      );
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign rows[level+1][row-GROUPS] = rows[level][row];
    end

    for (genvar row = OUTPUTS; row < OPERANDS; row++) begin : g_unused
      assign rows[level+1][row] = '0;
    end
  end

  assign sum = rows[LEVELS][0];
  assign carry = rows[LEVELS][1];

endmodule
