// Accumulator testbench
`timescale 1ns / 1ps

module accumulator_tb;
  import bbm_pkg::*;

  localparam int FRONT_DELAY = 40;
  localparam int WRITE_LATENCY = 4;
  localparam int STREAM_LATENCY = 4;
  localparam int HOST_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic flush = 1'b0;
  logic in_valid = 1'b0;
  logic [META_W-1:0] in_meta = '0;
  logic [15:0] in_phase = '0;
  logic [19:0] in_charge = '0;
  logic swap = 1'b0;
  logic idle_bank = 1'b1;
  logic [1:0] bank_inflight = 2'b00;
  logic stream_read = 1'b0;
  logic [7:0] stream_addr = '0;
  logic host_req = 1'b0;
  logic [7:0] host_addr = '0;

  logic stream_valid;
  logic [63:0] stream_data;
  logic host_ack;
  logic [63:0] host_rdata;
  logic write_done;
  logic write_bank;
  logic idle_ready;
  logic busy;

  accumulator dut (.*);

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

  // Sums of both banks as the memories should hold them
  logic [31:0] model_phase [2][256];
  logic [31:0] model_charge [2][256];

  // Bucket source standing in for run control and the datapath
  typedef struct packed {
    logic        accumulate;
    logic        first;
    logic        bank;
    logic [7:0]  index;
    logic [15:0] phase;
    logic [19:0] charge;
    int          due;
  } bucket_t;

  bucket_t front [$];
  bucket_t expected_writes [$];

  bit   running = 0;
  int   source_index = 0;
  int   source_turn = 0;
  int   source_n = 1;
  int   source_state = 0;
  bit   source_bank = 0;
  int   source_rate = 3;
  int   inflight_count [2] = '{0, 0};
  bit   end_pending = 0;
  int   periods_done = 0;

  function automatic logic [15:0] random_phase();
    int value;
    value = int'($urandom % 32769) - 16384;
    return 16'(value);
  endfunction

  // Pop one bucket per cycle at three quarters of the rate
  always @(posedge clk) begin
    bit pop;
    bucket_t bucket;

    if (write_done) begin
      inflight_count[write_bank]--;
      if (inflight_count[write_bank] < 0) begin
        fail("write_done without a bucket in flight");
      end
    end

    if (flush) begin
      front.delete();
      inflight_count[0] = 0;
      inflight_count[1] = 0;
      end_pending = 0;
    end

    // Swap in the cycle after the wrap bucket leaves run control
    swap <= end_pending;
    if (end_pending) begin
      idle_bank <= ~idle_bank;
    end
    end_pending = 0;

    pop = running && !flush && (($urandom % 4) < source_rate);
    if (pop) begin
      if (source_index == 0) begin
        // Run states at the wrap: 0 fill, 1 accumulate, 2 empty
        if (source_state == 0) begin
          source_state = 1;
          source_turn = 0;
        end else if (source_state == 1) begin
          source_turn++;
          if (source_turn == (1 << source_n)) begin
            source_turn = 0;
            source_bank = !source_bank;
            end_pending = 1;
            periods_done++;
          end
        end
      end
      bucket.accumulate = (source_state == 1);
      bucket.first = (source_state == 1) && (source_turn == 0);
      bucket.bank = source_bank;
      bucket.index = 8'(source_index);
      bucket.phase = random_phase();
      bucket.charge = 20'($urandom);
      bucket.due = cycle + FRONT_DELAY;
      front.push_back(bucket);
      if (bucket.accumulate) begin
        inflight_count[bucket.bank]++;
      end
      source_index = (source_index + 1) % 256;
    end

    bank_inflight <= {inflight_count[1] != 0, inflight_count[0] != 0};
  end

  // Present buckets after the front delay
  always @(negedge clk) begin
    in_valid = 1'b0;
    in_meta = 12'($urandom);
    in_phase = 16'($urandom);
    in_charge = 20'($urandom);
    if (front.size() > 0 && front[0].due <= cycle) begin
      bucket_t bucket;
      bucket = front.pop_front();
      in_valid = 1'b1;
      in_meta = {bucket.accumulate, bucket.first, bucket.bank, 1'b0, bucket.index};
      in_phase = bucket.phase;
      in_charge = bucket.charge;
      if (bucket.accumulate) begin
        bucket.due = cycle + WRITE_LATENCY;
        expected_writes.push_back(bucket);
      end
    end
  end

  // Buckets a few cycles apart never share an index
  int last_index [2] = '{-1, -1};
  int last_cycle [2] = '{-100, -100};

  always @(posedge clk) begin
    if (in_valid && in_meta[META_ACC]) begin
      for (int k = 0; k < 2; k++) begin
        if (cycle - last_cycle[k] <= 2 && last_index[k] == int'(in_meta[7:0])) begin
          fail("two buckets with one index inside the read-to-write window");
        end
      end
      last_index[1] = last_index[0];
      last_cycle[1] = last_cycle[0];
      last_index[0] = in_meta[7:0];
      last_cycle[0] = cycle;
    end
  end

  // Writes: fixed latency, bank, and the sums
  int writes_seen = 0;

  always @(posedge clk) begin
    if (flush) begin
      while (expected_writes.size() > 0 && expected_writes[$].due > cycle) begin
        void'(expected_writes.pop_back());
      end
    end
    if (write_done) begin
      if (expected_writes.size() == 0) begin
        fail("write_done with no bucket due");
      end else begin
        bucket_t bucket;
        bucket = expected_writes.pop_front();
        if (bucket.due != cycle) begin
          fail($sformatf("write_done %0d cycles after the input", cycle - bucket.due + WRITE_LATENCY));
        end
        if (write_bank !== bucket.bank) begin
          fail("write_bank is not the bucket's bank");
        end
        if (bucket.first) begin
          model_phase[bucket.bank][bucket.index] = {{16{bucket.phase[15]}}, bucket.phase};
          model_charge[bucket.bank][bucket.index] = {{12{bucket.charge[19]}}, bucket.charge};
        end else begin
          model_phase[bucket.bank][bucket.index] += {{16{bucket.phase[15]}}, bucket.phase};
          model_charge[bucket.bank][bucket.index] += {{12{bucket.charge[19]}}, bucket.charge};
        end
        writes_seen++;
      end
    end else if (expected_writes.size() > 0 && expected_writes[0].due < cycle) begin
      fail("write_done missing");
      void'(expected_writes.pop_front());
    end
  end

  // Busy from the cycle after the input to the write
  always @(posedge clk) begin
    if (expected_writes.size() > 0 && expected_writes[0].due - WRITE_LATENCY < cycle && !busy) begin
      fail("busy low with a bucket inside");
    end
  end

  // Idle bank ready only when its writes are done
  always @(negedge clk) begin
    if (idle_ready && inflight_count[idle_bank] != 0) begin
      fail("idle_ready with writes of the idle bank pending");
    end
  end

  // Stream drain of each finished bank
  int stream_words = 0;
  int stream_issue [$];
  logic [7:0] stream_issue_addr [$];
  bit stream_bank [$];
  bit stream_random_gaps = 1;

  bit draining = 0;

  task automatic drain_stream();
    draining = 1;
    for (int address = 0; address < 256; address++) begin
      while (!idle_ready) begin
        @(negedge clk);
      end
      stream_read = 1'b1;
      stream_addr = 8'(address);
      stream_issue.push_back(cycle);
      stream_issue_addr.push_back(8'(address));
      stream_bank.push_back(idle_bank);
      @(negedge clk);
      stream_read = 1'b0;
      if (stream_random_gaps) begin
        repeat ($urandom % 3) @(negedge clk);
      end
    end
    draining = 0;
  endtask

  always @(posedge clk) begin
    if (stream_valid) begin
      if (stream_issue.size() == 0) begin
        fail("stream_valid without a read");
      end else begin
        int issued;
        logic [7:0] address;
        bit bank;
        issued = stream_issue.pop_front();
        address = stream_issue_addr.pop_front();
        bank = stream_bank.pop_front();
        if (cycle - issued != STREAM_LATENCY) begin
          fail($sformatf("stream latency %0d", cycle - issued));
        end
        if (stream_data !== {model_phase[bank][address], model_charge[bank][address]}) begin
          fail($sformatf("stream word %0d of bank %0d is %h, expected %h%h", address, bank, stream_data,
                         model_phase[bank][address], model_charge[bank][address]));
        end
        stream_words++;
      end
    end
    if (swap && stream_issue.size() != 0) begin
      fail("stream still reading at the swap");
    end
  end

  // Host reads at random times
  bit host_active = 0;
  int host_reads = 0;
  int host_waits = 0;
  bit host_ready_bank = 0;

  always @(posedge clk) begin
    if (idle_ready) begin
      host_ready_bank = idle_bank;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (host_active && ($urandom % 8) == 0) begin
        int start;
        int waited;
        host_req = 1'b1;
        host_addr = 8'($urandom);
        start = cycle;
        waited = 0;
        while (!host_ack) begin
          @(negedge clk);
          waited++;
        end
        if (waited > HOST_LATENCY) begin
          host_waits++;
        end
        if (host_rdata !== {model_phase[host_ready_bank][host_addr], model_charge[host_ready_bank][host_addr]}) begin
          fail($sformatf("host word %0d is %h, expected %h%h", host_addr, host_rdata,
                         model_phase[host_ready_bank][host_addr], model_charge[host_ready_bank][host_addr]));
        end
        if (waited < HOST_LATENCY) begin
          fail($sformatf("host ack after %0d cycles", waited));
        end
        host_reads++;
        host_req = 1'b0;
        host_addr = 8'($urandom);
      end
    end
  end

  // Stream after every swap
  bit stream_active = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (swap && stream_active) begin
        drain_stream();
      end
    end
  end

  // Host read at the swap waits for the last old write
  int swap_reads = 0;

  task automatic read_at_swap(input logic [7:0] address);
    int waited;
    while (!swap) begin
      @(negedge clk);
    end
    host_req = 1'b1;
    host_addr = address;
    waited = 0;
    while (!host_ack) begin
      @(negedge clk);
      waited++;
    end
    if (waited < 20) begin
      fail($sformatf("read right after the swap answered after %0d cycles", waited));
    end
    if (host_rdata !== {model_phase[idle_bank][address], model_charge[idle_bank][address]}) begin
      fail("read right after the swap did not return the finished sum");
    end
    swap_reads++;
    host_req = 1'b0;
  endtask

  // Stop a bench that hangs
  initial begin
    #(7.505 * 200000);
    $fatal(1, "accumulator_tb: timeout");
  end

  // Scenarios
  initial begin
    $display("accumulator_tb: reset");
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("accumulator_tb: periods of N = 1 with stream drain");
    stream_active = 1;
    running = 1;
    source_n = 1;
    repeat (4) begin
      read_at_swap(8'd255);
    end
    while (periods_done < 6) @(negedge clk);

    $display("accumulator_tb: host reads beside the stream");
    host_active = 1;
    while (periods_done < 10) @(negedge clk);

    $display("accumulator_tb: full rate input, back-to-back stream reads");
    source_rate = 4;
    stream_random_gaps = 0;
    while (periods_done < 14) @(negedge clk);
    source_rate = 3;
    stream_random_gaps = 1;

    $display("accumulator_tb: pipeline reset in a period");
    stream_active = 0;
    while (draining || stream_issue.size() != 0) @(negedge clk);
    while (source_state != 1 || source_index != 100) @(negedge clk);
    flush = 1'b1;
    repeat (8) @(negedge clk);
    flush = 1'b0;
    source_state = 0;
    stream_active = 1;
    while (periods_done < 18) @(negedge clk);

    $display("accumulator_tb: N = 2");
    source_n = 2;
    while (periods_done < 21) @(negedge clk);

    $display("accumulator_tb: stop and wait for the last writes");
    running = 0;
    host_active = 0;
    repeat (200) @(negedge clk);
    while (draining || stream_issue.size() != 0 || host_req) @(negedge clk);
    repeat (10) @(negedge clk);
    if (busy) begin
      $display("%b %b %b %b %b %b %b %b %b %b", dut.take_valid, dut.read_valid, dut.sum_valid, dut.write_done,
               dut.stream_pending, dut.idle1_valid, dut.idle2_valid, dut.stream_valid, dut.host_wait, dut.host_ack);
      fail("busy after all work");
    end
    if (idle_ready !== 1'b1) begin
      fail("idle bank not ready at the end");
    end

    // Read the memories directly to check the bank and sum mapping
    for (int address = 0; address < 256; address++) begin
      if (dut.u_acc_ph0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== model_phase[0][address] ||
          dut.u_acc_ph1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== model_phase[1][address] ||
          dut.u_acc_ch0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== model_charge[0][address] ||
          dut.u_acc_ch1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== model_charge[1][address]) begin
        fail($sformatf("memory contents differ at %0d", address));
      end
    end

    if (stream_words < 256 * 16 || host_reads < 100 || swap_reads != 4) begin
      fail($sformatf("too little traffic: %0d stream words, %0d host reads", stream_words, host_reads));
    end
    $display("accumulator_tb: %0d cycles, %0d writes, %0d stream words, %0d host reads (%0d waited), %0d periods",
             cycle, writes_seen, stream_words, host_reads, host_waits, periods_done);
    if (errors == 0) begin
      $display("accumulator_tb: PASS");
    end else begin
      $display("accumulator_tb: FAIL (%0d errors)", errors);
      $fatal(1, "accumulator_tb failed");
    end
    $finish;
  end

endmodule
