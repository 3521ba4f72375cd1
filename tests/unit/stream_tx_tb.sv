// Result stream transmitter testbench
module stream_tx_tb #(
  parameter int READ_LATENCY = 3
);
  import bbm_pkg::*;

  localparam realtime CORE_HALF = 3.7525ns;
  localparam int FRAME_BYTES = 2052;
  localparam int MAX_FRAMES = 16;
  localparam int READY_DELAY = 45;

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic launch_clk;
  logic launch_rst_n;

  always #(CORE_HALF) clk = ~clk;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_launch_reset (
    .clk(launch_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(launch_rst_n)
  );

  // Inputs of the unit
  logic        flush = 1'b0;
  logic        cfg_stream_en = 1'b0;
  logic        swap = 1'b0;
  logic        drain_ack = 1'b0;
  logic        idle_bank = 1'b0;
  logic        idle_ready = 1'b1;
  logic        done_broken = 1'b0;
  logic        done_mark_error = 1'b0;
  logic [3:0]  done_n = 4'd0;
  logic [15:0] done_turn = 16'd0;
  logic        overrun_status = 1'b0;

  logic        stream_read;
  logic [7:0]  stream_addr;
  logic        stream_valid = 1'b0;
  logic [63:0] stream_data = '0;

  logic        launch_divider;
  logic        str_clk;
  logic [7:0]  str_data;
  logic        str_frame;
  logic        due;
  logic        overrun;
  logic        busy;
  logic [3:0]  need;

  // Clock mux and tree delay of the launch clock
  assign #0.4ns launch_clk = launch_divider;

  stream_tx #(
    .READ_LATENCY(READ_LATENCY)
  ) u_dut (
    .clk(clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .launch_clk(launch_clk),
    .launch_rst_n(launch_rst_n),
    .cfg_stream_en(cfg_stream_en),
    .swap(swap),
    .drain_ack(drain_ack),
    .drain_ack_bank(idle_bank),
    .idle_bank(idle_bank),
    .idle_ready(idle_ready),
    .done_broken(done_broken),
    .done_mark_error(done_mark_error),
    .done_n(done_n),
    .done_turn(done_turn),
    .overrun_status(overrun_status),
    .stream_read(stream_read),
    .stream_addr(stream_addr),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .launch_divider(launch_divider),
    .str_clk(str_clk),
    .str_data(str_data),
    .str_frame(str_frame),
    .due(due),
    .overrun(overrun),
    .busy(busy),
    .need(need)
  );

  // Checking
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 20)
        $display("ERROR at %0t: %s", $realtime, what);
    end
  endtask

  // Accumulator model with a fixed read latency
  logic [63:0] sums [2][256];
  logic [READ_LATENCY-1:0] read_pipe = '0;
  logic [7:0]  read_addr_pipe [READ_LATENCY];
  int          need_run = 0;
  int          reads = 0;
  int          ready_count = 0;
  logic [7:0]  last_addr = 8'd0;

  always @(posedge clk) begin
    if (stream_read) begin
      check(idle_ready, "stream read before idle_ready");
      check(need_run >= 2, "stream read before the accumulator clock was asked for");
      check(stream_addr == 8'd0 || stream_addr == 8'(last_addr + 1), "stream read address out of order");
      last_addr = stream_addr;
      reads++;
    end
    need_run = need[REGION_ACC] ? need_run + 1 : 0;
    read_pipe <= {read_pipe[READ_LATENCY-2:0], stream_read};
    read_addr_pipe[0] <= stream_addr;
    for (int i = 1; i < READ_LATENCY; i++)
      read_addr_pipe[i] <= read_addr_pipe[i - 1];
    stream_valid <= read_pipe[READ_LATENCY-2];
    if (read_pipe[READ_LATENCY-2])
      stream_data <= sums[idle_bank][read_addr_pipe[READ_LATENCY-2]];
    if (ready_count > 0) begin
      ready_count--;
      if (ready_count == 0)
        idle_ready <= 1'b1;
    end
    if (overrun)
      overrun_status <= 1'b1;
  end

  // Receiver capturing on both str_clk edges
  logic [7:0] frames [MAX_FRAMES][FRAME_BYTES];
  int         frame_length [MAX_FRAMES];
  int         frame_count = 0;
  int         byte_count = 0;
  int         clock_edges = 0;
  logic       in_frame = 1'b0;
  realtime    last_change = 0;
  realtime    last_edge = 0;
  realtime    core_period = 0;

  always @(str_data or str_frame) begin
    if (clock_edges > 0)
      check($realtime - last_edge >= 5.5ns, "stream data changed too soon after a str_clk edge");
    last_change = $realtime;
  end

  always @(str_clk) begin
    if (launch_rst_n === 1'b1) begin
      if (clock_edges > 0) begin
        check($realtime - last_change >= 5.5ns, "stream data changed too close before a str_clk edge");
        if ($realtime - last_edge < 40.0ns)
          check($realtime - last_edge > 1.99 * core_period && $realtime - last_edge < 2.01 * core_period,
                "str_clk half period not two core cycles");
      end
      last_edge = $realtime;
      clock_edges++;
      if (str_frame === 1'b1) begin
        if (frame_count < MAX_FRAMES && byte_count < FRAME_BYTES)
          frames[frame_count][byte_count] = str_data;
        byte_count++;
        in_frame = 1'b1;
      end else if (in_frame) begin
        if (frame_count < MAX_FRAMES)
          frame_length[frame_count] = byte_count;
        frame_count++;
        byte_count = 0;
        in_frame = 1'b0;
      end
    end
  end

  // Expected frame contents
  logic [7:0] header [4];

  task automatic period_end(input logic bank, input logic broken_flag, input logic mark_flag, input logic [15:0] turn);
    @(negedge clk);
    swap = 1'b1;
    idle_bank = bank;
    done_broken = broken_flag;
    done_mark_error = mark_flag;
    done_n = 4'd4;
    done_turn = turn;
    idle_ready = 1'b0;
    ready_count = READY_DELAY;
    @(negedge clk);
    swap = 1'b0;
  endtask

  task automatic check_frame(input int index, input logic bank, input logic broken_flag, input logic mark_flag,
                             input logic overrun_flag, input logic [15:0] turn, input int length, input string what);
    int      mismatches;
    int      size;
    logic [7:0] wanted;
    mismatches = 0;
    size = frame_length[index];
    if (length >= 0)
      check(size == length, $sformatf("%s: %0d bytes, expected %0d", what, size, length));
    else
      check(size < FRAME_BYTES && size > 4, $sformatf("%s: cut frame of %0d bytes", what, size));
    for (int i = 0; i < size && i < FRAME_BYTES; i++) begin
      case (i)
        0: wanted = 8'hB5;
        1: wanted = {bank, broken_flag, mark_flag, overrun_flag, 4'd4};
        2: wanted = turn[15:8];
        3: wanted = turn[7:0];
        default: wanted = sums[bank][(i - 4) / 8][8 * (7 - (i - 4) % 8) +: 8];
      endcase
      if (frames[index][i] !== wanted) begin
        if (mismatches < 4)
          $display("  byte %0d is 0x%02h, expected 0x%02h", i, frames[index][i], wanted);
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d wrong bytes", what, mismatches));
  endtask

  task automatic wait_frames(input int count);
    while (frame_count < count)
      @(posedge clk);
  endtask

  task automatic wait_bytes(input int count);
    while (byte_count < count)
      @(posedge clk);
  endtask

  // Scenarios
  int overruns = 0;
  int edges_before;
  int reads_before;
  int bytes_at_cut;

  always @(posedge clk)
    if (overrun)
      overruns++;

  initial begin
    $timeformat(-9, 2, " ns", 12);
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 256; a++)
        sums[b][a] = {$urandom, $urandom};

    // Measure the core period as the simulator rounds it
    @(posedge clk);
    core_period = $realtime;
    @(posedge clk);
    core_period = $realtime - core_period;
    $display("core clock period %0t", core_period);

    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    #50ns;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("stream disabled");
    #1000ns;
    check(clock_edges <= 1 && !due && !busy, "str_clk runs with the stream disabled");

    $display("stream enabled, nothing due");
    cfg_stream_en = 1'b1;
    #2000ns;
    check(clock_edges > 100, "str_clk does not run");
    check(frame_count == 0 && !in_frame, "frame without a due bank");

    $display("full frame of bank 1");
    reads_before = reads;
    period_end(1'b1, 1'b0, 1'b0, 16'h1234);
    @(posedge clk);
    check(due, "due not set at the swap");
    wait_frames(1);
    check_frame(0, 1'b1, 1'b0, 1'b0, 1'b0, 16'h1234, FRAME_BYTES, "first frame");
    check(!due, "due still set after the frame");
    check(reads == reads_before + 256, "reads per frame");
    check(overruns == 0, "overrun without cause");

    $display("full frame of bank 0 with flags");
    #500ns;
    period_end(1'b0, 1'b1, 1'b1, 16'hFEDC);
    wait_frames(2);
    check_frame(1, 1'b0, 1'b1, 1'b1, 1'b0, 16'hFEDC, FRAME_BYTES, "second frame");
    check(!due && overruns == 0, "due or overrun after the second frame");

    $display("overrun cuts a frame");
    period_end(1'b1, 1'b0, 1'b0, 16'h0100);
    wait_bytes(1000);
    @(negedge clk);
    bytes_at_cut = byte_count;
    period_end(1'b0, 1'b0, 1'b0, 16'h0110);
    wait_frames(3);
    $display("  cut after %0d bytes, %0d of them after the swap", frame_length[2], frame_length[2] - bytes_at_cut);
    check(frame_length[2] - bytes_at_cut <= 4, "frame went on after the overrun");
    check_frame(2, 1'b1, 1'b0, 1'b0, 1'b0, 16'h0100, -1, "cut frame");
    check(overruns == 1 && overrun_status, "overrun pulse");
    check(due, "new bank not due after the overrun");
    wait_frames(4);
    check_frame(3, 1'b0, 1'b0, 1'b0, 1'b1, 16'h0110, FRAME_BYTES, "frame after the overrun");
    check(!due, "due after the frame following the overrun");
    overrun_status = 1'b0;

    $display("stream disabled in a frame");
    period_end(1'b1, 1'b0, 1'b0, 16'h0200);
    wait_bytes(300);
    @(negedge clk);
    cfg_stream_en = 1'b0;
    wait_frames(5);
    check_frame(4, 1'b1, 1'b0, 1'b0, 1'b0, 16'h0200, -1, "frame cut by STREAM_EN");
    repeat (10) @(posedge clk);
    edges_before = clock_edges;
    #1000ns;
    check(clock_edges == edges_before, "str_clk runs after STREAM_EN cleared");
    check(due && !busy, "due lost when STREAM_EN cleared");
    cfg_stream_en = 1'b1;
    wait_frames(6);
    check_frame(5, 1'b1, 1'b0, 1'b0, 1'b0, 16'h0200, FRAME_BYTES, "frame resent after STREAM_EN");

    $display("drain over SPI");
    cfg_stream_en = 1'b0;
    #200ns;
    period_end(1'b0, 1'b0, 1'b0, 16'h0300);
    #1000ns;
    check(due && frame_count == 6, "SPI drain: due or frame");
    @(negedge clk);
    drain_ack = 1'b1;
    @(negedge clk);
    drain_ack = 1'b0;
    check(!due, "drain_ack did not clear due");
    period_end(1'b1, 1'b0, 1'b0, 16'h0310);
    #500ns;
    period_end(1'b0, 1'b0, 1'b0, 16'h0320);
    repeat (2) @(negedge clk);
    check(overruns == 2 && due, "overrun while due over SPI");
    @(negedge clk);
    drain_ack = 1'b1;
    @(negedge clk);
    drain_ack = 1'b0;
    overrun_status = 1'b0;

    $display("pipeline reset in a frame");
    cfg_stream_en = 1'b1;
    period_end(1'b1, 1'b0, 1'b0, 16'h0400);
    wait_bytes(500);
    @(negedge clk);
    flush = 1'b1;
    repeat (4) @(negedge clk);
    flush = 1'b0;
    wait_frames(7);
    check_frame(6, 1'b1, 1'b0, 1'b0, 1'b0, 16'h0400, -1, "frame cut by the pipeline reset");
    check(!due, "due after the pipeline reset");
    #3000ns;
    check(frame_count == 7 && !in_frame, "frame after the pipeline reset");
    check(overruns == 2, "overrun count");

    $display("%0d frames, %0d stream reads, %0d str_clk edges", frame_count, reads, clock_edges);
    if (errors != 0)
      $fatal(1, "stream_tx_tb FAILED with %0d errors", errors);
    $display("stream_tx_tb PASSED");
    $finish;
  end

  // Guard against a hang
  initial begin
    #2ms;
    $fatal(1, "stream_tx_tb timed out");
  end

endmodule
