// Radix-4 pipelined divider
module divider #(
  parameter int WIDTH = 26,
  parameter int SIDE_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              in_valid,
  input  logic [WIDTH-1:0]  in_numerator,
  input  logic [WIDTH-1:0]  in_denominator,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic [16:0]       out_quotient,
  output logic [SIDE_W-1:0] out_side,
  output logic              busy
);

  localparam int STAGES = 8;
  localparam int TRIAL_W = WIDTH + 3;

  // Pipeline registers, index 0 is the input
  logic              valid [STAGES+1];
  logic              equal [STAGES+1];
  logic [WIDTH-1:0]  remainder [STAGES+1];
  logic [WIDTH-1:0]  denominator [STAGES+1];
  logic [15:0]       quotient [STAGES+1];
  logic [SIDE_W-1:0] side [STAGES+1];

  // Flag n = den, so the digits can assume n < den
  assign valid[0] = in_valid;
  assign equal[0] = (in_numerator == in_denominator);
  assign remainder[0] = in_numerator;
  assign denominator[0] = in_denominator;
  assign quotient[0] = '0;
  assign side[0] = in_side;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    logic [TRIAL_W-1:0]   shifted;
    logic [TRIAL_W-1:0]   trial1;
    logic [TRIAL_W-1:0]   trial2;
    logic [TRIAL_W-1:0]   trial3;
    logic [1:0]       digit;
    logic [WIDTH-1:0] next_remainder;

    // Try all three multiples at once
    assign shifted = TRIAL_W'({remainder[s], 2'b00});
    assign trial1 = shifted - TRIAL_W'(denominator[s]);
    assign trial2 = shifted - TRIAL_W'({denominator[s], 1'b0});
    assign trial3 = shifted - TRIAL_W'(denominator[s]) - TRIAL_W'({denominator[s], 1'b0});

    // Pick the largest multiple that fits
    always_comb begin
      if (!trial3[TRIAL_W-1]) begin
        digit = 2'd3;
        next_remainder = trial3[WIDTH-1:0];
      end else if (!trial2[TRIAL_W-1]) begin
        digit = 2'd2;
        next_remainder = trial2[WIDTH-1:0];
      end else if (!trial1[TRIAL_W-1]) begin
        digit = 2'd1;
        next_remainder = trial1[WIDTH-1:0];
      end else begin
        digit = 2'd0;
        next_remainder = shifted[WIDTH-1:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        valid[s+1] <= 1'b0;
      else
        valid[s+1] <= valid[s] & ~flush;
    end

    always_ff @(posedge clk) begin
      equal[s+1] <= equal[s];
      remainder[s+1] <= next_remainder;
      denominator[s+1] <= denominator[s];
      side[s+1] <= side[s];
    end

    // Force the digits to zero in the last stage when n = den
    if (s == STAGES - 1) begin : g_last
      always_ff @(posedge clk)
        quotient[s+1] <= {quotient[s][13:0], digit} & {16{~equal[s]}};
    end else begin : g_inner
      always_ff @(posedge clk)
        quotient[s+1] <= {quotient[s][13:0], digit};
    end

  end

  assign out_valid = valid[STAGES];
  assign out_quotient = {equal[STAGES], quotient[STAGES]};
  assign out_side = side[STAGES];

  always_comb begin
    busy = 1'b0;
    for (int stage = 1; stage <= STAGES; stage++)
      busy |= valid[stage];
  end

endmodule
