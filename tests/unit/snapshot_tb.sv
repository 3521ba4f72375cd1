// Snapshot testbench
`timescale 1ns / 1ps

module snapshot_tb;
  import bbm_pkg::*;

  localparam int HOST_LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic flush = 1'b0;
  logic arm = 1'b0;
  logic bkt_valid = 1'b0;
  logic [META_W-1:0] bkt_meta = '0;
  logic [WORD_W-1:0] bkt_word = '0;
  logic host_req = 1'b0;
  logic [7:0] host_addr = '0;
  logic host_ack;
  logic [31:0] host_rdata;
  logic busy_status;
  logic busy;

  snapshot dut (.*);

  // Core clock, 7.505 ns
  always begin
    #3.752 clk = 1'b1;
    #3.753 clk = 1'b0;
  end

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // Blocks at the clock edge see the number of the cycle that ends
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Aligned bucket stream, three buckets every four cycles with some jitter
  bit streaming = 1;
  int stream_index = 0;
  bit jump_to_zero = 0;
  bit arm_with_zero = 0;
  bit arm_from_stream = 0;
  bit arm_with_bucket = 0;
  int stream_phase = 0;

  always @(negedge clk) begin
    if (arm_from_stream) begin
      arm = 1'b0;
      arm_from_stream = 0;
    end
    stream_phase += 3;
    if (($urandom % 16) == 0) begin
      stream_phase -= 1;
    end
    bkt_valid = 1'b0;
    if (stream_phase >= 4) begin
      stream_phase -= 4;
      bkt_valid = streaming;
    end
    bkt_meta = 12'($urandom);
    bkt_word = 21'($urandom);
    if (bkt_valid) begin
      if (jump_to_zero) begin
        stream_index = 0;
        jump_to_zero = 0;
      end
      bkt_meta[7:0] = 8'(stream_index);
      if ((arm_with_zero && stream_index == 0 || arm_with_bucket) && !arm) begin
        arm = 1'b1;
        arm_from_stream = 1;
        arm_with_zero = 0;
        arm_with_bucket = 0;
      end
      bkt_word[20] = (stream_index == 0);
      stream_index = (stream_index + 1) % 256;
    end
  end

  // Expected contents and capture state
  logic [31:0] model [256];
  logic [31:0] model_before [256];
  bit model_armed = 0;
  bit model_writing = 0;
  bit model_store = 0;
  int captures = 0;
  int model_writes = 0;

  always @(posedge clk) begin
    bit busy_expected;
    busy_expected = model_armed || model_writing || model_store;
    if (rst_n && busy_status !== busy_expected) begin
      fail($sformatf("busy_status %b, expected %b", busy_status, busy_expected));
    end
    if (rst_n && busy_status && !busy) begin
      fail("busy low while the snapshot is busy");
    end

    model_store = 0;
    if (flush) begin
      model_armed = 0;
      model_writing = 0;
    end else if (arm) begin
      model_armed = 1;
      model_writing = 0;
    end else if (bkt_valid && (model_writing || (model_armed && bkt_meta[7:0] == 8'd0))) begin
      if (model_armed) begin
        model_before = model;
      end
      model_armed = 0;
      model[bkt_meta[7:0]] = {11'b0, bkt_word};
      model_store = 1;
      model_writes++;
      model_writing = (bkt_meta[7:0] != 8'd255);
      if (!model_writing) begin
        captures++;
      end
    end
  end

  // Count the memory writes
  int memory_writes = 0;

  always @(posedge clk) begin
    if (dut.store_valid) begin
      memory_writes++;
    end
  end

  // Host reads: served within a few cycles, data before or after its write
  bit host_active = 0;
  int host_reads = 0;
  int host_delayed = 0;

  task automatic host_read(input logic [7:0] address, input bit settled);
    int waited;
    host_req = 1'b1;
    host_addr = address;
    waited = 0;
    @(negedge clk);
    waited++;
    while (!host_ack) begin
      @(negedge clk);
      waited++;
    end
    if (waited < HOST_LATENCY || waited > 8) begin
      fail($sformatf("host ack after %0d cycles", waited));
    end
    if (waited > HOST_LATENCY) begin
      host_delayed++;
    end
    if (settled) begin
      if (host_rdata !== model[address]) begin
        fail($sformatf("entry %0d is %h, expected %h", address, host_rdata, model[address]));
      end
    end else if (host_rdata !== model[address] && host_rdata !== model_before[address]) begin
      fail($sformatf("entry %0d is %h during the capture, neither %h nor %h", address, host_rdata,
                     model[address], model_before[address]));
    end
    host_reads++;
    host_req = 1'b0;
    host_addr = 8'($urandom);
    @(negedge clk);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (host_active && ($urandom % 4) == 0) begin
        host_read(8'($urandom), 0);
      end
    end
  end

  task automatic pulse_arm();
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (busy_status && limit < 5000) begin
      @(negedge clk);
      limit++;
    end
    if (busy_status) begin
      fail("snapshot never finished");
    end
  endtask

  task automatic check_all();
    host_active = 0;
    repeat (4) @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      host_read(8'(address), 1);
    end
    for (int address = 0; address < 256; address++) begin
      if (dut.u_snap.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== model[address]) begin
        fail($sformatf("memory entry %0d differs", address));
      end
    end
  endtask

  // Stop a bench that hangs
  initial begin
    #(7.505 * 100000);
    $fatal(1, "snapshot_tb: timeout");
  end

  int captures_before;

  initial begin
    $display("snapshot_tb: reset");
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (700) @(negedge clk);
    if (busy_status || memory_writes != 0) begin
      fail("memory written without an arm");
    end

    $display("snapshot_tb: one capture");
    pulse_arm();
    if (!busy_status) begin
      fail("SNAP_BUSY not set by the arm");
    end
    wait_idle();
    check_all();

    $display("snapshot_tb: capture with host reads during the writes");
    host_active = 1;
    repeat (100) @(negedge clk);
    pulse_arm();
    wait_idle();
    check_all();

    $display("snapshot_tb: arm again while busy");
    host_active = 1;
    pulse_arm();
    while (!(dut.writing && stream_index == 120)) @(negedge clk);
    captures_before = captures;
    arm_with_bucket = 1;
    while (arm_with_bucket || arm) @(negedge clk);
    wait_idle();
    if (captures != captures_before + 1) begin
      fail("restarted capture did not complete once");
    end
    check_all();

    $display("snapshot_tb: arm at bucket 0 waits for the next turn");
    arm_with_zero = 1;
    while (arm_with_zero || arm) @(negedge clk);
    repeat (20) @(negedge clk);
    if (dut.writing) begin
      fail("capture started at the bucket of the arm");
    end
    wait_idle();
    check_all();

    $display("snapshot_tb: realignment during a capture");
    host_active = 0;
    pulse_arm();
    while (!(dut.writing && stream_index == 90)) @(negedge clk);
    jump_to_zero = 1;
    wait_idle();
    check_all();

    $display("snapshot_tb: pipeline reset cancels the capture");
    pulse_arm();
    while (!(dut.writing && stream_index == 60)) @(negedge clk);
    flush = 1'b1;
    repeat (3) @(negedge clk);
    flush = 1'b0;
    if (busy_status) begin
      fail("SNAP_BUSY after the pipeline reset");
    end
    repeat (400) @(negedge clk);
    check_all();

    $display("snapshot_tb: arm while no buckets arrive");
    streaming = 0;
    pulse_arm();
    repeat (50) @(negedge clk);
    if (!busy_status) begin
      fail("arm lost without buckets");
    end
    streaming = 1;
    wait_idle();
    check_all();
    repeat (10) @(negedge clk);
    if (busy) begin
      fail("busy after all work");
    end

    $display("snapshot_tb: %0d captures, %0d memory writes, %0d host reads (%0d delayed by writes)", captures,
             memory_writes, host_reads, host_delayed);
    if (memory_writes != model_writes) begin
      fail($sformatf("%0d memory writes, expected %0d", memory_writes, model_writes));
    end
    if (captures != 6 || host_delayed == 0) begin
      fail("coverage of captures or delayed reads missing");
    end
    if (errors == 0) begin
      $display("snapshot_tb: PASS");
    end else begin
      $display("snapshot_tb: FAIL (%0d errors)", errors);
      $fatal(1, "snapshot_tb failed");
    end
    $finish;
  end

endmodule
