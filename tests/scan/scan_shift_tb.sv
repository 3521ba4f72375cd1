// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 3;
  localparam real TCK_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 10.0;
  localparam real FALL_DELAY = 20.0;
  localparam real SAMPLE_DELAY = 35.0;
  localparam int SEGMENTS = 5;
  localparam int SHOWN = 8;

  // Pins
  logic tck = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire str_clk;
  wire [7:0] str_data;
  wire str_frame;
  wire spi_miso;
  wire [CHAINS-1:0] scan_out;

  // The tester holds the functional inputs still and rst_n released while it shifts
  bbm_chip dut (
    .core_clk(1'b0),
    .rst_n(1'b1),
    .dig_dco(1'b0),
    .dig_data(20'd0),
    .dig_mark(1'b0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .tck(tck),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .str_clk(str_clk),
    .str_data(str_data),
    .str_frame(str_frame),
    .spi_miso(spi_miso),
    .scan_out(scan_out)
  );

  int latency [CHAINS];
  bit inverted [CHAINS];
  int margin;
  int seed;
  int segment;
  int cycles;
  int error_count = 0;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Segments: zeros, ones, zeros, random bits, zeros
  function automatic string segment_name(input int cycle);
    case (cycle / segment)
      0: return "first flush of zeros";
      1: return "flush of ones";
      2: return "second flush of zeros";
      3: return "random pattern";
      default: return "last flush of zeros";
    endcase
  endfunction

  task automatic read_settings();
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain]))
        $fatal(1, "scan: +latency%0d is not given", chain);
      if (latency[chain] < 1)
        $fatal(1, "scan: latency of chain %0d is %0d", chain, latency[chain]);
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value != 0;
    end
    if (!$value$plusargs("margin=%d", margin))
      $fatal(1, "scan: +margin is not given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  endtask

  // Fill the bits to shift in
  task automatic make_pattern();
    logic [31:0] state [CHAINS];
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = (latency[chain] > longest) ? latency[chain] : longest;
    segment = longest + margin;
    cycles = SEGMENTS * segment;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761) ^ (32'(chain + 1) << 20);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        case (cycle / segment)
          1: sent[cycle][chain] = 1'b1;
          3: sent[cycle][chain] = state[chain][31];
          default: sent[cycle][chain] = 1'b0;
        endcase
      end
    end
  endtask

  // Shift: scan_in changes after the rise, scan_out is taken before the next one
  task automatic shift_all();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tck = 1'b1;
      #(DRIVE_DELAY);
      scan_in = sent[cycle];
      #(FALL_DELAY - DRIVE_DELAY);
      tck = 1'b0;
      #(SAMPLE_DELAY - FALL_DELAY);
      seen[cycle] = scan_out;
      #(TCK_PERIOD - SAMPLE_DELAY);
      if (cycle % segment == segment - 1)
        $display("scan: %0d of %0d cycles shifted, %s done", cycle + 1, cycles, segment_name(cycle));
    end
  endtask

  // Delay with the most agreeing bits of the random pattern
  function automatic int best_delay(input int chain, output int best_agreeing);
    int agreeing;
    int best;
    best = -1;
    best_agreeing = -1;
    for (int delay = 1; delay < 2 * segment; delay++) begin
      agreeing = 0;
      for (int cycle = 3 * segment; cycle < 4 * segment; cycle++)
        if (cycle + delay < cycles && seen[cycle + delay][chain] === sent[cycle][chain] ^ inverted[chain])
          agreeing++;
      if (agreeing > best_agreeing) begin
        best_agreeing = agreeing;
        best = delay;
      end
    end
    return best;
  endfunction

  // Compare every sample from the chain latency on with the bit shifted in that long before
  // Samples before that show the chain's start state, which is unknown in a four-state simulator.
  task automatic check_chain(input int chain);
    int checked;
    int mismatches;
    int rise;
    int delay;
    int best_agreeing;
    logic expected;
    checked = 0;
    mismatches = 0;
    for (int cycle = latency[chain]; cycle < cycles; cycle++) begin
      expected = sent[cycle - latency[chain]][chain] ^ inverted[chain];
      checked++;
      if (seen[cycle][chain] !== expected) begin
        mismatches++;
        if (mismatches <= SHOWN)
          $display("scan: FAIL chain %0d cycle %0d (%s): scan_out %b, expected %b", chain, cycle,
                   segment_name(cycle - latency[chain]), seen[cycle][chain], expected);
      end
    end

    // Tell where the ones first came out
    rise = -1;
    for (int cycle = segment; cycle < 3 * segment && rise < 0; cycle++)
      if (seen[cycle][chain] === !inverted[chain])
        rise = cycle - segment;
    if (rise >= 0)
      $display("scan: chain %0d: flush of ones out after %0d cycles, chain latency %0d", chain, rise, latency[chain]);
    else
      $display("scan: chain %0d: flush of ones never came out", chain);

    if (mismatches == 0) begin
      $display("scan: chain %0d: %0d samples match the input %0d cycles earlier", chain, checked, latency[chain]);
    end else begin
      error_count += mismatches;
      delay = best_delay(chain, best_agreeing);
      $display("scan: chain %0d: %0d of %0d samples differ; the random pattern matches best %0d cycles late (%0d of %0d bits)",
               chain, mismatches, checked, delay, best_agreeing, segment);
    end
  endtask

  initial begin : main
    read_settings();
    make_pattern();
    $display("scan: %0d chains, latencies %0d %0d %0d, margin %0d, %0d cycles at %0.1f ns", CHAINS, latency[0],
             latency[1], latency[2], margin, cycles, TCK_PERIOD);
    #(TCK_PERIOD);
    shift_all();
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (error_count == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "scan: %0d failed samples", error_count);
    end
  end

endmodule
