// Booth multiplier testbench
module booth_mul_tb;

  localparam int CONFIGS = 13;
  localparam int A_WIDTHS [CONFIGS] = '{3, 5, 6, 7, 8, 16, 10, 12, 26, 25, 16, 15, 12};
  localparam int B_WIDTHS [CONFIGS] = '{2, 3, 4, 5, 6, 12, 12, 10, 18, 21, 10, 10, 16};
  localparam int RANDOM_PAIRS = 200000;

  int errors = 0;
  int finished = 0;
  longint checked = 0;

  for (genvar index = 0; index < CONFIGS; index++) begin : g_config
    localparam int A_W = A_WIDTHS[index];
    localparam int B_W = B_WIDTHS[index];
    localparam int W = A_W + B_W;
    localparam bit EXHAUSTIVE = (W <= 14);

    logic signed [A_W-1:0] a;
    logic signed [B_W-1:0] b;
    logic        [W-1:0]   sum_row;
    logic        [W-1:0]   carry_row;

    booth_mul #(.A_W(A_W), .B_W(B_W)) u_dut (
      .a         (a),
      .b         (b),
      .sum_row   (sum_row),
      .carry_row (carry_row)
    );

    // Compare row sum with the exact product
    task automatic check();
      logic [W-1:0] expected;
      logic [W-1:0] result;
      #1;
      expected = W'(longint'(a) * longint'(b));
      result = sum_row + carry_row;
      checked++;
      if (result !== expected) begin
        errors++;
        if (errors <= 10)
          $error("%0dx%0d: a=%0d b=%0d gives %h, expected %h", A_W, B_W, a, b, result, expected);
      end
    endtask

    // Pick an operand, often an extreme value
    function automatic logic [63:0] operand(input int width);
      logic [63:0] value;
      value = {$urandom(), $urandom()};
      case ($urandom_range(0, 7))
        0: value = 64'd1 << (width - 1);
        1: value = (64'd1 << (width - 1)) - 1;
        2: value = '1;
        3: value = 64'($urandom_range(0, 3));
        default: ;
      endcase
      return value;
    endfunction

    initial begin
      logic [63:0] value_a;
      logic [63:0] value_b;
      if (EXHAUSTIVE) begin
        for (int x = 0; x < (1 << A_W); x++) begin
          for (int y = 0; y < (1 << B_W); y++) begin
            a = A_W'(x);
            b = B_W'(y);
            check();
          end
        end
        $display("booth_mul %0dx%0d: all %0d pairs done", A_W, B_W, 1 << W);
      end else begin
        for (int pair = 0; pair < RANDOM_PAIRS; pair++) begin
          value_a = operand(A_W);
          value_b = operand(B_W);
          a = value_a[A_W-1:0];
          b = value_b[B_W-1:0];
          check();
        end
        $display("booth_mul %0dx%0d: %0d random pairs done", A_W, B_W, RANDOM_PAIRS);
      end
      finished++;
    end
  end

  // Report once every width is done
  initial begin
    wait (finished == CONFIGS);
    if (errors != 0)
      $fatal(1, "booth_mul_tb FAILED: %0d of %0d products wrong", errors, checked);
    $display("booth_mul_tb PASSED: %0d products checked", checked);
    $finish;
  end

endmodule
