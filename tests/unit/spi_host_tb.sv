// SPI slave, host bridge and register file testbench
module spi_host_tb #(
  parameter int TAPS = 6
);
  import bbm_pkg::*;

  localparam realtime CORE_HALF = 3.7525ns;
  localparam logic [31:0] CHIP_ID = 32'h4B42_4D01;
  localparam logic [63:0] ONES = '1;

  // Clocks and resets
  logic clk_aon = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic core_rst_n;

  always #(CORE_HALF) clk_aon = ~clk_aon;

  reset_sync u_reset (
    .clk(clk_aon),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // SPI pins
  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  logic miso;

  // Links between the units
  logic        req_toggle;
  logic        req_write;
  logic [2:0]  req_space;
  logic [7:0]  req_addr;
  logic [63:0] req_wdata;
  logic        ack_toggle;
  logic [63:0] rsp_data;
  logic        late_toggle;

  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [31:0] status_word;

  logic        tpl_req;
  logic        tpl_we;
  logic [7:0]  tpl_addr;
  logic [47:0] tpl_wdata;
  logic        tpl_ack = 1'b0;
  logic [47:0] tpl_rdata = '0;
  logic        gbl_req;
  logic        gbl_we;
  logic [7:0]  gbl_addr;
  logic [47:0] gbl_wdata;
  logic        gbl_ack = 1'b0;
  logic [47:0] gbl_rdata = '0;
  logic        snap_req;
  logic [7:0]  snap_addr;
  logic        snap_ack = 1'b0;
  logic [31:0] snap_rdata = '0;
  logic        sums_req;
  logic [7:0]  sums_addr;
  logic        sums_ack = 1'b0;
  logic [63:0] sums_rdata = '0;

  logic [3:0]  need;
  logic        refused;
  logic        spi_late;

  logic                 cfg_run;
  logic                 cfg_stream_en;
  logic [3:0]           cfg_n;
  logic [3:0]           cfg_region_on;
  logic                 pipe_reset;
  logic                 rx_reset;
  logic [2*TAPS*12-1:0] coef;
  logic                 snap_arm;
  logic                 drain_ack;
  logic                 drain_ack_bank;
  logic                 overrun_status;

  // Status seen by the register file
  logic [1:0]  run_state = 2'd2;
  logic        aligned = 1'b1;
  logic        idle_bank = 1'b1;
  logic        due = 1'b0;
  logic        snap_busy = 1'b1;
  logic [15:0] turns = 16'h1234;
  logic [15:0] periods = 16'h0042;
  logic        mark_error = 1'b0;
  logic        fifo_overflow = 1'b0;
  logic        overrun = 1'b0;
  logic        broken = 1'b0;

  // Control region clock gate
  logic keep_ctl = 1'b0;
  logic ctl_enable;
  logic ctl_open = 1'b0;
  logic clk;

  always_ff @(posedge clk_aon or negedge core_rst_n) begin
    if (!core_rst_n)
      ctl_enable <= 1'b0;
    else
      ctl_enable <= need[REGION_CTL] | keep_ctl;
  end

  always @(negedge clk_aon)
    ctl_open <= ctl_enable;

  assign clk = clk_aon & ctl_open;

  // Units under test
  spi_slave u_spi (
    .clk(clk_aon),
    .core_rst_n(core_rst_n),
    .sclk(sclk),
    .cs_n(cs_n),
    .mosi(mosi),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .miso(miso),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_space(req_space),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .rsp_data(rsp_data),
    .late_toggle(late_toggle)
  );

  host_bridge u_bridge (
    .clk_aon(clk_aon),
    .clk(clk),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_space(req_space),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .late_toggle(late_toggle),
    .ack_toggle(ack_toggle),
    .rsp_data(rsp_data),
    .pipe_reset(pipe_reset),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .status_word(status_word),
    .tpl_req(tpl_req),
    .tpl_we(tpl_we),
    .tpl_addr(tpl_addr),
    .tpl_wdata(tpl_wdata),
    .tpl_ack(tpl_ack),
    .tpl_rdata(tpl_rdata),
    .gbl_req(gbl_req),
    .gbl_we(gbl_we),
    .gbl_addr(gbl_addr),
    .gbl_wdata(gbl_wdata),
    .gbl_ack(gbl_ack),
    .gbl_rdata(gbl_rdata),
    .snap_req(snap_req),
    .snap_addr(snap_addr),
    .snap_ack(snap_ack),
    .snap_rdata(snap_rdata),
    .sums_req(sums_req),
    .sums_addr(sums_addr),
    .sums_ack(sums_ack),
    .sums_rdata(sums_rdata),
    .need(need),
    .refused(refused),
    .spi_late(spi_late)
  );

  regfile #(
    .TAPS(TAPS)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .status_word(status_word),
    .cfg_run(cfg_run),
    .cfg_stream_en(cfg_stream_en),
    .cfg_n(cfg_n),
    .cfg_region_on(cfg_region_on),
    .pipe_reset(pipe_reset),
    .rx_reset(rx_reset),
    .coef(coef),
    .snap_arm(snap_arm),
    .drain_ack(drain_ack),
    .drain_ack_bank(drain_ack_bank),
    .overrun_status(overrun_status),
    .run_state(run_state),
    .aligned(aligned),
    .idle_bank(idle_bank),
    .due(due),
    .snap_busy(snap_busy),
    .turns(turns),
    .periods(periods),
    .mark_error(mark_error),
    .fifo_overflow(fifo_overflow),
    .overrun(overrun),
    .broken(broken),
    .spi_late(spi_late),
    .refused(refused)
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

  // Memory responders, one per space, served only while the region clock runs
  logic [63:0] memory [1:4][256];
  int          delay [1:4];
  int          accesses [1:4];
  int          wait_count = 0;
  logic [2:0]  region_open = 3'd0;
  logic        acked = 1'b0;

  always @(posedge clk_aon)
    region_open <= need[2:0];

  function automatic int region_of(input int space);
    case (space)
      3: return REGION_FE;
      4: return REGION_ACC;
      default: return REGION_CORR;
    endcase
  endfunction

  always @(posedge clk_aon) begin
    int space;
    logic [7:0] address;
    logic [63:0] value;
    space = tpl_req ? 1 : gbl_req ? 2 : snap_req ? 3 : sums_req ? 4 : 0;
    case (space)
      1: address = tpl_addr;
      2: address = gbl_addr;
      3: address = snap_addr;
      default: address = sums_addr;
    endcase
    tpl_ack <= 1'b0;
    gbl_ack <= 1'b0;
    snap_ack <= 1'b0;
    sums_ack <= 1'b0;
    if ((tpl_req + gbl_req + snap_req + sums_req) > 1)
      check(0, "two memory requests at once");
    if (space == 0 || acked) begin
      wait_count = 0;
      acked <= 1'b0;
    end else if (region_open[region_of(space)]) begin
      wait_count++;
      if (wait_count >= delay[space]) begin
        wait_count = 0;
        acked <= 1'b1;
        accesses[space]++;
        value = memory[space][address];
        if (space == 1 && tpl_we)
          memory[1][address] = {16'd0, tpl_wdata};
        if (space == 2 && gbl_we)
          memory[2][address] = {16'd0, gbl_wdata};
        case (space)
          1: begin tpl_ack <= 1'b1; tpl_rdata <= value[47:0]; end
          2: begin gbl_ack <= 1'b1; gbl_rdata <= value[47:0]; end
          3: begin snap_ack <= 1'b1; snap_rdata <= value[31:0]; end
          default: begin sums_ack <= 1'b1; sums_rdata <= value; end
        endcase
      end
    end
  end

  // MISO may change only with sclk low
  always @(miso) begin
    if (sclk !== 1'b0)
      check(0, "MISO changed while sclk was high");
  end

  // Count request and late toggles on the SPI side
  int   requests = 0;
  int   late_words = 0;
  logic request_last = 1'b0;
  logic late_last = 1'b0;

  always @(negedge sclk) begin
    if (req_toggle !== request_last)
      requests++;
    if (late_toggle !== late_last)
      late_words++;
    request_last = req_toggle;
    late_last = late_toggle;
  end

  int spi_late_pulses = 0;
  int refused_pulses = 0;
  int snap_arm_pulses = 0;
  int drain_ack_pulses = 0;

  // Count SNAP_ARM where a gated front-end clock would take it
  int front_end_arms = 0;

  always @(posedge clk_aon)
    if (region_open[REGION_FE] && snap_arm === 1'b1)
      front_end_arms++;

  always @(posedge clk) begin
    if (spi_late === 1'b1)
      spi_late_pulses++;
    if (refused === 1'b1)
      refused_pulses++;
    if (snap_arm === 1'b1)
      snap_arm_pulses++;
    if (drain_ack === 1'b1)
      drain_ack_pulses++;
  end

  // SPI master, mode 0 at 50 ns
  logic [7:0]  tx [1024];
  logic [7:0]  rx [1024];
  logic [63:0] words [64];
  logic [63:0] got [64];
  int          reset_at_bit = -1;

  task automatic spi_bit(input logic out, output logic in);
    mosi = out;
    #20ns;
    sclk = 1'b1;
    in = miso;
    #25ns;
    sclk = 1'b0;
    #5ns;
  endtask

  task automatic chip_reset_pulse();
    rst_n = 1'b0;
    #60ns;
    rst_n = 1'b1;
  endtask

  task automatic spi_frame(input int bits);
    logic in;
    cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      if (i == reset_at_bit)
        chip_reset_pulse();
      spi_bit(tx[i / 8][7 - i % 8], in);
      rx[i / 8][7 - i % 8] = in;
    end
    #10ns;
    cs_n = 1'b1;
    mosi = 1'b0;
    #100ns;
  endtask

  function automatic int word_bytes(input int space);
    case (space)
      1, 2: return 6;
      4: return 8;
      default: return 4;
    endcase
  endfunction

  function automatic logic [63:0] word_mask(input int space);
    return space == 4 ? ONES : (ONES >> (64 - 8 * word_bytes(space)));
  endfunction

  task automatic build_write(input int space, input logic [7:0] addr, input int count);
    int size;
    size = word_bytes(space);
    tx[0] = 8'(space);
    tx[1] = addr;
    for (int w = 0; w < count; w++)
      for (int b = 0; b < size; b++)
        tx[2 + w * size + b] = words[w][8 * (size - 1 - b) +: 8];
  endtask

  task automatic spi_write(input int space, input logic [7:0] addr, input int count);
    int size;
    size = word_bytes(space);
    build_write(space, addr, count);
    spi_frame(8 * (2 + count * size));
    for (int i = 0; i < 2 + count * size; i++)
      check(rx[i] == 8'd0, "MISO not low in a write frame");
  endtask

  task automatic spi_read(input int space, input logic [7:0] addr, input int count);
    int size;
    size = word_bytes(space);
    tx[0] = 8'h80 | 8'(space);
    tx[1] = addr;
    for (int i = 2; i < 4 + count * size; i++)
      tx[i] = 8'($urandom);
    spi_frame(8 * (4 + count * size));
    for (int i = 0; i < 4; i++)
      check(rx[i] == 8'd0, "MISO not low before the read data");
    for (int w = 0; w < count; w++) begin
      got[w] = '0;
      for (int b = 0; b < size; b++)
        got[w][8 * (size - 1 - b) +: 8] = rx[4 + w * size + b];
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    words[0] = {32'd0, value};
    spi_write(0, addr, 1);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] value);
    spi_read(0, addr, 1);
    value = got[0][31:0];
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] seen;
    read_reg(addr, seen);
    if (seen !== value)
      $display("  register 0x%02h reads 0x%08h, expected 0x%08h", addr, seen, value);
    check(seen === value, what);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_aon);
  endtask

  // Give every reset a real falling edge, also in two-state simulation
  task automatic power_on();
    core_cycles(4);
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    core_cycles(4);
    request_last = req_toggle;
    late_last = late_toggle;
  endtask

  function automatic logic [31:0] coef_reset(input int k, input int j);
    return (j == TAPS / 2 - 1 + k) ? 32'd1024 : 32'd0;
  endfunction

  // Scenarios
  logic [31:0] value;
  logic [31:0] status;
  logic [63:0] expected;
  logic [11:0] coef_value [2][TAPS];
  int          previous;
  int          memory_before;
  int          late_before;
  int          late_count;
  int          on_time_limit;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    for (int s = 1; s <= 4; s++) begin
      delay[s] = 3;
      accesses[s] = 0;
      for (int a = 0; a < 256; a++)
        memory[s][a] = {$urandom, $urandom} & word_mask(s);
    end

    power_on();

    $display("identity and reset values");
    expect_reg(8'h00, CHIP_ID, "ID");
    expect_reg(8'h01, 32'd0, "CONTROL reset");
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < TAPS; j++)
        expect_reg(8'(16 + 16 * k + j), coef_reset(k, j), "coefficient reset");
    expect_reg(8'h04, 32'h0000_1234, "TURNS");
    expect_reg(8'h05, 32'h0000_0042, "PERIODS");
    expect_reg(8'h03, 32'd0, "COMMAND reads 0");
    expect_reg(8'h30, 32'd0, "unlisted address");
    expect_reg(8'(16 + TAPS), 32'd0, "coefficient past TAPS");

    $display("control register");
    write_reg(8'h01, 32'hFFFC_FFBD);
    check(cfg_run && !cfg_stream_en && cfg_n == 4'hF && cfg_region_on == 4'hE, "CONTROL fields");
    check(!pipe_reset && !rx_reset, "CONTROL reset bits");
    expect_reg(8'h01, 32'h0000_03BD, "CONTROL read back");
    write_reg(8'h01, 32'h0002_0002);
    check(!cfg_run && cfg_stream_en && rx_reset, "CONTROL second write");
    write_reg(8'h01, 32'd0);

    $display("coefficient burst write and read");
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < TAPS; j++) begin
        coef_value[k][j] = 12'($urandom);
        words[j] = {$urandom, 20'($urandom), coef_value[k][j]};
      end
      spi_write(0, 8'(16 + 16 * k), TAPS);
    end
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < TAPS; j++)
        check(coef[(k * TAPS + j) * 12 +: 12] == coef_value[k][j], "coefficient bus");
    for (int k = 0; k < 2; k++) begin
      spi_read(0, 8'(16 + 16 * k), TAPS);
      for (int j = 0; j < TAPS; j++)
        check(got[j][31:0] == 32'(signed'(coef_value[k][j])), "coefficient sign-extended read");
    end

    $display("register burst across the map");
    spi_read(0, 8'h00, 6);
    check(got[0][31:0] == CHIP_ID && got[1][31:0] == 32'd0 && got[3][31:0] == 32'd0, "burst of registers");
    check(got[4][31:0] == 32'h1234 && got[5][31:0] == 32'h42, "burst TURNS and PERIODS");

    $display("template burst across address 255");
    for (int w = 0; w < 4; w++)
      words[w] = {16'd0, $urandom, 16'($urandom)};
    spi_write(1, 8'hFE, 4);
    for (int w = 0; w < 4; w++)
      check(memory[1][8'(8'hFE + w)] == words[w], "template memory contents");
    spi_read(1, 8'hFE, 4);
    for (int w = 0; w < 4; w++)
      check(got[w] == words[w], "template read back");

    $display("gain and baseline, snapshot and sums");
    for (int w = 0; w < 3; w++)
      words[w] = {16'd0, $urandom, 16'($urandom)};
    spi_write(2, 8'h80, 3);
    spi_read(2, 8'h7F, 5);
    check(got[0] == memory[2][8'h7F] && got[4] == memory[2][8'h83], "gain memory edges");
    for (int w = 0; w < 3; w++)
      check(got[w + 1] == words[w], "gain memory read back");
    spi_read(3, 8'hFD, 5);
    for (int w = 0; w < 5; w++)
      check(got[w] == memory[3][8'(8'hFD + w)], "snapshot read");
    spi_read(4, 8'h20, 4);
    for (int w = 0; w < 4; w++)
      check(got[w] == memory[4][8'(32 + w)], "sum read");

    $display("writes to read-only spaces");
    previous = accesses[3] + accesses[4];
    for (int w = 0; w < 2; w++)
      words[w] = ONES;
    spi_write(3, 8'h10, 2);
    spi_write(4, 8'h10, 2);
    core_cycles(20);
    check(accesses[3] + accesses[4] == previous, "read-only memory accessed by a write");

    $display("ignored commands");
    previous = requests;
    tx[0] = 8'h08;
    tx[1] = 8'h01;
    for (int i = 2; i < 6; i++)
      tx[i] = 8'hFF;
    spi_frame(48);
    tx[0] = 8'h85;
    tx[1] = 8'h00;
    spi_frame(96);
    for (int i = 0; i < 12; i++)
      check(rx[i] == 8'd0, "MISO not low in an ignored frame");
    tx[0] = 8'hC0;
    spi_frame(96);
    for (int i = 0; i < 12; i++)
      check(rx[i] == 8'd0, "MISO not low in an ignored frame");
    check(requests == previous, "ignored frame made a request");
    expect_reg(8'h01, 32'd0, "CONTROL after ignored write");

    $display("command pulses");
    write_reg(8'h03, 32'h0000_0003);
    write_reg(8'h03, 32'h0000_0001);
    write_reg(8'h03, 32'h0000_0000);
    core_cycles(4);
    check(snap_arm_pulses == 2 && drain_ack_pulses == 1, "COMMAND pulses");
    check(front_end_arms == 2, "SNAP_ARM while the front-end clock was off");

    $display("sticky flags");
    keep_ctl = 1'b1;
    core_cycles(3);
    @(negedge clk_aon);
    mark_error = 1'b1;
    fifo_overflow = 1'b1;
    overrun = 1'b1;
    broken = 1'b1;
    @(negedge clk_aon);
    mark_error = 1'b0;
    fifo_overflow = 1'b0;
    overrun = 1'b0;
    broken = 1'b0;
    keep_ctl = 1'b0;
    expect_reg(8'h02, 32'h0000_0F2E, "STATUS with sticky flags");
    write_reg(8'h02, 32'h0000_0500);
    expect_reg(8'h02, 32'h0000_0A2E, "STATUS after a partial clear");
    write_reg(8'h02, 32'hFFFF_FFFF);
    expect_reg(8'h02, 32'h0000_002E, "STATUS after a full clear");

    $display("late read in a burst");
    late_before = late_words;
    previous = spi_late_pulses;
    delay[4] = 150;
    spi_read(4, 8'h10, 3);
    delay[4] = 3;
    check(got[0] == ONES, "late word not all ones");
    check(got[1] == memory[4][8'h11] && got[2] == memory[4][8'h12], "words after a late word");
    check(late_words == late_before + 1, "late_toggle count");
    core_cycles(10);
    check(spi_late_pulses == previous + 1, "spi_late pulse");
    expect_reg(8'h02, 32'h0000_102E, "STATUS.SPI_LATE");
    write_reg(8'h02, 32'h0000_1000);

    $display("very late burst");
    late_before = late_words;
    delay[3] = 250;
    spi_read(3, 8'h40, 6);
    delay[3] = 3;
    late_count = 0;
    for (int w = 0; w < 6; w++) begin
      if (got[w] == word_mask(3))
        late_count++;
      else
        check(got[w] == memory[3][8'(64 + w)], "word neither late nor right");
    end
    $display("  %0d of 6 words late, late_toggle flipped %0d times", late_count, late_words - late_before);
    check(late_count >= 2 && late_words == late_before + late_count, "late words in a slow burst");
    write_reg(8'h02, 32'h0000_1000);

    $display("response deadline of the first word");
    on_time_limit = 0;
    for (int d = 60; d <= 110; d += 2) begin
      late_before = late_words;
      delay[4] = d;
      spi_read(4, 8'h05, 1);
      if (late_words == late_before) begin
        check(got[0] == memory[4][8'h05], "on-time word");
        on_time_limit = d;
      end else begin
        check(got[0] == ONES, "late word");
      end
    end
    delay[4] = 3;
    $display("  largest on-time memory delay %0d core cycles", on_time_limit);
    check(on_time_limit >= 64, "first-word budget too short");
    write_reg(8'h02, 32'h0000_1000);

    $display("aborted write frame");
    expected = memory[1][8'h41];
    words[0] = 64'h0000_1111_2222_3333;
    words[1] = 64'h0000_4444_5555_6666;
    build_write(1, 8'h40, 2);
    spi_frame(8 * (2 + 6) + 20);
    core_cycles(20);
    check(memory[1][8'h40] == words[0], "complete word of an aborted frame");
    check(memory[1][8'h41] == expected, "unfinished word written");
    spi_read(1, 8'h40, 2);
    check(got[0] == words[0] && got[1] == expected, "frame after an aborted frame");

    $display("pipeline reset");
    write_reg(8'h12, 32'h0000_0777);
    write_reg(8'h01, 32'h0001_0001);
    check(pipe_reset, "PIPE_RESET set");
    status = 32'h0001_002E;
    expect_reg(8'h00, status, "ID reads STATUS in pipeline reset");
    expect_reg(8'h01, 32'h0001_0001, "CONTROL readable in pipeline reset");
    expect_reg(8'h02, status, "STATUS readable in pipeline reset");
    expect_reg(8'h12, status, "coefficient reads STATUS in pipeline reset");
    memory_before = accesses[1] + accesses[2] + accesses[3] + accesses[4];
    spi_read(1, 8'h40, 1);
    check(got[0] == {32'd0, status}, "template reads STATUS in pipeline reset");
    spi_read(4, 8'h20, 2);
    check(got[0] == {32'd0, status} && got[1] == {32'd0, status}, "sums read STATUS in pipeline reset");
    spi_read(0, 8'h00, 4);
    check(got[0][31:0] == status && got[1][31:0] == 32'h0001_0001 && got[2][31:0] == status
          && got[3][31:0] == status, "register burst in pipeline reset");
    previous = refused_pulses;
    expected = memory[2][8'h10];
    write_reg(8'h12, 32'h0000_0123);
    words[0] = 64'h0000_AAAA_BBBB_CCCC;
    spi_write(2, 8'h10, 1);
    write_reg(8'h02, 32'h0000_2000);
    core_cycles(10);
    check(refused_pulses == previous + 3, "refused pulses");
    check(memory[2][8'h10] == expected, "memory written in pipeline reset");
    check(accesses[1] + accesses[2] + accesses[3] + accesses[4] == memory_before, "memory accessed in pipeline reset");
    expect_reg(8'h02, status | 32'h0000_2000, "STATUS.REFUSED");
    write_reg(8'h01, 32'h0000_0000);
    check(!pipe_reset, "PIPE_RESET cleared");
    expect_reg(8'h12, 32'h0000_0777, "coefficient kept through pipeline reset");
    expect_reg(8'h02, 32'h0000_202E, "STATUS.REFUSED after the release");
    write_reg(8'h02, 32'h0000_2000);
    expect_reg(8'h02, 32'h0000_002E, "STATUS.REFUSED cleared");

    $display("chip reset in the middle of a write frame");
    write_reg(8'h01, 32'h0000_0005);
    words[0] = 64'h0000_0000_0000_0111;
    build_write(0, 8'h11, 1);
    tx[6] = 8'h00;
    tx[7] = 8'h13;
    tx[8] = 8'h00;
    tx[9] = 8'h00;
    tx[10] = 8'h0A;
    tx[11] = 8'hBC;
    tx[12] = 8'h00;
    tx[13] = 8'h01;
    tx[14] = 8'h00;
    tx[15] = 8'h00;
    tx[16] = 8'h00;
    tx[17] = 8'h03;
    reset_at_bit = 48;
    spi_frame(8 * 18);
    reset_at_bit = -1;
    core_cycles(20);
    check(req_toggle == 1'b0, "request after the chip reset");
    check(cfg_run == 1'b0, "CONTROL written after the chip reset");
    request_last = req_toggle;
    late_last = late_toggle;
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < TAPS; j++)
        expect_reg(8'(16 + 16 * k + j), coef_reset(k, j), "coefficient after a reset frame");
    expect_reg(8'h01, 32'd0, "CONTROL after a reset frame");

    $display("frame that starts inside the chip reset");
    rst_n = 1'b0;
    cs_n = 1'b0;
    #30ns;
    rst_n = 1'b1;
    #30ns;
    words[0] = 64'h0000_0000_0000_0007;
    build_write(0, 8'h01, 1);
    spi_frame(8 * 6);
    core_cycles(20);
    // With no sclk rise inside the reset the frame may be taken in full, never in part
    if (req_toggle != 1'b0)
      expect_reg(8'h01, 32'd7, "CONTROL written in full by a frame begun in reset");
    else
      expect_reg(8'h01, 32'd0, "CONTROL left alone by a frame begun in reset");
    write_reg(8'h01, 32'h0000_0007);
    expect_reg(8'h01, 32'h0000_0007, "CONTROL after the blocked frame");

    $display("%0d requests, %0d late words, %0d memory accesses", requests, late_words,
             accesses[1] + accesses[2] + accesses[3] + accesses[4]);
    if (errors != 0)
      $fatal(1, "spi_host_tb FAILED with %0d errors", errors);
    $display("spi_host_tb PASSED");
    $finish;
  end

  // Guard against a hang
  initial begin
    #20ms;
    $fatal(1, "spi_host_tb timed out");
  end

endmodule
