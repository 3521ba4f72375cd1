// Template correlator
module correlator
  import bbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              in_valid,
  input  logic [META_W-1:0] in_meta,
  input  logic [15:0]       in_z0,
  input  logic [15:0]       in_z1,
  input  logic              host_req,
  input  logic              host_we,
  input  logic [7:0]        host_addr,
  input  logic [47:0]       host_wdata,
  output logic              host_ack,
  output logic [47:0]       host_rdata,
  output logic              out_valid,
  output logic [META_W-1:0] out_meta,
  output logic [23:0]       out_cm,
  output logic [23:0]       out_c0,
  output logic [23:0]       out_cp,
  output logic              busy
);

  localparam int TAP_W = 12;
  localparam int LAGS = 3;

  // Widen samples so that two full-scale products and their sum fit the rows
  localparam int FACTOR_W = 17;
  localparam int SUM_W = FACTOR_W + TAP_W;

  // Bucket accepted, waiting for its template
  logic              accept;
  logic              wait_valid;
  logic [META_W-1:0] wait_meta;
  logic [15:0]       wait_z0;
  logic [15:0]       wait_z1;

  // Template macro and host port
  logic        host_go;
  logic        host_pending;
  logic        host_read;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [47:0] macro_rdata;
  logic [47:0] template_q;

  // Product stage
  logic              product_valid;
  logic [META_W-1:0] product_meta;
  logic [15:0]       product_z0;
  logic [15:0]       product_z1;

  // Merge stage
  logic [SUM_W-1:0]  tree_sum [LAGS];
  logic [SUM_W-1:0]  tree_carry [LAGS];
  logic              merge_valid;
  logic [META_W-1:0] merge_meta;
  logic [SUM_W-1:0]  merge_sum [LAGS];
  logic [SUM_W-1:0]  merge_carry [LAGS];
  logic [SUM_W-1:0]  lag_total [LAGS];

  // Read the template as the bucket arrives
  assign accept = in_valid & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wait_valid <= 1'b0;
    else
      wait_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      wait_meta <= in_meta;
      wait_z0 <= in_z0;
      wait_z1 <= in_z1;
    end
  end

  // Serve the host in cycles without a template read
  assign host_go = host_req & ~host_pending & ~host_ack & ~in_valid & ~flush;

  assign macro_enable = accept | host_go;
  assign macro_write = host_go & host_we;
  assign macro_addr = in_valid ? in_meta[META_INDEX_LSB +: 8] : host_addr;

  sram_1p_256x48 u_tpl (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .addr(macro_addr),
    .wdata(host_wdata),
    .rdata(macro_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_read <= 1'b0;
      host_ack <= 1'b0;
    end else if (flush) begin
      host_pending <= 1'b0;
      host_read <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_pending <= host_go;
      host_read <= host_go & ~host_we;
      host_ack <= host_pending;
    end
  end

  // Capture macro output in the read registers
  always_ff @(posedge clk) begin
    if (wait_valid)
      template_q <= macro_rdata;
    if (host_read)
      host_rdata <= macro_rdata;
  end

  // Move samples beside the template
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= wait_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    if (wait_valid) begin
      product_meta <= wait_meta;
      product_z0 <= wait_z0;
      product_z1 <= wait_z1;
    end
  end

  // Correlate at the three lags, taps 2-L and 3-L on z0 and z1
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic [SUM_W-1:0] product_rows [4];
    logic [SUM_W-1:0] carry;
    logic [SUM_W:0]   chain;

    // Multiply both samples, template as the recoded operand
    booth_mul #(
      .A_W(FACTOR_W),
      .B_W(TAP_W)
    ) u_early (
      .a(FACTOR_W'(signed'(product_z0))),
      .b(template_q[(2-lag)*TAP_W +: TAP_W]),
      .sum_row(product_rows[0]),
      .carry_row(product_rows[1])
    );

    booth_mul #(
      .A_W(FACTOR_W),
      .B_W(TAP_W)
    ) u_late (
      .a(FACTOR_W'(signed'(product_z1))),
      .b(template_q[(3-lag)*TAP_W +: TAP_W]),
      .sum_row(product_rows[2]),
      .carry_row(product_rows[3])
    );

    // Compress four rows to two
    assign chain[0] = 1'b0;

    for (genvar column = 0; column < SUM_W; column++) begin : g_column
      compressor_4to2 u_compressor (
        .a(product_rows[0][column]),
        .b(product_rows[1][column]),
        .c(product_rows[2][column]),
        .d(product_rows[3][column]),
        .cin(chain[column]),
        .sum(tree_sum[lag][column]),
        .carry(carry[column]),
        .cout(chain[column+1])
      );
    end

    assign tree_carry[lag] = {carry[SUM_W-2:0], 1'b0};
  end

  // Register the two rows of every lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= product_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    merge_meta <= product_meta;
    for (int lag = 0; lag < LAGS; lag++) begin
      merge_sum[lag] <= tree_sum[lag];
      merge_carry[lag] <= tree_carry[lag];
    end
  end

  // Add rows and drop six fraction bits
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_total
    assign lag_total[lag] = merge_sum[lag] + merge_carry[lag];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= merge_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    out_meta <= merge_meta;
    out_cm <= 24'(signed'(lag_total[0][SUM_W-1:6]));
    out_c0 <= 24'(signed'(lag_total[1][SUM_W-1:6]));
    out_cp <= 24'(signed'(lag_total[2][SUM_W-1:6]));
  end

  assign busy = wait_valid | product_valid | merge_valid | out_valid | host_pending;

endmodule
