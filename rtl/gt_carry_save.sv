// Carry-save adder tree reducing a set of rows to a sum and a carry row.
module gt_carry_save #(
  parameter int WIDTH = 52,
  parameter int ROWS = 28
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a level of 3:2 compressors
  function automatic int rows_after(input int rows_in, input int levels);
    int remaining;
    remaining = rows_in;
    for (int l = 0; l < levels; l++) begin
      remaining = 2 * (remaining / 3) + (remaining % 3);
    end
    return remaining;
  endfunction

  function automatic int level_count(input int rows_in);
    int levels;
    levels = 0;
    while (rows_after(rows_in, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level;

  assign level[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = rows_after(ROWS, l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = rows_after(ROWS, l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[l][3 * g];
      assign b = level[l][3 * g + 1];
      assign c = level[l][3 * g + 2];
      assign level[l + 1][2 * g] = a ^ b ^ c;
      assign level[l + 1][2 * g + 1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign level[l + 1][r - GROUPS] = level[l][r];
    end

    for (genvar r = OUT; r < ROWS; r++) begin : g_unused
      assign level[l + 1][r] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
