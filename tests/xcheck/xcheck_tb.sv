// Known outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.505;
  localparam real DCO_PERIOD = 10.007;
  localparam real DCO_PHASE = 3.139;
  localparam real DATA_DELAY = 3.5;
  localparam real SCLK_HALF = 25.0;
  localparam real RELEASE_NS = 201.7;
  localparam real END_NS = 8000.0;
  localparam logic [31:0] CHIP_ID = 32'h4B42_4D01;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [31:0] CONTROL_STREAM_EN = 32'h0000_0002;
  localparam int SHOWN = 10;

  // Pins, every input at a known level from the start
  logic core_clk = 1'b0;
  logic rst_n;
  logic dig_dco = 1'b0;
  logic [19:0] dig_data = '0;
  logic dig_mark = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tck = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = '0;
  wire str_clk;
  wire [7:0] str_data;
  wire str_frame;
  wire spi_miso;
  wire [2:0] scan_out;

  bbm_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .dig_dco(dig_dco),
    .dig_data(dig_data),
    .dig_mark(dig_mark),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .str_clk(str_clk),
    .str_data(str_data),
    .str_frame(str_frame),
    .spi_miso(spi_miso),
    .scan_out(scan_out)
  );

  wire [12:0] watched = {str_clk, str_frame, str_data, spi_miso, scan_out};

  bit checking = 1'b0;
  int error_count = 0;
  int core_cycle = 0;
  int release_cycle = -1;
  real last_rise = 0.0;
  int str_clk_edges = 0;
  real known_since [0:4];
  logic [31:0] word;

  /* verilator lint_off ZERODLY */

  // Clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    core_cycle++;
    last_rise = $realtime;
  end

  initial begin : dco_clock
    #(DCO_PHASE);
    forever begin
      dig_dco = 1'b1;
      #(DCO_PERIOD / 2.0);
      dig_dco = 1'b0;
      #(DCO_PERIOD / 2.0);
    end
  end

  // Digitizer words, a marker every 256 buckets
  initial begin : digitizer
    int bucket;
    bucket = 0;
    forever begin
      @(posedge dig_dco);
      #(DATA_DELAY);
      dig_data = {10'(bucket * 3 + 17), 10'(bucket * 5 + 2)};
      dig_mark = bucket == 0;
      bucket = (bucket + 1) % 256;
    end
  end

  /* verilator lint_on ZERODLY */

  function automatic string unknown_outputs();
    string text;
    text = "";
    if ($isunknown(str_clk))
      text = {text, $sformatf(" str_clk=%b", str_clk)};
    if ($isunknown(str_frame))
      text = {text, $sformatf(" str_frame=%b", str_frame)};
    if ($isunknown(str_data))
      text = {text, $sformatf(" str_data=%b", str_data)};
    if ($isunknown(spi_miso))
      text = {text, $sformatf(" spi_miso=%b", spi_miso)};
    if ($isunknown(scan_out))
      text = {text, $sformatf(" scan_out=%b", scan_out)};
    return text;
  endfunction

  // Check at every output change and every core_clk edge
  always @(watched or core_clk) begin
    if (checking && $isunknown(watched)) begin
      error_count++;
      if (error_count <= SHOWN)
        $display("[%0.1f ns] xcheck: FAIL after core_clk rise %0d:%s", $realtime, core_cycle, unknown_outputs());
    end
  end

  // Note when each output group first became known
  initial begin : first_known
    for (int group = 0; group < 5; group++)
      known_since[group] = -1.0;
    forever begin
      @(watched or core_clk);
      if (known_since[0] < 0.0 && !$isunknown(str_clk))
        known_since[0] = $realtime;
      if (known_since[1] < 0.0 && !$isunknown(str_frame))
        known_since[1] = $realtime;
      if (known_since[2] < 0.0 && !$isunknown(str_data))
        known_since[2] = $realtime;
      if (known_since[3] < 0.0 && !$isunknown(spi_miso))
        known_since[3] = $realtime;
      if (known_since[4] < 0.0 && !$isunknown(scan_out))
        known_since[4] = $realtime;
    end
  end

  always @(str_clk)
    if (checking)
      str_clk_edges++;

  // SPI frame: mosi changes on the fall, miso is taken before the rise
  task automatic spi_frame(input int bits, input logic [63:0] out_word, output logic [63:0] in_word);
    in_word = '0;
    spi_cs_n = 1'b0;
    for (int index = bits - 1; index >= 0; index--) begin
      spi_mosi = out_word[index];
      #(SCLK_HALF);
      in_word[index] = spi_miso;
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #10;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [63:0] in_word;
    spi_frame(64, {8'h80, address, 16'h0000, 32'h0}, in_word);
    value = in_word[31:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [63:0] in_word;
    spi_frame(48, {16'h0000, 8'h00, address, value}, in_word);
  endtask

  initial begin : main
    // Pull rst_n low after time 0
    // Every asynchronous clear must fall once, because a two-state run from random values applies no
    // clear that is low from time 0. The four-state run sees the same edge.
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;

    // Select and deselect once without sclk, so end_n falls and clears the frame mark
    #50;
    spi_cs_n = 1'b0;
    #50;
    spi_cs_n = 1'b1;
    #(RELEASE_NS - $realtime);
    rst_n = 1'b1;
    release_cycle = core_cycle;
    checking = 1'b1;
    $display("[%0.1f ns] xcheck: rst_n rises %0.2f ns after core_clk rise %0d; every output change and core_clk edge is checked from here",
             $realtime, $realtime - last_rise, release_cycle);
    if ($isunknown(watched)) begin
      error_count++;
      $display("[%0.1f ns] xcheck: FAIL at the release:%s", $realtime, unknown_outputs());
    end

    // Send an empty frame once the frame logic is released, so frame_rst_n falls before the first read
    #100;
    spi_cs_n = 1'b0;
    #50;
    spi_cs_n = 1'b1;
    #150;

    // Read the ID, then start the stream clock
    read_register(ADDRESS_ID, word);
    if (word !== CHIP_ID) begin
      error_count++;
      $display("[%0.1f ns] xcheck: FAIL ID reads 0x%08h, expected 0x%08h", $realtime, word, CHIP_ID);
    end else begin
      $display("[%0.1f ns] xcheck: ID reads 0x%08h", $realtime, word);
    end
    write_register(ADDRESS_CONTROL, CONTROL_STREAM_EN);
    $display("[%0.1f ns] xcheck: STREAM_EN set", $realtime);
    #(END_NS - $realtime);

    if (str_clk_edges < 100) begin
      error_count++;
      $display("[%0.1f ns] xcheck: FAIL only %0d str_clk edges with STREAM_EN set", $realtime, str_clk_edges);
    end
    $display("[%0.1f ns] xcheck: first known at %0.1f (str_clk) %0.1f (str_frame) %0.1f (str_data) %0.1f (spi_miso) %0.1f (scan_out) ns",
             $realtime, known_since[0], known_since[1], known_since[2], known_since[3], known_since[4]);
    $display("[%0.1f ns] xcheck: checked from the rst_n rise after core_clk rise %0d to rise %0d, %0d str_clk edges, %0d failures",
             $realtime, release_cycle, core_cycle, str_clk_edges, error_count);
    if (error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("xcheck: %0d failures", error_count);
    end
    $finish;
  end

endmodule
