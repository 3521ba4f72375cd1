// Divider unit testbench
module divider_tb;

  localparam int WIDTH = 26;
  localparam int SIDE_W = 20;
  localparam int LATENCY = 8;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              flush = 1'b0;
  logic              in_valid = 1'b0;
  logic [WIDTH-1:0]  in_numerator = '0;
  logic [WIDTH-1:0]  in_denominator = '0;
  logic [SIDE_W-1:0] in_side = '0;
  logic              out_valid;
  logic [16:0]       out_quotient;
  logic [SIDE_W-1:0] out_side;
  logic              busy;

  divider #(
    .WIDTH(WIDTH),
    .SIDE_W(SIDE_W)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_numerator(in_numerator),
    .in_denominator(in_denominator),
    .in_side(in_side),
    .out_valid(out_valid),
    .out_quotient(out_quotient),
    .out_side(out_side),
    .busy(busy)
  );

  always #5 clk = ~clk;

  // Expected results in issue order
  typedef struct {
    longint      cycle;
    logic [16:0] quotient;
    logic [SIDE_W-1:0] side;
    logic [WIDTH-1:0]  numerator;
    logic [WIDTH-1:0]  denominator;
  } expect_t;

  expect_t expected[$];
  longint cycle = 0;
  int checked = 0;
  int errors = 0;
  int tag = 0;
  int gap_percent = 30;

  function automatic logic [16:0] reference(input longint n, input longint d);
    return 17'((n << 16) / d);
  endfunction

  // Check every output against the queue
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        expect_t head;
        head = expected.pop_front();
        if (out_quotient !== head.quotient || out_side !== head.side || cycle - head.cycle != LATENCY) begin
          $error("n=%0d den=%0d: q=%0d side=%0d after %0d cycles, expected q=%0d side=%0d after %0d",
                 head.numerator, head.denominator, out_quotient, out_side, cycle - head.cycle,
                 head.quotient, head.side, LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_numerator = 'x;
      in_denominator = 'x;
    end
  endtask

  // Present one division, with a random gap before it
  task automatic issue(input longint n, input longint d);
    expect_t item;
    while ($urandom_range(99) < gap_percent)
      idle_cycles(1);
    @(negedge clk);
    in_valid = 1'b1;
    in_numerator = WIDTH'(n);
    in_denominator = WIDTH'(d);
    in_side = SIDE_W'(tag);
    item.cycle = cycle;
    item.quotient = reference(n, d);
    item.side = SIDE_W'(tag);
    item.numerator = WIDTH'(n);
    item.denominator = WIDTH'(d);
    expected.push_back(item);
    tag++;
  endtask

  task automatic drain();
    idle_cycles(LATENCY + 2);
    if (busy !== 1'b0) begin
      $error("busy high when empty");
      errors++;
    end
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  function automatic longint random_below(input longint limit);
    longint value;
    value = {$urandom(), $urandom()};
    if (value < 0)
      value = -value;
    return value % limit;
  endfunction

  initial begin
    longint d;
    longint n;
    int bits;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Sweep small values
    $display("divider_tb: exhaustive sweep, den 1..255");
    for (d = 1; d < 256; d++)
      for (n = 0; n <= d; n++)
        issue(n, d);
    drain();
    $display("divider_tb: %0d checked", checked);

    // Hit the corners
    $display("divider_tb: corner values");
    gap_percent = 0;
    issue(0, 1);
    issue(1, 1);
    issue(0, (1 << WIDTH) - 1);
    issue((1 << WIDTH) - 1, (1 << WIDTH) - 1);
    issue((1 << WIDTH) - 2, (1 << WIDTH) - 1);
    issue(1, (1 << WIDTH) - 1);
    issue((1 << (WIDTH - 1)), (1 << WIDTH) - 1);
    issue((1 << (WIDTH - 1)) - 1, (1 << (WIDTH - 1)));
    for (bits = 1; bits <= WIDTH; bits++) begin
      d = (longint'(1) << bits) - 1;
      issue(d, d);
      issue(0, d);
      issue(d - 1, d);
      issue(d / 2, d);
    end
    drain();

    // Draw random operands of every length
    $display("divider_tb: random full width");
    gap_percent = 40;
    repeat (40000) begin
      bits = $urandom_range(WIDTH, 1);
      d = random_below(longint'(1) << bits);
      if (d == 0)
        d = 1;
      case ($urandom_range(3))
        0: n = d;
        1: n = random_below(d + 1) / (longint'(1) << $urandom_range(10));
        default: n = random_below(d + 1);
      endcase
      issue(n, d);
    end
    drain();
    $display("divider_tb: %0d checked", checked);

    // Flush with results in flight
    $display("divider_tb: flush");
    gap_percent = 0;
    repeat (LATENCY - 2)
      issue(random_below(1000), 1000);
    @(negedge clk);
    in_valid = 1'b1;
    flush = 1'b1;
    expected.delete();
    @(negedge clk);
    flush = 1'b0;
    in_valid = 1'b0;
    drain();
    issue(3, 4);
    issue(4, 4);
    idle_cycles(LATENCY - 1);
    if (busy !== 1'b1) begin
      $error("busy low with a division in flight");
      errors++;
    end
    drain();

    if (checked < 70000) begin
      $error("only %0d results checked", checked);
      errors++;
    end
    $display("divider_tb: %0d results checked, %0d errors", checked, errors);
    if (errors == 0)
      $display("divider_tb: PASS");
    else
      $fatal(1, "divider_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
