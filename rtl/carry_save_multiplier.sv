// Unsigned product reduced to a sum row and a carry row by 3:2 compressors.
module carry_save_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  function automatic int rows_at(int level);
    int rows = B_WIDTH;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] partial [B_WIDTH];

  // PARTIAL PRODUCTS
  for (genvar row = 0; row < B_WIDTH; row++) begin : g_partial
    assign partial[row] = b[row] ? WIDTH'(a) << row : '0;
  end

  // REDUCTION
  // Carries out of the top bit are dropped because the product fits in WIDTH
  // bits, so the two rows still add up to it modulo 2^WIDTH.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);
    localparam int GROUPS = ROWS / 3;

    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] reduced [ROWS-GROUPS];

    if (level == 0) begin : g_first
      assign rows = partial;
    end else begin : g_next
      assign rows = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = rows[3*group];
      assign second = rows[3*group+1];
      assign third = rows[3*group+2];
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign reduced[row-GROUPS] = rows[row];
    end
  end

  assign sum = g_level[LEVELS-1].reduced[0];
  assign carry = g_level[LEVELS-1].reduced[1];

endmodule
