// Radix-4 Booth multiplier core
module booth_mul #(
  parameter int A_W = 16,
  parameter int B_W = 12
) (
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic        [A_W+B_W-1:0] sum_row,
  output logic        [A_W+B_W-1:0] carry_row
);

  localparam int W = A_W + B_W;
  localparam int GROUPS = (B_W + 1) / 2;
  localparam int ROWS = GROUPS + 1;

  // Count rows left after one tree level
  function automatic int rows_after(input int rows);
    return 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
  endfunction

  // Count tree levels down to two rows
  function automatic int level_count(input int rows);
    int count;
    count = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      count++;
    end
    return count;
  endfunction

  // Count rows entering a given level
  function automatic int rows_at(input int rows, input int level);
    for (int step = 0; step < level; step++)
      rows = rows_after(rows);
    return rows;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [2*GROUPS:0] b_padded;
  logic [A_W:0]      a_single;
  logic [A_W:0]      a_double;
  logic [GROUPS-1:0] negative;
  logic [W-1:0]      partial [ROWS];

  // Pad multiplier with a zero below and its sign above
  assign b_padded = {{(2 * GROUPS - B_W){b[B_W-1]}}, b, 1'b0};

  // Form multiplicand and its double
  assign a_single = {a[A_W-1], a};
  assign a_double = {a, 1'b0};

  // Build one partial product row per Booth digit
  for (genvar group = 0; group < GROUPS; group++) begin : g_digit
    logic [2:0]   triplet;
    logic         select_one;
    logic         select_two;
    logic [A_W:0] product;
    logic [W+3:0] row;

    // Recode three multiplier bits
    assign triplet = b_padded[2*group +: 3];
    assign select_one = triplet[1] ^ triplet[0];
    assign select_two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[group] = triplet[2];

    // Select and invert multiplicand
    assign product = ({(A_W + 1){select_one}} & a_single | {(A_W + 1){select_two}} & a_double) ^ {(A_W + 1){negative[group]}};

    // Place row with constant-one sign extension and the previous digit's increment
    if (group == 0) begin : g_first
      assign row = {{(W + 1 - A_W){1'b0}}, ~product[A_W], product[A_W], product};
    end else begin : g_other
      assign row = ({{(W + 2 - A_W){1'b0}}, 1'b1, ~product[A_W], product[A_W-1:0]} << (2 * group))
                 | ({{(W + 3){1'b0}}, negative[group-1]} << (2 * group - 2));
    end

    assign partial[group] = row[W-1:0];
  end

  // Add last digit's increment as its own row
  assign partial[GROUPS] = W'({negative[GROUPS-1]}) << (2 * GROUPS - 2);

  // Reduce rows level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(ROWS, level);
    localparam int QUADS = IN_ROWS / 4;
    localparam int LEFT = IN_ROWS % 4;

    logic [W-1:0] rows_in [IN_ROWS];
    logic [W-1:0] rows_out [rows_after(IN_ROWS)];

    // Take rows from the level above
    if (level == 0) begin : g_top
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    // Compress groups of four rows
    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      logic [W-1:0] sum;
      logic [W-1:0] carry;
      logic [W:0]   chain;

      assign chain[0] = 1'b0;

      for (genvar column = 0; column < W; column++) begin : g_column
        compressor_4to2 u_compressor (
          .a     (rows_in[4*quad][column]),
          .b     (rows_in[4*quad+1][column]),
          .c     (rows_in[4*quad+2][column]),
          .d     (rows_in[4*quad+3][column]),
          .cin   (chain[column]),
          .sum   (sum[column]),
          .carry (carry[column]),
          .cout  (chain[column+1])
        );
      end

      assign rows_out[2*quad] = sum;
      assign rows_out[2*quad+1] = {carry[W-2:0], 1'b0};
    end

    // Add three leftover rows in full adders
    if (LEFT == 3) begin : g_triple
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;
      logic [W-1:0] majority;

      assign x = rows_in[4*QUADS];
      assign y = rows_in[4*QUADS+1];
      assign z = rows_in[4*QUADS+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign rows_out[2*QUADS] = x ^ y ^ z;
      assign rows_out[2*QUADS+1] = {majority[W-2:0], 1'b0};
    end else begin : g_pass
      for (genvar extra = 0; extra < LEFT; extra++) begin : g_row
        assign rows_out[2*QUADS+extra] = rows_in[4*QUADS+extra];
      end
    end
  end

  // Hand out the last two rows
  if (LEVELS == 0) begin : g_direct
    assign sum_row = partial[0];
    assign carry_row = partial[1];
  end else begin : g_reduced
    assign sum_row = g_level[LEVELS-1].rows_out[0];
    assign carry_row = g_level[LEVELS-1].rows_out[1];
  end

endmodule
