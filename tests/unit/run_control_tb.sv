// Run control testbench
`timescale 1ns / 1ps

module run_control_tb;
  import bbm_pkg::*;

  localparam int PIPE_DELAY = 45;
  localparam int FIFO_DEPTH = 8;
  localparam int OVERFLOW_DELAY = 3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] ACCUMULATE = 2'd2;
  localparam logic [1:0] EMPTY = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic flush = 1'b0;
  logic fifo_rvalid = 1'b0;
  logic [WORD_W-1:0] fifo_rdata = '0;
  logic fifo_overflow = 1'b0;
  logic rx_reset = 1'b0;
  logic cfg_run = 1'b0;
  logic [3:0] cfg_n = 4'd0;
  logic [3:0] cfg_region_on = 4'd0;
  logic [3:0] busy = 4'd0;
  logic [3:0] need = 4'd0;
  logic acc_write = 1'b0;
  logic acc_write_bank = 1'b0;

  logic fifo_read;
  logic bkt_valid;
  logic [META_W-1:0] bkt_meta;
  logic [WORD_W-1:0] bkt_word;
  logic [3:0] gate_enable;
  logic swap;
  logic idle_bank;
  logic [1:0] bank_inflight;
  logic [1:0] state;
  logic aligned;
  logic mark_error;
  logic broken;
  logic [15:0] turns;
  logic [15:0] periods;
  logic done_broken;
  logic done_mark_error;
  logic [3:0] done_n;
  logic [15:0] done_turn;

  run_control dut (.*);

  // Core clock, 7.505 ns
  always begin
    #3.752 clk = 1'b1;
    #3.753 clk = 1'b0;
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("t=%0t %s", $time, what);
    end
  endtask

  // Digitizer and FIFO model
  logic [WORD_W-1:0] fifo_words [$];
  int gen_phase = 0;
  int gen_index = 0;
  int gen_pause = 0;
  bit gen_slip = 0;
  bit gen_extra = 0;
  bit gen_glitch = 0;
  int gen_glitch_index = 100;
  bit gen_miss = 0;
  bit gen_jitter = 1;
  int overflow_timer [$];
  int words_dropped = 0;

  function automatic logic [WORD_W-1:0] make_word(input int index, input bit mark);
    logic [9:0] s0;
    logic [9:0] s1;
    s0 = 10'($urandom);
    s1 = 10'($urandom);
    return {mark, s1, s0};
  endfunction

  always @(posedge clk) begin
    bit produce;
    bit mark;

    // Pop what the unit read
    if (fifo_read) begin
      if (fifo_words.size() == 0) begin
        fail("read from an empty FIFO");
      end else begin
        void'(fifo_words.pop_front());
      end
    end

    // Three words every four cycles, with a little jitter
    produce = 1'b0;
    if (gen_pause > 0) begin
      gen_pause--;
    end else begin
      gen_phase += 3;
      if (gen_jitter && ($urandom % 16) == 0) begin
        gen_phase -= 1;
      end
      if (gen_phase >= 4) begin
        gen_phase -= 4;
        produce = 1'b1;
      end
    end

    if (produce && !rx_reset) begin
      if (gen_slip && gen_index == 50) begin
        gen_index++;
        gen_slip = 0;
      end
      if (gen_extra && gen_index == 50) begin
        gen_index--;
        gen_extra = 0;
      end
      mark = (gen_index == 0);
      if (gen_glitch && gen_index == gen_glitch_index) begin
        mark = 1'b1;
        gen_glitch = 0;
      end
      if (gen_miss && gen_index == 0) begin
        mark = 1'b0;
        gen_miss = 0;
      end
      if (fifo_words.size() < FIFO_DEPTH) begin
        fifo_words.push_back(make_word(gen_index, mark));
      end else begin
        words_dropped++;
        overflow_timer.push_back(OVERFLOW_DELAY);
      end
      gen_index = (gen_index + 1) % 256;
    end

    // Overflow pulse a few cycles after the drop
    fifo_overflow <= 1'b0;
    foreach (overflow_timer[i]) begin
      overflow_timer[i]--;
    end
    while (overflow_timer.size() > 0 && overflow_timer[0] <= 0) begin
      void'(overflow_timer.pop_front());
      fifo_overflow <= 1'b1;
    end
  end

  always @(negedge clk) begin
    fifo_rvalid = (fifo_words.size() > 0);
    fifo_rdata = fifo_rvalid ? fifo_words[0] : WORD_W'($urandom);
  end

  // Accumulator model: fixed pipeline delay to the write
  logic [PIPE_DELAY-1:0] pipe_acc = '0;
  logic [PIPE_DELAY-1:0] pipe_bank = '0;

  always @(posedge clk) begin
    pipe_acc <= {pipe_acc[PIPE_DELAY-2:0], bkt_valid & bkt_meta[META_ACC] & ~flush};
    pipe_bank <= {pipe_bank[PIPE_DELAY-2:0], bkt_meta[META_BANK]};
    acc_write <= pipe_acc[PIPE_DELAY-1] & ~flush;
    acc_write_bank <= pipe_bank[PIPE_DELAY-1];
    if (flush) begin
      pipe_acc <= '0;
    end
  end

  // Random busy, need and region enables
  bit random_gating = 0;

  always @(negedge clk) begin
    if (random_gating) begin
      busy = 4'($urandom) & 4'($urandom);
      need = 4'($urandom) & 4'($urandom) & 4'($urandom);
      if (($urandom % 64) == 0) begin
        cfg_region_on = 4'($urandom) & 4'($urandom);
      end
    end else begin
      busy = 4'd0;
      need = 4'd0;
      cfg_region_on = 4'd0;
    end
  end

  // Reference model of the unit
  bit          m_aligned;
  int          m_index;
  int          m_starve;
  bit          m_error_now;
  bit          m_error_before;
  logic [1:0]  m_state;
  bit          m_bank;
  bit          m_first;
  int          m_turn_in_period;
  int          m_n;
  int          m_first_turn;
  bit          m_period_broken;
  bit          m_period_error;
  int          m_turns;
  int          m_periods;
  bit          m_swap_next;
  bit          m_swap;
  bit          m_idle_bank;
  bit          m_done_broken;
  bit          m_done_error;
  int          m_done_n;
  int          m_done_turn;
  bit          m_end_broken;
  bit          m_end_error;
  int          m_end_n;
  int          m_end_turn;
  int          m_count [2];
  bit          m_inflight [2];
  logic [3:0]  m_gate;
  bit          m_valid;
  logic [META_W-1:0] m_meta;
  logic [WORD_W-1:0] m_word;
  bit          m_mark_error;
  bit          m_broken;

  task automatic model_reset();
    m_aligned = 0;
    m_index = 0;
    m_starve = 0;
    m_error_now = 0;
    m_error_before = 0;
    m_state = IDLE;
    m_bank = 0;
    m_first = 0;
    m_turn_in_period = 0;
    m_n = 0;
    m_first_turn = 0;
    m_period_broken = 0;
    m_period_error = 0;
    m_turns = 0;
    m_periods = 0;
    m_swap_next = 0;
    m_swap = 0;
    m_idle_bank = 1;
    m_done_broken = 0;
    m_done_error = 0;
    m_done_n = 0;
    m_done_turn = 0;
    m_count[0] = 0;
    m_count[1] = 0;
    m_inflight[0] = 0;
    m_inflight[1] = 0;
    m_gate = 4'b1111;
    m_valid = 0;
    m_meta = '0;
    m_mark_error = 0;
    m_broken = 0;
  endtask

  task automatic model_step();
    bit pop;
    bit mark;
    bit drop_alignment;
    bit is_zero;
    bit wrong;
    bit accept;
    bit started;
    bit ended;
    bit run_begins;
    bit swap_now;
    int limited_n;
    logic [1:0] state_before;

    pop = fifo_rvalid && !flush;
    mark = fifo_rdata[WORD_W-1];
    limited_n = (cfg_n > 12) ? 12 : int'(cfg_n);
    state_before = m_state;
    drop_alignment = 0;
    accept = 0;
    started = 0;
    ended = 0;
    run_begins = 0;
    wrong = 0;
    is_zero = (m_index == 0);

    // The swap follows one cycle after the ended flag
    swap_now = m_swap_next;
    m_swap_next = 0;

    m_valid = 0;
    m_mark_error = 0;
    m_broken = 0;

    if (flush) begin
      m_broken = (state_before == ACCUMULATE);
      m_aligned = 0;
      m_index = 0;
      m_starve = 0;
      m_error_now = 0;
      m_error_before = 0;
      m_state = IDLE;
      m_first = 0;
      m_turn_in_period = 0;
      m_period_broken = 0;
      m_period_error = 0;
    end else begin
      // Marker check of an aligned word
      if (pop && m_aligned) begin
        wrong = (mark != is_zero);
        m_mark_error = wrong;
      end

      // Loss of alignment
      if (m_aligned) begin
        if (rx_reset || fifo_overflow) begin
          drop_alignment = 1;
        end
        if (!fifo_rvalid && m_starve == 7) begin
          drop_alignment = 1;
        end
        if (wrong && (is_zero ? m_error_now : m_error_before)) begin
          drop_alignment = 1;
        end
      end

      if (drop_alignment) begin
        m_aligned = 0;
        m_index = 0;
        m_error_now = 0;
        m_error_before = 0;
        if (state_before == ACCUMULATE) begin
          m_broken = 1;
          m_period_broken = 1;
        end
        if (wrong) begin
          m_period_error = 1;
        end
      end else if (pop) begin
        bit realigning;
        realigning = 0;
        if (!m_aligned) begin
          if (mark && !rx_reset && !fifo_overflow) begin
            realigning = 1;
            accept = 1;
            m_aligned = 1;
            m_index = 0;
            is_zero = 1;
          end
        end else begin
          accept = 1;
        end

        if (accept) begin
          if (is_zero) begin
            m_turns++;
            m_first = 0;
            case (state_before)
              IDLE: begin
                if (cfg_run) begin
                  m_state = FILL;
                  run_begins = 1;
                end
              end
              FILL: begin
                if (!cfg_run) begin
                  m_state = IDLE;
                end else if (!realigning) begin
                  m_state = ACCUMULATE;
                  started = 1;
                end
              end
              ACCUMULATE: begin
                if (realigning) begin
                  m_state = cfg_run ? FILL : IDLE;
                end else if (m_turn_in_period == (1 << m_n) - 1) begin
                  ended = 1;
                  m_periods++;
                  m_bank = !m_bank;
                  if (cfg_run) begin
                    started = 1;
                  end else begin
                    m_state = EMPTY;
                  end
                end else begin
                  m_turn_in_period++;
                end
              end
              EMPTY: begin
                m_state = IDLE;
              end
            endcase
            if (started) begin
              m_first = 1;
              m_turn_in_period = 0;
            end
            if (realigning) begin
              m_error_now = 0;
              m_error_before = 0;
            end else begin
              m_error_before = m_error_now;
              m_error_now = wrong;
            end
          end else if (wrong) begin
            m_error_now = 1;
          end

          // Period flags and header of the ended period
          if (ended) begin
            m_end_broken = m_period_broken;
            m_end_error = m_period_error;
            m_end_n = m_n;
            m_end_turn = m_first_turn;
            m_swap_next = 1;
          end
          if (ended || run_begins) begin
            m_period_broken = 0;
          end
          if (started) begin
            m_period_error = wrong;
          end else if (wrong) begin
            m_period_error = 1;
          end
          if (started) begin
            m_n = limited_n;
            m_first_turn = (m_turns) % 65536;
          end

          m_valid = 1;
          m_meta = {m_state == ACCUMULATE, m_first, m_bank, mark, 8'(m_index)};
          m_word = fifo_rdata;
          m_index = (m_index + 1) % 256;
        end
      end

      if (fifo_rvalid) begin
        m_starve = 0;
      end else if (m_starve < 7) begin
        m_starve++;
      end
    end

    if (flush) begin
      m_starve = 0;
    end

    // Swap, idle bank and the header
    m_swap = swap_now;
    if (swap_now) begin
      m_idle_bank = !m_idle_bank;
      m_done_broken = m_end_broken;
      m_done_error = m_end_error;
      m_done_n = m_end_n;
      m_done_turn = m_end_turn;
    end

    // Buckets in flight
    for (int b = 0; b < 2; b++) begin
      if (m_valid && m_meta[META_ACC] && m_meta[META_BANK] == b) begin
        m_count[b]++;
      end
      if (acc_write && acc_write_bank == b) begin
        m_count[b]--;
      end
      if (flush) begin
        m_count[b] = 0;
      end
      m_inflight[b] = (m_count[b] != 0);
    end

    // Clock enables
    m_gate = cfg_region_on | busy | need | {4{flush}};
    if (m_state != IDLE) begin
      m_gate[REGION_FE] = 1;
      m_gate[REGION_CORR] = 1;
    end
    if (m_state == ACCUMULATE || m_state == EMPTY || m_inflight[0] || m_inflight[1]) begin
      m_gate[REGION_ACC] = 1;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      if (fifo_read !== (fifo_rvalid & ~flush)) begin
        fail("fifo_read is not the pop of every valid word");
      end
      model_step();
    end
  end

  // Compare the unit with the model
  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (bkt_valid !== m_valid) begin
        fail($sformatf("bkt_valid %b, expected %b", bkt_valid, m_valid));
      end else if (m_valid && (bkt_meta !== m_meta || bkt_word !== m_word)) begin
        fail($sformatf("bucket meta %h word %h, expected %h %h", bkt_meta, bkt_word, m_meta, m_word));
      end
      if (state !== m_state) fail($sformatf("state %0d, expected %0d", state, m_state));
      if (aligned !== m_aligned) fail($sformatf("aligned %b, expected %b", aligned, m_aligned));
      if (mark_error !== m_mark_error) fail($sformatf("mark_error %b, expected %b", mark_error, m_mark_error));
      if (broken !== m_broken) fail($sformatf("broken %b, expected %b", broken, m_broken));
      if (turns !== 16'(m_turns)) fail($sformatf("turns %0d, expected %0d", turns, m_turns));
      if (periods !== 16'(m_periods)) fail($sformatf("periods %0d, expected %0d", periods, m_periods));
      if (swap !== m_swap) fail($sformatf("swap %b, expected %b", swap, m_swap));
      if (idle_bank !== m_idle_bank) fail($sformatf("idle_bank %b, expected %b", idle_bank, m_idle_bank));
      if (bank_inflight !== {m_inflight[1], m_inflight[0]}) begin
        fail($sformatf("bank_inflight %b, expected %b%b", bank_inflight, m_inflight[1], m_inflight[0]));
      end
      if (gate_enable !== m_gate) fail($sformatf("gate_enable %b, expected %b", gate_enable, m_gate));
      if (done_broken !== m_done_broken || done_mark_error !== m_done_error ||
          done_n !== 4'(m_done_n) || done_turn !== 16'(m_done_turn)) begin
        fail($sformatf("header %b %b %0d %0d, expected %b %b %0d %0d", done_broken, done_mark_error,
                       done_n, done_turn, m_done_broken, m_done_error, m_done_n, m_done_turn));
      end
    end
  end

  // Checks that do not use the model
  int acc_count [2] = '{0, 0};
  int first_count [2] = '{0, 0};
  int start_turn [2] = '{0, 0};
  bit last_bank = 0;
  bit last_valid = 0;
  bit swap_due = 0;
  int swaps_seen = 0;
  logic [1:0] state_seen [$];

  always @(posedge clk) begin
    if (rst_n) begin
      // Swap exactly one cycle after the wrap bucket that changes the bank
      if (swap !== swap_due) begin
        fail($sformatf("swap %b without the bank change one cycle before", swap));
      end
      swap_due = bkt_valid && bkt_meta[7:0] == 8'd0 && last_valid && bkt_meta[META_BANK] != last_bank;
      if (bkt_valid) begin
        last_valid = 1;
        last_bank = bkt_meta[META_BANK];
      end
      if (flush) begin
        last_valid = 0;
      end

      // Tags of every period
      if (bkt_valid && bkt_meta[META_ACC]) begin
        int b;
        b = bkt_meta[META_BANK];
        if (bkt_meta[META_FIRST] && bkt_meta[7:0] == 8'd0) begin
          acc_count[b] = 0;
          first_count[b] = 0;
          start_turn[b] = turns;
        end
        acc_count[b]++;
        if (bkt_meta[META_FIRST]) begin
          first_count[b]++;
        end
      end
      if (bkt_valid && bkt_meta[META_FIRST] && !bkt_meta[META_ACC]) begin
        fail("first tag on a bucket that is not accumulated");
      end
      if (swap) begin
        swaps_seen++;
        if (acc_count[idle_bank] != (256 << done_n)) begin
          fail($sformatf("period of bank %0d had %0d buckets, N %0d", idle_bank, acc_count[idle_bank], done_n));
        end
        if (first_count[idle_bank] != 256) begin
          fail($sformatf("period of bank %0d had %0d first buckets", idle_bank, first_count[idle_bank]));
        end
        if (done_turn != 16'(start_turn[idle_bank])) begin
          fail($sformatf("header turn %0d, first turn had %0d", done_turn, start_turn[idle_bank]));
        end
      end
      if (state_seen.size() == 0 || state_seen[$] != state) begin
        state_seen.push_back(state);
      end
    end
  end

  // Count losses of alignment
  int losses = 0;
  bit aligned_before = 0;

  int mark_errors = 0;
  int broken_pulses = 0;
  int state_cycles [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (aligned_before && !aligned) begin
      losses++;
    end
    aligned_before = aligned;
    mark_errors += mark_error;
    broken_pulses += broken;
    state_cycles[state]++;
  end

  // Stimulus tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_wraps(input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(negedge clk);
      if (bkt_valid && bkt_meta[7:0] == 8'd0) begin
        seen++;
      end
    end
  endtask

  task automatic wait_swap();
    int limit;
    limit = 0;
    while (!swap && limit < 2000000) begin
      @(negedge clk);
      limit++;
    end
    @(negedge clk);
  endtask

  task automatic wait_state(input logic [1:0] wanted);
    int limit;
    limit = 0;
    while (state !== wanted && limit < 2000000) begin
      @(negedge clk);
      limit++;
    end
    if (state !== wanted) begin
      fail($sformatf("state %0d never reached", wanted));
    end
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // Stop a bench that hangs
  initial begin
    if ($test$plusargs("long")) begin
      #(7.505 * 6000000);
    end else begin
      #(7.505 * 200000);
    end
    $fatal(1, "run_control_tb: timeout");
  end

  // Scenarios
  int periods_before;
  int bank_before;
  int losses_before;
  int swaps_before;
  int broken_before;

  initial begin
    $display("run_control_tb: reset");
    #1 rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(600);
    expect_true(aligned === 1'b1, "not aligned after the first marker");
    expect_true(state === IDLE, "not idle after reset");

    $display("run_control_tb: run with N = 1");
    cfg_n = 4'd1;
    cfg_run = 1'b1;
    wait_state(FILL);
    wait_state(ACCUMULATE);
    bank_before = idle_bank;
    wait_swap();
    expect_true(idle_bank !== bank_before, "idle bank did not flip at the swap");
    expect_true(done_n === 4'd1 && !done_broken && !done_mark_error, "header of a clean period");
    wait_swap();
    wait_swap();

    $display("run_control_tb: N sampled at the period start");
    cfg_n = 4'd0;
    wait_swap();
    wait_swap();
    expect_true(done_n === 4'd0, "N = 0 not taken at the period start");
    cfg_n = 4'd2;
    wait_swap();
    wait_swap();
    expect_true(done_n === 4'd2, "N = 2 not taken at the period start");

    $display("run_control_tb: single marker glitch");
    gen_glitch = 1;
    wait_swap();
    wait_swap();
    expect_true(aligned === 1'b1, "a single glitch lost the alignment");

    $display("run_control_tb: slipped marker loses alignment in the second turn");
    periods_before = periods;
    gen_slip = 1;
    wait_state(FILL);
    wait_state(ACCUMULATE);
    wait_swap();
    expect_true(done_broken === 1'b1, "restarted period not flagged broken");
    expect_true(done_mark_error === 1'b0, "marker errors before the restart counted in the period");
    wait_swap();
    expect_true(done_broken === 1'b0, "broken flag stayed on");

    $display("run_control_tb: extra word and missing marker");
    gen_extra = 1;
    wait_wraps(6);
    gen_miss = 1;
    wait_wraps(3);
    wait_state(ACCUMULATE);
    wait_swap();

    $display("run_control_tb: starvation of 7 and 8 cycles");
    cfg_n = 4'd1;
    gen_jitter = 0;
    wait_swap();
    wait_wraps(1);
    wait_cycles(40);
    gen_pause = 5;
    wait_cycles(30);
    expect_true(aligned === 1'b1, "a short pause lost the alignment");
    losses_before = losses;
    gen_pause = 12;
    wait_cycles(40);
    expect_true(losses == losses_before + 1, "a long pause did not lose the alignment");
    gen_jitter = 1;
    wait_state(ACCUMULATE);
    wait_swap();

    $display("run_control_tb: receiver reset");
    wait_wraps(1);
    wait_cycles(100);
    rx_reset = 1'b1;
    wait_cycles(300);
    expect_true(aligned === 1'b0, "aligned during the receiver reset");
    rx_reset = 1'b0;
    wait_state(ACCUMULATE);
    wait_swap();

    $display("run_control_tb: FIFO overflow");
    wait_wraps(1);
    wait_cycles(70);
    fifo_overflow = 1'b1;
    gen_pause = 0;
    wait_state(ACCUMULATE);
    wait_swap();

    $display("run_control_tb: stop, start again before the stop, and stop");
    random_gating = 1;
    wait_swap();
    cfg_run = 1'b0;
    wait_wraps(1);
    cfg_run = 1'b1;
    wait_swap();
    expect_true(state === ACCUMULATE, "run stopped although RUN was set at the period end");
    cfg_run = 1'b0;
    wait_swap();
    expect_true(state === EMPTY, "not EMPTY after the last period");
    wait_wraps(1);
    wait_cycles(2);
    expect_true(state === IDLE, "not IDLE one turn after EMPTY");
    wait_cycles(200);
    expect_true(bank_inflight === 2'b00, "buckets in flight after the stop");

    $display("run_control_tb: pipeline reset during a period");
    cfg_run = 1'b1;
    wait_state(ACCUMULATE);
    wait_wraps(1);
    wait_cycles(100);
    flush = 1'b1;
    wait_cycles(60);
    expect_true(state === IDLE && aligned === 1'b0, "pipeline reset did not clear the run");
    expect_true(words_dropped > 0, "FIFO did not overflow during the pipeline reset");
    flush = 1'b0;
    wait_state(ACCUMULATE);
    wait_swap();
    wait_swap();
    random_gating = 0;

    $display("run_control_tb: RUN cleared in FILL");
    cfg_n = 4'd0;
    cfg_run = 1'b0;
    wait_state(IDLE);
    cfg_run = 1'b1;
    wait_state(FILL);
    cfg_run = 1'b0;
    wait_wraps(1);
    wait_cycles(2);
    expect_true(state === IDLE, "FILL did not end in IDLE with RUN cleared");

    $display("run_control_tb: marker errors count from the period's first wrap");
    cfg_run = 1'b1;
    wait_state(FILL);
    gen_glitch = 1;
    wait_swap();
    expect_true(done_mark_error === 1'b0, "a glitch in FILL counted in the first period");
    gen_glitch = 1;
    wait_swap();
    expect_true(done_mark_error === 1'b1, "a glitch in the period not flagged");
    wait_swap();
    expect_true(done_mark_error === 1'b0, "marker error flag stayed on");

    $display("run_control_tb: loss in FILL with RUN cleared");
    cfg_run = 1'b0;
    wait_state(IDLE);
    cfg_run = 1'b1;
    wait_state(FILL);
    wait_cycles(50);
    gen_jitter = 0;
    gen_pause = 12;
    cfg_run = 1'b0;
    wait_cycles(40);
    gen_jitter = 1;
    while (!aligned) @(negedge clk);
    wait_cycles(2);
    expect_true(state === IDLE, "realignment in FILL with RUN cleared did not go to IDLE");

    $display("run_control_tb: loss in ACCUMULATE with RUN cleared");
    cfg_n = 4'd2;
    cfg_run = 1'b1;
    wait_state(ACCUMULATE);
    wait_wraps(1);
    swaps_before = swaps_seen;
    broken_before = broken_pulses;
    gen_jitter = 0;
    gen_pause = 12;
    cfg_run = 1'b0;
    wait_cycles(40);
    gen_jitter = 1;
    while (!aligned) @(negedge clk);
    wait_cycles(2);
    expect_true(state === IDLE, "broken period with RUN cleared did not go to IDLE");
    expect_true(broken_pulses == broken_before + 1, "loss in ACCUMULATE did not break the period");
    expect_true(swaps_seen == swaps_before, "a broken period swapped");

    $display("run_control_tb: pipeline reset in ACCUMULATE breaks the period");
    cfg_n = 4'd1;
    cfg_run = 1'b1;
    wait_state(ACCUMULATE);
    wait_cycles(100);
    broken_before = broken_pulses;
    flush = 1'b1;
    wait_cycles(10);
    flush = 1'b0;
    expect_true(broken_pulses == broken_before + 1, "pipeline reset in ACCUMULATE did not pulse broken");
    wait_state(ACCUMULATE);
    wait_swap();

    $display("run_control_tb: long random stretch");
    for (int step = 0; step < 12; step++) begin
      case ($urandom % 6)
        0: gen_glitch = 1;
        1: gen_slip = 1;
        2: gen_extra = 1;
        3: gen_miss = 1;
        4: gen_pause = 6 + $urandom % 6;
        default: cfg_n = 4'($urandom % 3);
      endcase
      cfg_run = ($urandom % 5) != 0;
      random_gating = $urandom % 2;
      wait_wraps(1 + $urandom % 4);
    end
    cfg_run = 1'b0;
    wait_state(IDLE);
    wait_cycles(400);

    if ($test$plusargs("long")) begin
      $display("run_control_tb: N = 13 counts as 12");
      cfg_n = 4'd13;
      cfg_run = 1'b1;
      wait_swap();
      wait_swap();
      expect_true(done_n === 4'd12, "N above 12 not limited");
      cfg_run = 1'b0;
      wait_state(IDLE);
    end

    expect_true(swaps_seen >= 20, $sformatf("only %0d swaps", swaps_seen));
    expect_true(broken_pulses >= 4 && mark_errors >= 8, "too few broken periods or marker errors");
    $display("run_control_tb: %0d losses of alignment, %0d marker errors, %0d broken periods",
             losses, mark_errors, broken_pulses);
    $display("run_control_tb: cycles in IDLE %0d, FILL %0d, ACCUMULATE %0d, EMPTY %0d",
             state_cycles[0], state_cycles[1], state_cycles[2], state_cycles[3]);
    $display("run_control_tb: %0d cycles compared, %0d swaps, %0d words dropped, turns %0d, periods %0d",
             checks, swaps_seen, words_dropped, turns, periods);
    if (errors == 0) begin
      $display("run_control_tb: PASS");
    end else begin
      $display("run_control_tb: FAIL (%0d errors)", errors);
      $fatal(1, "run_control_tb failed");
    end
    $finish;
  end

endmodule
