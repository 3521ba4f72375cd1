// Correlator unit testbench
module correlator_tb;

  localparam int HOST_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_meta = '0;
  logic [15:0] in_z0 = '0;
  logic [15:0] in_z1 = '0;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [47:0] host_wdata = '0;
  logic        host_ack;
  logic [47:0] host_rdata;
  logic        out_valid;
  logic [11:0] out_meta;
  logic [23:0] out_cm;
  logic [23:0] out_c0;
  logic [23:0] out_cp;
  logic        busy;

  correlator dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_meta(in_meta),
    .in_z0(in_z0),
    .in_z1(in_z1),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .out_valid(out_valid),
    .out_meta(out_meta),
    .out_cm(out_cm),
    .out_c0(out_c0),
    .out_cp(out_cp),
    .busy(busy)
  );

  always #5 clk = ~clk;

  typedef struct {
    logic [11:0] meta;
    logic [15:0] z0;
    logic [15:0] z1;
    int          arrived;
  } expect_t;

  typedef struct {
    int          start;
    int          finish;
    logic [47:0] value;
  } write_t;

  // Template model with the time of every write
  write_t  history [256][$];
  expect_t expected [$];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int ambiguous = 0;
  int after_write = 0;
  int host_reads = 0;
  int host_writes = 0;
  int host_wait_max = 0;
  int gap_percent = 25;
  int extreme_percent = 10;
  int traffic_on = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int fill_done = 0;

  // Value in force at a given cycle, or the oldest one
  function automatic logic [47:0] template_at(input int address, input int at);
    logic [47:0] value;
    value = 'x;
    for (int k = 0; k < history[address].size(); k++)
      if (history[address][k].finish <= at)
        value = history[address][k].value;
    return value;
  endfunction

  // Reference correlation, taps on a neighbor's samples see zero
  function automatic logic [23:0] correlate(input logic [47:0] template, input expect_t item, input int lag);
    longint total;
    longint sample;
    total = 0;
    for (int tap = 0; tap < 4; tap++) begin
      case (lag + tap - 1)
        0: sample = longint'(signed'(item.z0));
        1: sample = longint'(signed'(item.z1));
        default: sample = 0;
      endcase
      total += longint'(signed'(template[12*tap +: 12])) * sample;
    end
    return 24'(total >>> 6);
  endfunction

  function automatic bit agrees(input expect_t item, input logic [47:0] template);
    return out_cm === correlate(template, item, -1)
        && out_c0 === correlate(template, item, 0)
        && out_cp === correlate(template, item, 1);
  endfunction

  // Check each result as it leaves
  always @(posedge clk) begin
    int now;
    now = cycle;
    cycle <= cycle + 1;

    if (rst_n && expected.size() != 0 && busy !== 1'b1) begin
      $error("cycle %0d: busy low with buckets inside", now);
      errors++;
    end

    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $error("cycle %0d: output without a bucket", now);
        errors++;
      end else begin
        expect_t item;
        int address;
        int candidates;
        bit hit;
        logic [47:0] value;
        item = expected.pop_front();
        address = item.meta[7:0];
        value = template_at(address, item.arrived);
        hit = agrees(item, value);
        candidates = 1;
        for (int k = 0; k < history[address].size(); k++)
          if (history[address][k].start <= item.arrived && history[address][k].finish > item.arrived - 1) begin
            candidates++;
            hit |= agrees(item, history[address][k].value);
          end
        if (candidates > 1)
          ambiguous++;
        if (history[address].size() > 1 && history[address][history[address].size()-1].finish <= item.arrived - 1
            && history[address][history[address].size()-1].start > fill_done)
          after_write++;
        // Count cycles from the input to the result
        if (now - item.arrived < latency_min)
          latency_min = now - item.arrived;
        if (now - item.arrived > latency_max)
          latency_max = now - item.arrived;
        if (out_meta !== item.meta || !hit) begin
          $error("cycle %0d: meta %h cm %0d c0 %0d cp %0d, expected meta %h cm %0d c0 %0d cp %0d",
                 now, out_meta, signed'(out_cm), signed'(out_c0), signed'(out_cp), item.meta,
                 signed'(correlate(value, item, -1)), signed'(correlate(value, item, 0)),
                 signed'(correlate(value, item, 1)));
          errors++;
        end
        checked++;
      end
    end

    if (rst_n && host_ack && !host_req) begin
      $error("cycle %0d: acknowledge without a request", now);
      errors++;
    end

    if (flush) begin
      expected.delete();
    end else if (rst_n && in_valid) begin
      expect_t item;
      item.meta = in_meta;
      item.z0 = in_z0;
      item.z1 = in_z1;
      item.arrived = now;
      expected.push_back(item);
    end
  end

  // Draw a sample, often at full scale
  function automatic logic [15:0] sample_value();
    case ($urandom_range(99) < extreme_percent ? $urandom_range(3) : 4)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      3: return 16'h0000;
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [47:0] template_value();
    logic [47:0] value;
    for (int tap = 0; tap < 4; tap++)
      case ($urandom_range(99) < extreme_percent ? $urandom_range(2) : 3)
        0: value[12*tap +: 12] = 12'h800;
        1: value[12*tap +: 12] = 12'h7ff;
        2: value[12*tap +: 12] = 12'h000;
        default: value[12*tap +: 12] = 12'($urandom());
      endcase
    return value;
  endfunction

  // Run one host access to completion
  task automatic host_access(input bit write, input int address, input logic [47:0] data);
    int start;
    int waited;
    @(negedge clk);
    while (flush)
      @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_addr = 8'(address);
    host_wdata = write ? data : 'x;
    start = cycle;
    waited = 0;
    @(posedge clk);
    while (!host_ack) begin
      waited++;
      if (waited > HOST_LIMIT) begin
        $error("host access to %0d not served in %0d cycles", address, HOST_LIMIT);
        errors++;
        break;
      end
      @(posedge clk);
    end
    if (waited > host_wait_max)
      host_wait_max = waited;
    if (write) begin
      write_t entry;
      entry.start = start;
      entry.finish = cycle;
      entry.value = data;
      history[address].push_back(entry);
      host_writes++;
    end else begin
      logic [47:0] value;
      value = template_at(address, cycle);
      host_reads++;
      if (host_rdata !== value) begin
        $error("host read of %0d gives %h, expected %h", address, host_rdata, value);
        errors++;
      end
    end
    @(negedge clk);
    host_req = 1'b0;
    host_we = 1'bx;
    host_addr = 'x;
    host_wdata = 'x;
  endtask

  // Feed buckets with random gaps
  task automatic feed(input int count, input int index_mode);
    for (int k = 0; k < count; k++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_meta = 'x;
        in_z0 = 'x;
        in_z1 = 'x;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_meta = 12'($urandom());
      if (index_mode >= 0)
        in_meta[7:0] = 8'(index_mode);
      in_z0 = sample_value();
      in_z1 = sample_value();
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_meta = 'x;
    in_z0 = 'x;
    in_z1 = 'x;
  endtask

  // Keep the host busy while buckets flow
  task automatic host_traffic();
    while (traffic_on) begin
      repeat ($urandom_range(12)) @(negedge clk);
      if (traffic_on)
        host_access($urandom_range(1), $urandom_range(255), template_value());
    end
  endtask

  task automatic settle();
    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    int count_before;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill every template
    $display("correlator_tb: loading templates");
    for (int address = 0; address < 256; address++)
      host_access(1'b1, address, template_value());
    for (int address = 0; address < 256; address += 17)
      host_access(1'b0, address, 'x);
    fill_done = cycle;

    // Stream buckets with host accesses between them
    $display("correlator_tb: random traffic with host accesses");
    traffic_on = 1;
    fork
      host_traffic();
      begin
        feed(6000, -1);
        traffic_on = 0;
      end
    join
    settle();
    $display("correlator_tb: %0d results, %0d host reads, %0d host writes", checked, host_reads, host_writes);

    // Full-scale products
    $display("correlator_tb: extreme values");
    extreme_percent = 100;
    for (int address = 0; address < 256; address++)
      host_access(1'b1, address, template_value());
    host_access(1'b1, 0, {4{12'h800}});
    feed(1500, -1);
    settle();
    gap_percent = 0;
    for (int k = 0; k < 8; k++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_meta = 12'h000;
      in_z0 = 16'h8000;
      in_z1 = 16'h8000;
    end
    @(negedge clk);
    in_valid = 1'b0;
    settle();
    extreme_percent = 10;

    // Write a template, then use it at once
    $display("correlator_tb: writes seen by later buckets");
    gap_percent = 20;
    for (int round = 0; round < 40; round++) begin
      int address;
      address = $urandom_range(255);
      fork
        host_access(1'b1, address, template_value());
        feed(6, address);
      join
      feed(6, address);
    end
    settle();

    // Back-to-back buckets hold the host off
    $display("correlator_tb: bursts");
    gap_percent = 0;
    traffic_on = 1;
    fork
      host_traffic();
      begin
        for (int burst = 0; burst < 30; burst++) begin
          feed($urandom_range(60, 1), -1);
          repeat ($urandom_range(3)) @(negedge clk);
        end
        traffic_on = 0;
      end
    join
    settle();

    // Flush with buckets in flight
    $display("correlator_tb: flush");
    gap_percent = 10;
    for (int round = 0; round < 20; round++) begin
      fork
        feed($urandom_range(20, 1), -1);
        begin
          repeat ($urandom_range(20, 1)) @(negedge clk);
          flush = 1'b1;
          repeat ($urandom_range(3, 1)) @(negedge clk);
          flush = 1'b0;
        end
      join
      settle();
      if (busy !== 1'b0) begin
        $error("busy high when empty");
        errors++;
      end
      count_before = checked;
      feed(5, -1);
      settle();
      if (checked != count_before + 5) begin
        $error("after flush %0d results for 5 buckets", checked - count_before);
        errors++;
      end
    end

    $display("correlator_tb: latency %0d..%0d cycles", latency_min, latency_max);
    $display("correlator_tb: %0d results checked (%0d with a write in flight, %0d after a write), %0d host reads, %0d host writes, longest host wait %0d cycles",
             checked, ambiguous, after_write, host_reads, host_writes, host_wait_max);
    if (checked < 8000 || after_write < 50 || host_reads < 100) begin
      $error("too little checked");
      errors++;
    end
    if (latency_min != 4 || latency_max != 4) begin
      $error("latency is not fixed at 4");
      errors++;
    end
    if (errors == 0)
      $display("correlator_tb: PASS");
    else
      $fatal(1, "correlator_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
