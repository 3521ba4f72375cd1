// Kloof-BBM core
module bbm_core
  import bbm_pkg::*;
#(
  parameter int TAPS = 6
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        dig_dco,
  input  logic [19:0] dig_data,
  input  logic        dig_mark,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        tck,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        str_clk,
  output logic [7:0]  str_data,
  output logic        str_frame,
  output logic        spi_miso
);

  // Clock roots behind the test clock muxes
  logic core_root;
  logic dco_root;
  logic sclk_root;
  logic launch_divider;
  logic launch_clk;

  clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .test_clk(tck),
    .test_mode(test_mode),
    .clk_out(core_root)
  );

  clock_mux u_dco_clock_mux (
    .func_clk(dig_dco),
    .test_clk(tck),
    .test_mode(test_mode),
    .clk_out(dco_root)
  );

  clock_mux u_sclk_clock_mux (
    .func_clk(spi_sclk),
    .test_clk(tck),
    .test_mode(test_mode),
    .clk_out(sclk_root)
  );

  clock_mux u_launch_clock_mux (
    .func_clk(launch_divider),
    .test_clk(tck),
    .test_mode(test_mode),
    .clk_out(launch_clk)
  );

  // Regional clock gates at the hub
  logic [3:0] gate_enable;
  logic clk_aon;
  logic clk_fe;
  logic clk_corr;
  logic clk_acc;
  logic clk_ctl;

  // The always-on branch goes through an enabled gate so that its delay matches the four regions.
  clock_gate u_gate_aon (
    .clk(core_root),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(clk_aon)
  );

  clock_gate u_gate_fe (
    .clk(core_root),
    .enable(gate_enable[REGION_FE]),
    .test_enable(scan_en),
    .gated_clk(clk_fe)
  );

  clock_gate u_gate_corr (
    .clk(core_root),
    .enable(gate_enable[REGION_CORR]),
    .test_enable(scan_en),
    .gated_clk(clk_corr)
  );

  clock_gate u_gate_acc (
    .clk(core_root),
    .enable(gate_enable[REGION_ACC]),
    .test_enable(scan_en),
    .gated_clk(clk_acc)
  );

  clock_gate u_gate_ctl (
    .clk(core_root),
    .enable(gate_enable[REGION_CTL]),
    .test_enable(scan_en),
    .gated_clk(clk_ctl)
  );

  // Reset release per domain
  logic core_rst_n;
  logic dco_rst_n;
  logic launch_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk_aon),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_dco_reset_sync (
    .clk(dco_root),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(dco_rst_n)
  );

  reset_sync u_launch_reset_sync (
    .clk(launch_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(launch_rst_n)
  );

  // Configuration and status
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

  // Receiver enable in the dco domain
  logic rx_reset_dco;
  logic rx_enable;

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_rx_reset_sync (
    .clk(dco_root),
    .rst_n(dco_rst_n),
    .d(rx_reset),
    .q(rx_reset_dco)
  );

  assign rx_enable = ~rx_reset_dco;

  // Receiver
  logic [WORD_W-1:0] capture_word;
  logic              capture_valid;

  rx_capture u_rx_capture (
    .clk(dco_root),
    .rst_n(dco_rst_n),
    .enable(rx_enable),
    .dig_data(dig_data),
    .dig_mark(dig_mark),
    .word(capture_word),
    .word_valid(capture_valid)
  );

  logic              fifo_rvalid;
  logic [WORD_W-1:0] fifo_rdata;
  logic              fifo_read;
  logic              fifo_overflow;

  rx_fifo u_rx_fifo (
    .wclk(dco_root),
    .wrst_n(dco_rst_n),
    .write(capture_valid),
    .wdata(capture_word),
    .rclk(clk_aon),
    .rrst_n(core_rst_n),
    .read(fifo_read),
    .rvalid(fifo_rvalid),
    .rdata(fifo_rdata),
    .overflow_pulse(fifo_overflow)
  );

  // Run control
  logic              bkt_valid;
  logic [META_W-1:0] bkt_meta;
  logic [WORD_W-1:0] bkt_word;
  logic [3:0]        region_busy;
  logic [3:0]        region_need;
  logic              swap;
  logic              idle_bank;
  logic [1:0]        bank_inflight;
  logic              acc_write_done;
  logic              acc_write_bank;
  logic [1:0]        run_state;
  logic              aligned;
  logic              mark_error;
  logic              broken;
  logic [15:0]       turns;
  logic [15:0]       periods;
  logic              done_broken;
  logic              done_mark_error;
  logic [3:0]        done_n;
  logic [15:0]       done_turn;

  run_control u_run_control (
    .clk(clk_aon),
    .rst_n(core_rst_n),
    .flush(pipe_reset),
    .fifo_rvalid(fifo_rvalid),
    .fifo_rdata(fifo_rdata),
    .fifo_overflow(fifo_overflow),
    .rx_reset(rx_reset),
    .cfg_run(cfg_run),
    .cfg_n(cfg_n),
    .cfg_region_on(cfg_region_on),
    .busy(region_busy),
    .need(region_need),
    .acc_write(acc_write_done),
    .acc_write_bank(acc_write_bank),
    .fifo_read(fifo_read),
    .bkt_valid(bkt_valid),
    .bkt_meta(bkt_meta),
    .bkt_word(bkt_word),
    .gate_enable(gate_enable),
    .swap(swap),
    .idle_bank(idle_bank),
    .bank_inflight(bank_inflight),
    .state(run_state),
    .aligned(aligned),
    .mark_error(mark_error),
    .broken(broken),
    .turns(turns),
    .periods(periods),
    .done_broken(done_broken),
    .done_mark_error(done_mark_error),
    .done_n(done_n),
    .done_turn(done_turn)
  );

  // Front end
  // Buckets of idle turns reach only the snapshot, so the front end can stay gated in idle.
  logic              deconv_in_valid;
  logic              deconv_valid;
  logic [META_W-1:0] deconv_meta;
  logic [15:0]       deconv_z0;
  logic [15:0]       deconv_z1;
  logic              deconv_busy;

  assign deconv_in_valid = bkt_valid & (run_state != 2'd0);

  deconv #(
    .TAPS(TAPS)
  ) u_deconv (
    .clk(clk_fe),
    .rst_n(core_rst_n),
    .flush(pipe_reset),
    .coef(coef),
    .in_valid(deconv_in_valid),
    .in_meta(bkt_meta),
    .in_word(bkt_word[19:0]),
    .out_valid(deconv_valid),
    .out_meta(deconv_meta),
    .out_z0(deconv_z0),
    .out_z1(deconv_z1),
    .busy(deconv_busy)
  );

  logic        snap_req;
  logic [7:0]  snap_addr;
  logic        snap_ack;
  logic [31:0] snap_rdata;
  logic        snap_busy_status;
  logic        snap_busy;

  snapshot u_snapshot (
    .clk(clk_fe),
    .rst_n(core_rst_n),
    .flush(pipe_reset),
    .arm(snap_arm),
    .bkt_valid(bkt_valid),
    .bkt_meta(bkt_meta),
    .bkt_word(bkt_word),
    .host_req(snap_req),
    .host_addr(snap_addr),
    .host_ack(snap_ack),
    .host_rdata(snap_rdata),
    .busy_status(snap_busy_status),
    .busy(snap_busy)
  );

  // Correlator and peak fit
  logic              corr_valid;
  logic [META_W-1:0] corr_meta;
  logic [23:0]       corr_cm;
  logic [23:0]       corr_c0;
  logic [23:0]       corr_cp;
  logic              corr_busy;
  logic              tpl_req;
  logic              tpl_we;
  logic [7:0]        tpl_addr;
  logic [47:0]       tpl_wdata;
  logic              tpl_ack;
  logic [47:0]       tpl_rdata;

  correlator u_correlator (
    .clk(clk_corr),
    .rst_n(core_rst_n),
    .flush(pipe_reset),
    .in_valid(deconv_valid),
    .in_meta(deconv_meta),
    .in_z0(deconv_z0),
    .in_z1(deconv_z1),
    .host_req(tpl_req),
    .host_we(tpl_we),
    .host_addr(tpl_addr),
    .host_wdata(tpl_wdata),
    .host_ack(tpl_ack),
    .host_rdata(tpl_rdata),
    .out_valid(corr_valid),
    .out_meta(corr_meta),
    .out_cm(corr_cm),
    .out_c0(corr_c0),
    .out_cp(corr_cp),
    .busy(corr_busy)
  );

  logic              fit_valid;
  logic [META_W-1:0] fit_meta;
  logic [15:0]       fit_phase;
  logic [19:0]       fit_charge;
  logic              fit_busy;
  logic              gbl_req;
  logic              gbl_we;
  logic [7:0]        gbl_addr;
  logic [47:0]       gbl_wdata;
  logic              gbl_ack;
  logic [47:0]       gbl_rdata;

  peak_fit u_peak_fit (
    .clk(clk_corr),
    .rst_n(core_rst_n),
    .flush(pipe_reset),
    .in_valid(corr_valid),
    .in_meta(corr_meta),
    .in_cm(corr_cm),
    .in_c0(corr_c0),
    .in_cp(corr_cp),
    .host_req(gbl_req),
    .host_we(gbl_we),
    .host_addr(gbl_addr),
    .host_wdata(gbl_wdata),
    .host_ack(gbl_ack),
    .host_rdata(gbl_rdata),
    .out_valid(fit_valid),
    .out_meta(fit_meta),
    .out_phase(fit_phase),
    .out_charge(fit_charge),
    .busy(fit_busy)
  );

  // Accumulators
  logic        stream_read;
  logic [7:0]  stream_addr;
  logic        stream_valid;
  logic [63:0] stream_data;
  logic        sums_req;
  logic [7:0]  sums_addr;
  logic        sums_ack;
  logic [63:0] sums_rdata;
  logic        idle_ready;
  logic        acc_busy;

  accumulator u_accumulator (
    .clk(clk_acc),
    .rst_n(core_rst_n),
    .flush(pipe_reset),
    .in_valid(fit_valid),
    .in_meta(fit_meta),
    .in_phase(fit_phase),
    .in_charge(fit_charge),
    .swap(swap),
    .idle_bank(idle_bank),
    .bank_inflight(bank_inflight),
    .stream_read(stream_read),
    .stream_addr(stream_addr),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .host_req(sums_req),
    .host_addr(sums_addr),
    .host_ack(sums_ack),
    .host_rdata(sums_rdata),
    .write_done(acc_write_done),
    .write_bank(acc_write_bank),
    .idle_ready(idle_ready),
    .busy(acc_busy)
  );

  // SPI port
  logic        req_toggle;
  logic        req_write;
  logic [2:0]  req_space;
  logic [7:0]  req_addr;
  logic [63:0] req_wdata;
  logic        ack_toggle;
  logic [63:0] rsp_data;
  logic        late_toggle;

  spi_slave u_spi_slave (
    .clk(clk_aon),
    .core_rst_n(core_rst_n),
    .sclk(sclk_root),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_space(req_space),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .rsp_data(rsp_data),
    .late_toggle(late_toggle)
  );

  // Host bridge and registers
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [31:0] status_word;
  logic [3:0]  host_need;
  logic        refused;
  logic        spi_late;

  host_bridge u_host_bridge (
    .clk_aon(clk_aon),
    .clk(clk_ctl),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_space(req_space),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .late_toggle(late_toggle),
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
    .ack_toggle(ack_toggle),
    .rsp_data(rsp_data),
    .need(host_need),
    .refused(refused),
    .spi_late(spi_late)
  );

  logic stream_due;
  logic overrun;
  logic overrun_status;
  logic stream_busy;
  logic [3:0] stream_need;

  regfile #(
    .TAPS(TAPS)
  ) u_regfile (
    .clk(clk_aon),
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
    .run_state(run_state),
    .aligned(aligned),
    .idle_bank(idle_bank),
    .due(stream_due),
    .snap_busy(snap_busy_status),
    .mark_error(mark_error),
    .fifo_overflow(fifo_overflow),
    .overrun(overrun),
    .broken(broken),
    .spi_late(spi_late),
    .refused(refused),
    .turns(turns),
    .periods(periods),
    .overrun_status(overrun_status)
  );

  // Result stream
  stream_tx u_stream_tx (
    .clk(clk_ctl),
    .rst_n(core_rst_n),
    .flush(pipe_reset),
    .launch_clk(launch_clk),
    .launch_rst_n(launch_rst_n),
    .cfg_stream_en(cfg_stream_en),
    .swap(swap),
    .drain_ack(drain_ack),
    .drain_ack_bank(drain_ack_bank),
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
    .due(stream_due),
    .overrun(overrun),
    .busy(stream_busy),
    .need(stream_need)
  );

  // Region activity for the gates
  assign region_busy[REGION_FE] = deconv_busy | snap_busy;
  assign region_busy[REGION_CORR] = corr_busy | fit_busy;
  assign region_busy[REGION_ACC] = acc_busy;
  assign region_busy[REGION_CTL] = stream_busy | stream_due | cfg_stream_en | (run_state != 2'd0);
  assign region_need = host_need | stream_need;

endmodule
