// Deconvolution filter
module deconv
  import bbm_pkg::*;
#(
  parameter int TAPS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic [2*TAPS*12-1:0]   coef,
  input  logic                   in_valid,
  input  logic [META_W-1:0]      in_meta,
  input  logic [19:0]            in_word,
  output logic                   out_valid,
  output logic [META_W-1:0]      out_meta,
  output logic [15:0]            out_z0,
  output logic [15:0]            out_z1,
  output logic                   busy
);

  localparam int REACH = TAPS / 4;
  localparam int SLOTS = 2 * REACH + 1;
  localparam int FIRST_SAMPLE = 2 * REACH - TAPS / 2 + 1;
  localparam int SAMPLE_W = 10;
  localparam int COEF_W = 12;

  // Size the sum so that every product sum and the rounding fit
  localparam int ACC_W = COEF_W + SAMPLE_W + $clog2(TAPS);
  localparam int FACTOR_W = ACC_W - SAMPLE_W;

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

  localparam int PRODUCT_ROWS = 2 * TAPS;
  localparam int LEVELS = level_count(PRODUCT_ROWS);

  logic [SLOTS-1:0]        slot_valid;
  logic [19:0]             slot_word [SLOTS];
  logic [META_W-1:0]       slot_meta [REACH:SLOTS-1];
  logic                    release_valid;
  logic                    tree_valid;
  logic                    merge_valid;
  logic [META_W-1:0]       tree_meta;
  logic [META_W-1:0]       merge_meta;
  logic [SAMPLE_W-1:0]     sample [2*SLOTS];

  // Track bucket presence in the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      release_valid <= 1'b0;
    end else if (flush) begin
      slot_valid <= '0;
      release_valid <= 1'b0;
    end else begin
      if (in_valid)
        slot_valid <= {1'b1, slot_valid[SLOTS-1:1]};
      release_valid <= in_valid & slot_valid[REACH+1];
    end
  end

  // Shift bucket words and tags on every input
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int slot = 0; slot < SLOTS - 1; slot++)
        slot_word[slot] <= slot_word[slot+1];
      slot_word[SLOTS-1] <= in_word;
      for (int slot = REACH; slot < SLOTS - 1; slot++)
        slot_meta[slot] <= slot_meta[slot+1];
      slot_meta[SLOTS-1] <= in_meta;
    end
  end

  // An empty slot (after reset or flush) reads as zero samples, so the first buckets
  // after a flush see zero neighbors instead of stale or unknown data.
  for (genvar index = 0; index < 2 * SLOTS; index++) begin : g_sample
    assign sample[index] = slot_valid[index/2] ? slot_word[index/2][(index%2)*SAMPLE_W +: SAMPLE_W] : '0;
  end

  // Build one product tree per output
  for (genvar lane = 0; lane < 2; lane++) begin : g_output
    logic [ACC_W-1:0] product_rows [PRODUCT_ROWS];
    logic [ACC_W-1:0] tree_rows [PRODUCT_ROWS];
    logic [ACC_W-1:0] merged_sum;
    logic [ACC_W-1:0] merged_carry;
    logic [ACC_W-1:0] total;

    // Multiply each tap, sample as the recoded operand
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic signed [COEF_W-1:0]   weight;
      logic signed [FACTOR_W-1:0] factor;

      assign weight = coef[(lane*TAPS+tap)*COEF_W +: COEF_W];
      assign factor = FACTOR_W'(weight);

      booth_mul #(
        .A_W (FACTOR_W),
        .B_W (SAMPLE_W)
      ) u_product (
        .a         (factor),
        .b         (sample[FIRST_SAMPLE+tap]),
        .sum_row   (product_rows[2*tap]),
        .carry_row (product_rows[2*tap+1])
      );
    end

    // Register the product rows
    always_ff @(posedge clk)
      tree_rows <= product_rows;

    // Merge product rows level by level
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN_ROWS = rows_at(PRODUCT_ROWS, level);
      localparam int QUADS = IN_ROWS / 4;
      localparam int LEFT = IN_ROWS % 4;

      logic [ACC_W-1:0] rows_in [IN_ROWS];
      logic [ACC_W-1:0] rows_out [rows_after(IN_ROWS)];

      // Take rows from the level above
      if (level == 0) begin : g_top
        assign rows_in = tree_rows;
      end else begin : g_next
        assign rows_in = g_level[level-1].rows_out;
      end

      // Compress groups of four rows
      for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
        logic [ACC_W-1:0] sum;
        logic [ACC_W-1:0] carry;
        logic [ACC_W:0]   chain;

        assign chain[0] = 1'b0;

        for (genvar column = 0; column < ACC_W; column++) begin : g_column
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
        assign rows_out[2*quad+1] = {carry[ACC_W-2:0], 1'b0};
      end

      // Add three leftover rows in full adders
      if (LEFT == 3) begin : g_triple
        logic [ACC_W-1:0] x;
        logic [ACC_W-1:0] y;
        logic [ACC_W-1:0] z;
        logic [ACC_W-1:0] majority;

        assign x = rows_in[4*QUADS];
        assign y = rows_in[4*QUADS+1];
        assign z = rows_in[4*QUADS+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign rows_out[2*QUADS] = x ^ y ^ z;
        assign rows_out[2*QUADS+1] = {majority[ACC_W-2:0], 1'b0};
      end else begin : g_pass
        for (genvar extra = 0; extra < LEFT; extra++) begin : g_row
          assign rows_out[2*QUADS+extra] = rows_in[4*QUADS+extra];
        end
      end
    end

    // Register the last two rows
    always_ff @(posedge clk) begin
      merged_sum <= g_level[LEVELS-1].rows_out[0];
      merged_carry <= g_level[LEVELS-1].rows_out[1];
    end

    // Add them with the rounding constant
    assign total = merged_sum + merged_carry + ACC_W'(512);
  end

  // Carry tags beside the datapath stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      merge_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (flush) begin
      tree_valid <= 1'b0;
      merge_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tree_valid <= release_valid;
      merge_valid <= tree_valid;
      out_valid <= merge_valid;
    end
  end

  // Move tags and results to the outputs
  always_ff @(posedge clk) begin
    tree_meta <= slot_meta[REACH];
    merge_meta <= tree_meta;
    out_meta <= merge_meta;
    out_z0 <= 16'(signed'(g_output[0].total[ACC_W-1:SAMPLE_W]));
    out_z1 <= 16'(signed'(g_output[1].total[ACC_W-1:SAMPLE_W]));
  end

  // Report the stages behind the window only
  // Buckets left in the window at the end of a run carry no accumulate tag, and the window moves only with new buckets, so it need not hold the clock on.
  assign busy = release_valid | tree_valid | merge_valid | out_valid;

endmodule
