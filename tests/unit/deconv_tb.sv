// Deconvolution filter testbench
module deconv_tb;
  import bbm_pkg::*;

  parameter int TAPS = 6;
  parameter int BUCKETS = 3000;

  localparam int REACH = TAPS / 4;
  localparam int LATENCY = 4;
  localparam int ROUNDS = 6;

  typedef struct {
    logic [META_W-1:0] meta;
    logic [15:0]       z0;
    logic [15:0]       z1;
    longint            cycle;
  } result_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 flush = 1'b0;
  logic [2*TAPS*12-1:0] coef;
  logic                 in_valid = 1'b0;
  logic [META_W-1:0]    in_meta;
  logic [19:0]          in_word;
  logic                 out_valid;
  logic [META_W-1:0]    out_meta;
  logic [15:0]          out_z0;
  logic [15:0]          out_z1;
  logic                 busy;

  longint  cycle = 0;
  longint  last_accept = -1;
  longint  last_flush = 0;
  int      errors = 0;
  int      outputs = 0;
  int      identity_checks = 0;
  bit      pass_through = 1'b0;
  int      coefficient [2][TAPS];
  int      history [$];
  logic [META_W-1:0] history_meta [$];
  result_t expected [$];

  deconv #(.TAPS(TAPS)) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .coef      (coef),
    .in_valid  (in_valid),
    .in_meta   (in_meta),
    .in_word   (in_word),
    .out_valid (out_valid),
    .out_meta  (out_meta),
    .out_z0    (out_z0),
    .out_z1    (out_z1),
    .busy      (busy)
  );

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Report a mismatch
  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", cycle, text);
  endfunction

  // Load coefficients into the bus
  function automatic void load_coefficients();
    for (int lane = 0; lane < 2; lane++)
      for (int tap = 0; tap < TAPS; tap++)
        coef[(lane*TAPS+tap)*12 +: 12] = 12'(coefficient[lane][tap]);
  endfunction

  // Pick a signed value, often an extreme one
  function automatic int pick(input int width, input int extreme_share);
    int low;
    int high;
    low = -(1 << (width - 1));
    high = (1 << (width - 1)) - 1;
    if ($urandom_range(0, 99) < extreme_share)
      return ($urandom_range(0, 1) != 0) ? low : high;
    return int'($urandom_range(0, high - low)) + low;
  endfunction

  // Filter one bucket in the reference model
  function automatic void expect_bucket(input int bucket, input longint accept_cycle);
    result_t result;
    int      accumulator;
    int      index;
    int      z [2];
    for (int lane = 0; lane < 2; lane++) begin
      accumulator = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        index = 2 * bucket - TAPS / 2 + 1 + tap;
        if (index >= 0)
          accumulator += coefficient[lane][tap] * history[index];
      end
      z[lane] = (accumulator + 512) >>> 10;
      if (z[lane] < -32768 || z[lane] > 32767)
        fail($sformatf("reference z out of 16 bits: %0d", z[lane]));
    end
    if (pass_through) begin
      identity_checks++;
      if (z[0] != history[2*bucket] || z[1] != history[2*bucket+1])
        fail("reference does not pass samples through with reset coefficients");
    end
    result.meta = history_meta[bucket];
    result.z0 = 16'(z[0]);
    result.z1 = 16'(z[1]);
    result.cycle = accept_cycle + longint'(LATENCY);
    expected.push_back(result);
  endfunction

  // Check outputs in the middle of every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        outputs++;
        if (expected.size() == 0) begin
          fail("unexpected output");
        end else begin
          result_t want;
          want = expected.pop_front();
          if (want.cycle != cycle)
            fail($sformatf("output due in cycle %0d came in cycle %0d", want.cycle, cycle));
          if (out_meta !== want.meta || out_z0 !== want.z0 || out_z1 !== want.z1)
            fail($sformatf("meta %h z0 %0d z1 %0d, expected meta %h z0 %0d z1 %0d",
                           out_meta, $signed(out_z0), $signed(out_z1),
                           want.meta, $signed(want.z0), $signed(want.z1)));
        end
      end else if (expected.size() != 0 && expected[0].cycle <= cycle) begin
        fail($sformatf("output due in cycle %0d missing", expected[0].cycle));
        void'(expected.pop_front());
      end
      if (expected.size() != 0 && expected[0].cycle <= cycle + longint'(LATENCY) - 1 && busy !== 1'b1)
        fail("busy low while a bucket is behind the window");
      if (expected.size() == 0 && !out_valid && cycle > last_flush && busy !== 1'b0)
        fail("busy high with nothing behind the window");
    end
  end

  // Clear the window and everything in flight
  task automatic do_flush(input bit with_input);
    flush = 1'b1;
    in_valid = with_input;
    in_word = 20'($urandom());
    in_meta = 12'($urandom());
    last_flush = cycle;
    history.delete();
    history_meta.delete();
    while (expected.size() != 0 && expected[$].cycle > cycle)
      void'(expected.pop_back());
    @(posedge clk);
    #1;
    flush = 1'b0;
    in_valid = 1'b0;
  endtask

  // Stream buckets with random gaps
  task automatic send_buckets(input int count, input int extreme_share, input int flush_at);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      if (sent == flush_at) begin
        do_flush(1'b1);
        flush_at = -1;
      end else if ($urandom_range(0, 63) == 0) begin
        repeat ($urandom_range(4, 20)) @(posedge clk);
      end else if ($urandom_range(0, 3) != 0) begin
        int s0;
        int s1;
        s0 = pick(10, extreme_share);
        s1 = pick(10, extreme_share);
        in_valid = 1'b1;
        in_word = {10'(s1), 10'(s0)};
        in_meta = 12'($urandom());
        last_accept = cycle;
        history.push_back(s0);
        history.push_back(s1);
        history_meta.push_back(in_meta);
        if (history_meta.size() > REACH)
          expect_bucket(history_meta.size() - 1 - REACH, cycle);
        sent++;
      end
    end
    @(posedge clk);
    #1;
    in_valid = 1'b0;
  endtask

  initial begin
    coef = '0;
    in_word = '0;
    in_meta = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      int extreme_share;
      extreme_share = 5;
      pass_through = (round == 0);
      for (int tap = 0; tap < TAPS; tap++) begin
        case (round)
          0: begin
            coefficient[0][tap] = (tap == TAPS / 2 - 1) ? 1024 : 0;
            coefficient[1][tap] = (tap == TAPS / 2) ? 1024 : 0;
          end
          1: begin
            coefficient[0][tap] = -2048;
            coefficient[1][tap] = 2047;
            extreme_share = 100;
          end
          default: begin
            coefficient[0][tap] = pick(12, 10);
            coefficient[1][tap] = pick(12, 10);
          end
        endcase
      end
      load_coefficients();
      $display("deconv_tb TAPS=%0d: round %0d, %0d buckets", TAPS, round, BUCKETS);
      send_buckets(BUCKETS, extreme_share, (round >= 2) ? int'($urandom_range(10, BUCKETS - 10)) : -1);
      repeat (LATENCY + 2) @(posedge clk);
      if (expected.size() != 0)
        fail($sformatf("%0d outputs still missing", expected.size()));
      @(posedge clk);
      #1;
      do_flush(1'b0);
      repeat (3) @(posedge clk);
    end

    if (identity_checks == 0 || outputs < ROUNDS * (BUCKETS - 2 * REACH - 2))
      fail($sformatf("too few checks: %0d outputs, %0d identity", outputs, identity_checks));
    if (errors != 0)
      $fatal(1, "deconv_tb TAPS=%0d FAILED: %0d errors in %0d outputs", TAPS, errors, outputs);
    $display("deconv_tb TAPS=%0d PASSED: %0d outputs checked, %0d against pass-through", TAPS, outputs, identity_checks);
    $finish;
  end

endmodule
