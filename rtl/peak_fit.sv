// Parabolic peak fit and charge
module peak_fit
  import bbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              in_valid,
  input  logic [META_W-1:0] in_meta,
  input  logic [23:0]       in_cm,
  input  logic [23:0]       in_c0,
  input  logic [23:0]       in_cp,
  input  logic              host_req,
  input  logic              host_we,
  input  logic [7:0]        host_addr,
  input  logic [47:0]       host_wdata,
  output logic              host_ack,
  output logic [47:0]       host_rdata,
  output logic              out_valid,
  output logic [META_W-1:0] out_meta,
  output logic [15:0]       out_phase,
  output logic [19:0]       out_charge,
  output logic              busy
);

  localparam int DIV_W = 26;
  localparam int SIDE_W = META_W + 24 + 1 + 24;
  localparam int SCALE_W = 43;
  localparam int WEIGH_W = 45;

  // Clamp to the 20-bit signed range
  function automatic logic [19:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd524287)
      return 20'h7ffff;
    else if (value < -32'sd524288)
      return 20'h80000;
    else
      return value[19:0];
  endfunction

  // Numerator, magnitude and denominator
  logic signed [24:0] forward;
  logic signed [24:0] backward;
  logic signed [25:0] curvature;

  logic              delta_valid;
  logic [META_W-1:0] delta_meta;
  logic [23:0]       delta_c0;
  logic              delta_negative;
  logic [23:0]       delta_magnitude;
  logic [25:0]       delta_den;

  // Divider operands
  logic              den_positive;
  logic [23:0]       clip_next;

  logic              clip_valid;
  logic [23:0]       clip_numerator;
  logic [DIV_W-1:0]  clip_divisor;
  logic [SIDE_W-1:0] clip_side;

  // Divider results
  logic              quotient_valid;
  logic [16:0]       quotient;
  logic [SIDE_W-1:0] quotient_side;
  logic [META_W-1:0] quotient_meta;
  logic [23:0]       quotient_c0;
  logic              quotient_negative;
  logic [23:0]       quotient_n;
  logic              divider_busy;

  // Phase and n*q rows
  logic [16:0]        bumped;
  logic [15:0]        rounded;
  logic [SCALE_W-1:0] scale_sum_next;
  logic [SCALE_W-1:0] scale_carry_next;

  logic               scale_valid;
  logic [META_W-1:0]  scale_meta;
  logic [23:0]        scale_c0;
  logic [15:0]        scale_phase;
  logic [SCALE_W-1:0] scale_sum;
  logic [SCALE_W-1:0] scale_carry;

  // Amplitude correction
  logic [SCALE_W-1:0] scale_total;

  logic              product_valid;
  logic [META_W-1:0] product_meta;
  logic [23:0]       product_c0;
  logic [15:0]       product_phase;
  logic [20:0]       product_scaled;

  // Gain and baseline macro
  logic        host_go;
  logic        host_pending;
  logic        host_read;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [47:0] macro_rdata;
  logic [47:0] entry_q;

  // Baseline subtraction
  logic signed [25:0] difference;

  logic              diff_valid;
  logic [META_W-1:0] diff_meta;
  logic [15:0]       diff_phase;
  logic [19:0]       diff_value;
  logic [23:0]       diff_gain;

  // Gain rows
  logic [WEIGH_W-1:0] weigh_sum_next;
  logic [WEIGH_W-1:0] weigh_carry_next;

  logic               weigh_valid;
  logic [META_W-1:0]  weigh_meta;
  logic [15:0]        weigh_phase;
  logic [WEIGH_W-1:0] weigh_sum;
  logic [WEIGH_W-1:0] weigh_carry;

  // Charge rounding
  logic [WEIGH_W-1:0] weigh_total;

  // Form num and den
  assign forward = 25'(signed'(in_cp)) - 25'(signed'(in_cm));
  assign backward = 25'(signed'(in_cm)) - 25'(signed'(in_cp));
  assign curvature = 26'(signed'({in_c0, 1'b0})) - 26'(signed'(in_cm)) - 26'(signed'(in_cp));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= in_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    delta_meta <= in_meta;
    delta_c0 <= in_c0;
    delta_negative <= forward[24];
    delta_magnitude <= forward[24] ? backward[23:0] : forward[23:0];
    delta_den <= curvature;
  end

  // Limit n to den, or divide zero by one when den <= 0
  assign den_positive = ~delta_den[25] & (delta_den != '0);
  assign clip_next = ({2'b00, delta_magnitude} < delta_den) ? delta_magnitude : delta_den[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clip_valid <= 1'b0;
    else
      clip_valid <= delta_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    clip_numerator <= den_positive ? clip_next : '0;
    clip_divisor <= den_positive ? delta_den : DIV_W'(1);
    clip_side <= {delta_meta, delta_c0, delta_negative, den_positive ? clip_next : 24'd0};
  end

  // Divide
  divider #(
    .WIDTH(DIV_W),
    .SIDE_W(SIDE_W)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(clip_valid),
    .in_numerator(DIV_W'(clip_numerator)),
    .in_denominator(clip_divisor),
    .in_side(clip_side),
    .out_valid(quotient_valid),
    .out_quotient(quotient),
    .out_side(quotient_side),
    .busy(divider_busy)
  );

  assign {quotient_meta, quotient_c0, quotient_negative, quotient_n} = quotient_side;

  // Round the phase and apply the sign
  assign bumped = quotient + 17'd2;
  assign rounded = 16'(bumped[16:2]);

  // Multiply n by q, both zero-extended
  booth_mul #(
    .A_W(25),
    .B_W(18)
  ) u_scale (
    .a({1'b0, quotient_n}),
    .b({1'b0, quotient}),
    .sum_row(scale_sum_next),
    .carry_row(scale_carry_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scale_valid <= 1'b0;
    else
      scale_valid <= quotient_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    scale_meta <= quotient_meta;
    scale_c0 <= quotient_c0;
    scale_phase <= quotient_negative ? -rounded : rounded;
    scale_sum <= scale_sum_next;
    scale_carry <= scale_carry_next;
  end

  // Add rows, keep (n*q) >> 19
  assign scale_total = scale_sum + scale_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= scale_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    product_meta <= scale_meta;
    product_c0 <= scale_c0;
    product_phase <= scale_phase;
    product_scaled <= scale_total[39:19];
  end

  // Read gain and baseline as the quotient leaves the divider
  assign host_go = host_req & ~host_pending & ~host_ack & ~quotient_valid & ~flush;

  assign macro_enable = quotient_valid | host_go;
  assign macro_write = host_go & host_we;
  assign macro_addr = quotient_valid ? quotient_meta[META_INDEX_LSB +: 8] : host_addr;

  sram_1p_256x48 u_gbl (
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
    if (scale_valid)
      entry_q <= macro_rdata;
    if (host_read)
      host_rdata <= macro_rdata;
  end

  // Subtract the baseline from amp = c0 + ((n*q) >> 19)
  assign difference = 26'(signed'(product_c0)) + 26'(product_scaled) - 26'(signed'(entry_q[23:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      diff_valid <= 1'b0;
    else
      diff_valid <= product_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    diff_meta <= product_meta;
    diff_phase <= product_phase;
    diff_value <= saturate(32'(difference));
    diff_gain <= entry_q[47:24];
  end

  // Multiply by the gain, zero-extended
  booth_mul #(
    .A_W(25),
    .B_W(20)
  ) u_weigh (
    .a({1'b0, diff_gain}),
    .b(diff_value),
    .sum_row(weigh_sum_next),
    .carry_row(weigh_carry_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weigh_valid <= 1'b0;
    else
      weigh_valid <= diff_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    weigh_meta <= diff_meta;
    weigh_phase <= diff_phase;
    weigh_sum <= weigh_sum_next;
    weigh_carry <= weigh_carry_next;
  end

  // Round, shift by 20 and clamp
  assign weigh_total = weigh_sum + weigh_carry + WEIGH_W'(1 << 19);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= weigh_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    out_meta <= weigh_meta;
    out_phase <= weigh_phase;
    out_charge <= saturate(32'(signed'(weigh_total[WEIGH_W-1:20])));
  end

  assign busy = delta_valid | clip_valid | divider_busy | scale_valid | product_valid | diff_valid | weigh_valid
              | out_valid | host_pending;

endmodule
