// Peak fit unit testbench
module peak_fit_tb;

  localparam int LATENCY = 15;
  localparam int HOST_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_meta = '0;
  logic [23:0] in_cm = '0;
  logic [23:0] in_c0 = '0;
  logic [23:0] in_cp = '0;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [47:0] host_wdata = '0;
  logic        host_ack;
  logic [47:0] host_rdata;
  logic        out_valid;
  logic [11:0] out_meta;
  logic [15:0] out_phase;
  logic [19:0] out_charge;
  logic        busy;

  peak_fit dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_meta(in_meta),
    .in_cm(in_cm),
    .in_c0(in_c0),
    .in_cp(in_cp),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .out_valid(out_valid),
    .out_meta(out_meta),
    .out_phase(out_phase),
    .out_charge(out_charge),
    .busy(busy)
  );

  always #5 clk = ~clk;

  typedef struct {
    logic [11:0] meta;
    logic [23:0] cm;
    logic [23:0] c0;
    logic [23:0] cp;
    int          arrived;
  } expect_t;

  typedef struct {
    int          start;
    int          finish;
    logic [47:0] value;
  } write_t;

  // Gain and baseline model with the time of every write
  write_t  history [256][$];
  expect_t expected [$];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int ambiguous = 0;
  int after_write = 0;
  int fill_done = 0;
  int host_reads = 0;
  int host_writes = 0;
  int host_wait_max = 0;
  int gap_percent = 30;
  int traffic_on = 0;
  int mode_limit = 11;

  // Cases met, to show the stimulus reaches them
  int den_negative = 0;
  int den_zero = 0;
  int clipped = 0;
  int fitted = 0;
  int diff_clamped = 0;
  int charge_clamped = 0;
  int charge_plain = 0;
  int phase_extreme = 0;

  function automatic logic [47:0] entry_at(input int address, input int at);
    logic [47:0] value;
    value = 'x;
    for (int k = 0; k < history[address].size(); k++)
      if (history[address][k].finish <= at)
        value = history[address][k].value;
    return value;
  endfunction

  function automatic longint clamp(input longint value);
    if (value > 524287)
      return 524287;
    if (value < -524288)
      return -524288;
    return value;
  endfunction

  // Reference arithmetic of the fit and the charge
  task automatic reference(input expect_t item, input logic [47:0] entry, input bit tally,
                           output logic [15:0] phase, output logic [19:0] charge);
    longint cm;
    longint c0;
    longint cp;
    longint num;
    longint den;
    longint n;
    longint q;
    longint rounded;
    longint amp;
    longint diff;
    longint weighted;
    longint gain;
    longint baseline;
    cm = longint'(signed'(item.cm));
    c0 = longint'(signed'(item.c0));
    cp = longint'(signed'(item.cp));
    gain = longint'(entry[47:24]);
    baseline = longint'(signed'(entry[23:0]));
    num = cp - cm;
    den = 2 * c0 - cm - cp;
    if (den <= 0) begin
      n = 0;
      q = 0;
    end else begin
      n = (num < 0) ? -num : num;
      if (n > den)
        n = den;
      q = (n << 16) / den;
    end
    rounded = (q + 2) >>> 2;
    if (num < 0)
      rounded = -rounded;
    amp = c0 + ((n * q) >>> 19);
    diff = clamp(amp - baseline);
    weighted = (diff * gain + (longint'(1) << 19)) >>> 20;
    phase = 16'(rounded);
    charge = 20'(clamp(weighted));
    if (tally) begin
      if (den < 0)
        den_negative++;
      else if (den == 0)
        den_zero++;
      else if (((num < 0) ? -num : num) >= den)
        clipped++;
      else
        fitted++;
      if (amp - baseline != diff)
        diff_clamped++;
      if (weighted != clamp(weighted))
        charge_clamped++;
      else if (amp - baseline == diff)
        charge_plain++;
      if (rounded == 16384 || rounded == -16384)
        phase_extreme++;
    end
  endtask

  // Check each result when it leaves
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
        $error("cycle %0d: output without an input", now);
        errors++;
      end else begin
        expect_t item;
        int address;
        int candidates;
        bit hit;
        logic [47:0] value;
        logic [15:0] phase;
        logic [19:0] charge;
        item = expected.pop_front();
        address = item.meta[7:0];
        value = entry_at(address, item.arrived);
        reference(item, value, 1'b1, phase, charge);
        hit = (out_charge === charge);
        candidates = 1;
        for (int k = 0; k < history[address].size(); k++)
          if (history[address][k].start <= now && history[address][k].finish > item.arrived) begin
            logic [15:0] other_phase;
            logic [19:0] other_charge;
            candidates++;
            reference(item, history[address][k].value, 1'b0, other_phase, other_charge);
            hit |= (out_charge === other_charge);
          end
        if (candidates > 1)
          ambiguous++;
        if (history[address].size() > 1 && history[address][history[address].size()-1].finish <= item.arrived
            && history[address][history[address].size()-1].start > fill_done)
          after_write++;
        if (out_meta !== item.meta || out_phase !== phase || !hit || now - item.arrived != LATENCY) begin
          $error("cycle %0d: cm %0d c0 %0d cp %0d entry %h: meta %h phase %0d charge %0d after %0d, expected meta %h phase %0d charge %0d after %0d",
                 now, signed'(item.cm), signed'(item.c0), signed'(item.cp), value, out_meta, signed'(out_phase),
                 signed'(out_charge), now - item.arrived, item.meta, signed'(phase), signed'(charge), LATENCY);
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
      item.cm = in_cm;
      item.c0 = in_c0;
      item.cp = in_cp;
      item.arrived = now;
      expected.push_back(item);
    end
  end

  // Draw a 24-bit value, often at an end of the range
  function automatic logic [23:0] wide_value();
    case ($urandom_range(9))
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return 24'(signed'(12'($urandom())));
      default: return 24'($urandom());
    endcase
  endfunction

  // Draw three correlations in one of several shapes
  task automatic draw(output logic [23:0] cm, output logic [23:0] c0, output logic [23:0] cp);
    int peak;
    case ($urandom_range(mode_limit))
      // Any values
      0, 1: begin
        cm = wide_value();
        c0 = wide_value();
        cp = wide_value();
      end
      // A peak of any height
      2: begin
        peak = $urandom_range(8388607, 1);
        c0 = 24'(peak);
        cm = 24'(peak - $urandom_range(peak));
        cp = 24'(peak - $urandom_range(peak));
      end
      // A peak within the charge range
      3, 4, 10, 11: begin
        peak = $urandom_range(400000, 1);
        c0 = 24'(peak);
        cm = 24'(peak - $urandom_range(peak));
        cp = 24'(peak - $urandom_range(peak));
      end
      // Narrow den
      5: begin
        c0 = 24'($urandom());
        cm = c0 - 24'($urandom_range(3));
        cp = c0 - 24'($urandom_range(3));
      end
      // |num| equal to den, either sign
      6: begin
        peak = $urandom_range(4194303);
        c0 = 24'(peak);
        cm = 24'(peak);
        cp = 24'(peak - $urandom_range(4194303));
        if ($urandom_range(1)) begin
          cm = cp;
          cp = c0;
        end
      end
      // Full-scale den
      7: begin
        c0 = 24'h7fffff;
        cm = ($urandom_range(1)) ? 24'h800000 : wide_value();
        cp = ($urandom_range(1)) ? 24'h800000 : wide_value();
      end
      // Upside-down peak
      8: begin
        c0 = 24'h800000 + 24'($urandom_range(1000));
        cm = wide_value();
        cp = wide_value();
      end
      default: begin
        cm = 24'($urandom());
        c0 = cm + 24'($urandom_range(100000));
        cp = cm;
      end
    endcase
  endtask

  function automatic logic [47:0] entry_value();
    logic [23:0] gain;
    logic [23:0] baseline;
    case ($urandom_range(9))
      0: gain = 24'hffffff;
      1: gain = 24'h100000;
      2: gain = 24'h000000;
      3: gain = 24'h000001;
      4: gain = 24'($urandom());
      default: gain = 24'h100000 + 24'(signed'(18'($urandom())));
    endcase
    case ($urandom_range(7))
      0: baseline = 24'h800000;
      1: baseline = 24'h7fffff;
      2: baseline = 24'($urandom());
      default: baseline = 24'(signed'(16'($urandom())));
    endcase
    return {gain, baseline};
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
      value = entry_at(address, cycle);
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

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_meta = 'x;
    in_cm = 'x;
    in_c0 = 'x;
    in_cp = 'x;
  endtask

  // Feed buckets with random gaps
  task automatic feed(input int count, input int index_mode);
    for (int k = 0; k < count; k++) begin
      while ($urandom_range(99) < gap_percent)
        idle();
      @(negedge clk);
      in_valid = 1'b1;
      in_meta = 12'($urandom());
      if (index_mode >= 0)
        in_meta[7:0] = 8'(index_mode);
      draw(in_cm, in_c0, in_cp);
    end
    idle();
  endtask

  task automatic host_traffic();
    while (traffic_on) begin
      repeat ($urandom_range(12)) @(negedge clk);
      if (traffic_on)
        host_access($urandom_range(1), $urandom_range(255), entry_value());
    end
  endtask

  task automatic settle();
    repeat (LATENCY + 3) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // Present one bucket with given correlations
  task automatic single(input int cm, input int c0, input int cp);
    @(negedge clk);
    in_valid = 1'b1;
    in_meta = 12'($urandom());
    in_cm = 24'(cm);
    in_c0 = 24'(c0);
    in_cp = 24'(cp);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill every entry
    $display("peak_fit_tb: loading gain and baseline");
    for (int address = 0; address < 256; address++)
      host_access(1'b1, address, entry_value());
    for (int address = 0; address < 256; address += 15)
      host_access(1'b0, address, 'x);
    fill_done = cycle;

    // Directed corners
    $display("peak_fit_tb: directed corners");
    single(0, 0, 0);
    single(-8388608, 8388607, -8388608);
    single(8388607, 8388607, -8388608);
    single(-8388608, 8388607, 8388607);
    single(8388607, -8388608, 8388607);
    single(-8388608, -8388608, -8388608);
    single(0, 1, 1);
    single(1, 1, 0);
    single(0, 1, 2);
    single(2, 1, 0);
    single(99, 100, 99);
    single(100, 100, 99);
    single(5, 3, 1);
    single(-8388608, 0, 8388607);
    idle();
    settle();

    // Random traffic with host accesses
    $display("peak_fit_tb: random traffic with host accesses");
    traffic_on = 1;
    fork
      host_traffic();
      begin
        feed(12000, -1);
        traffic_on = 0;
      end
    join
    settle();
    $display("peak_fit_tb: %0d results, %0d host reads, %0d host writes", checked, host_reads, host_writes);

    // Write an entry, then use it at once
    $display("peak_fit_tb: writes seen by later buckets");
    gap_percent = 20;
    for (int round = 0; round < 40; round++) begin
      int address;
      address = $urandom_range(255);
      fork
        host_access(1'b1, address, entry_value());
        feed(6, address);
      join
      feed(6, address);
    end
    settle();

    // Back-to-back buckets hold the host off
    $display("peak_fit_tb: bursts");
    gap_percent = 0;
    traffic_on = 1;
    fork
      host_traffic();
      begin
        for (int burst = 0; burst < 40; burst++) begin
          feed($urandom_range(60, 1), -1);
          repeat ($urandom_range(3)) @(negedge clk);
        end
        traffic_on = 0;
      end
    join
    settle();

    // Flush with buckets in flight
    $display("peak_fit_tb: flush");
    gap_percent = 10;
    for (int round = 0; round < 20; round++) begin
      fork
        feed($urandom_range(30, 1), -1);
        begin
          repeat ($urandom_range(30, 1)) @(negedge clk);
          flush = 1'b1;
          repeat ($urandom_range(3, 1)) @(negedge clk);
          flush = 1'b0;
        end
      join
      repeat (2) @(negedge clk);
      if (busy !== 1'b0 && expected.size() == 0) begin
        $error("busy high after flush with nothing in flight");
        errors++;
      end
      settle();
      feed(1, -1);
      repeat (LATENCY - 2) @(negedge clk);
      if (busy !== 1'b1) begin
        $error("busy low with a bucket in flight");
        errors++;
      end
      settle();
      if (busy !== 1'b0) begin
        $error("busy high when empty");
        errors++;
      end
    end

    $display("peak_fit_tb: den < 0 %0d, den = 0 %0d, |num| >= den %0d, |num| < den %0d, diff clamped %0d, charge clamped %0d, neither %0d, phase at +-16384 %0d",
             den_negative, den_zero, clipped, fitted, diff_clamped, charge_clamped, charge_plain, phase_extreme);
    $display("peak_fit_tb: %0d results checked (%0d with a write in flight, %0d after a write), %0d host reads, %0d host writes, longest host wait %0d cycles",
             checked, ambiguous, after_write, host_reads, host_writes, host_wait_max);
    if (checked < 13000 || after_write < 50 || host_reads < 100 || den_zero == 0 || den_negative == 0
        || clipped == 0 || fitted == 0 || diff_clamped == 0 || charge_clamped == 0 || charge_plain < 1000
        || phase_extreme == 0) begin
      $error("too little checked");
      errors++;
    end
    if (errors == 0)
      $display("peak_fit_tb: PASS");
    else
      $fatal(1, "peak_fit_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
