// SPI host bridge
module host_bridge
  import bbm_pkg::*;
(
  input  logic        clk_aon,
  input  logic        clk,
  input  logic        rst_n,

  // SPI holding registers
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [2:0]  req_space,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  input  logic        late_toggle,
  output logic        ack_toggle,
  output logic [63:0] rsp_data,

  input  logic        pipe_reset,

  // Register file
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic [31:0] status_word,

  // Templates
  output logic        tpl_req,
  output logic        tpl_we,
  output logic [7:0]  tpl_addr,
  output logic [47:0] tpl_wdata,
  input  logic        tpl_ack,
  input  logic [47:0] tpl_rdata,

  // Gain and baseline
  output logic        gbl_req,
  output logic        gbl_we,
  output logic [7:0]  gbl_addr,
  output logic [47:0] gbl_wdata,
  input  logic        gbl_ack,
  input  logic [47:0] gbl_rdata,

  // Snapshot
  output logic        snap_req,
  output logic [7:0]  snap_addr,
  input  logic        snap_ack,
  input  logic [31:0] snap_rdata,

  // Sums of the idle bank
  output logic        sums_req,
  output logic [7:0]  sums_addr,
  input  logic        sums_ack,
  input  logic [63:0] sums_rdata,

  output logic [3:0]  need,
  output logic        refused,
  output logic        spi_late
);

  logic        req_seen;
  logic        late_seen;
  logic        late_last;
  logic        accepted;
  logic        pending;
  logic        busy;

  logic        write;
  logic [2:0]  space;
  logic [7:0]  address;
  logic [47:0] wdata;

  logic        register_space;
  logic        open_register;
  logic        blocked;
  logic        memory;
  logic        memory_ack;
  logic [63:0] memory_rdata;
  logic        finish;
  logic        command_write;
  logic        command_wake;

  // Synchronize the SPI toggles on the always-on clock
  sync_2ff u_req_sync (
    .clk(clk_aon),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_seen)
  );

  sync_2ff u_late_sync (
    .clk(clk_aon),
    .rst_n(rst_n),
    .d(late_toggle),
    .q(late_seen)
  );

  assign pending = req_seen != accepted;

  // Accept a request and acknowledge it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      busy <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (!busy) begin
      if (pending) begin
        accepted <= req_seen;
        busy <= 1'b1;
      end
    end else if (finish) begin
      busy <= 1'b0;
      ack_toggle <= accepted;
    end
  end

  // Take the holding registers once the toggle has crossed
  // They were loaded together with the toggle and stay put until the acknowledge,
  // so one sample after the two synchronizer stages is safe.
  always_ff @(posedge clk) begin
    if (!busy && pending) begin
      write <= req_write;
      space <= req_space;
      address <= req_addr;
      wdata <= req_wdata[47:0];
    end
  end

  // Decide what the access may do
  assign register_space = space == 3'd0;
  assign open_register = register_space && (address == 8'h01 || (!write && address == 8'h02));
  assign blocked = pipe_reset && !open_register;
  assign memory = !blocked && (space == 3'd1 || space == 3'd2 || (!write && (space == 3'd3 || space == 3'd4)));

  // Drive the register file
  assign reg_write = busy && write && register_space && !blocked;
  assign reg_read = busy && !write && register_space && !blocked;
  assign reg_addr = address;
  assign reg_wdata = wdata[31:0];
  assign refused = busy && write && blocked;

  // Drive the memory ports
  assign tpl_req = busy && memory && space == 3'd1;
  assign tpl_we = write;
  assign tpl_addr = address;
  assign tpl_wdata = wdata;
  assign gbl_req = busy && memory && space == 3'd2;
  assign gbl_we = write;
  assign gbl_addr = address;
  assign gbl_wdata = wdata;
  assign snap_req = busy && memory && space == 3'd3;
  assign snap_addr = address;
  assign sums_req = busy && memory && space == 3'd4;
  assign sums_addr = address;

  always_comb begin
    case (space)
      3'd1: begin
        memory_ack = tpl_ack;
        memory_rdata = {16'd0, tpl_rdata};
      end
      3'd2: begin
        memory_ack = gbl_ack;
        memory_rdata = {16'd0, gbl_rdata};
      end
      3'd3: begin
        memory_ack = snap_ack;
        memory_rdata = {32'd0, snap_rdata};
      end
      default: begin
        memory_ack = sums_ack;
        memory_rdata = sums_rdata;
      end
    endcase
  end

  assign finish = !memory || memory_ack;

  // Hold the response for the SPI side
  always_ff @(posedge clk) begin
    if (busy && finish && !write) begin
      if (blocked)
        rsp_data <= {32'd0, status_word};
      else if (register_space)
        rsp_data <= {32'd0, reg_rdata};
      else
        rsp_data <= memory_rdata;
    end
  end

  // Flag late words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      late_last <= 1'b0;
    else
      late_last <= late_seen;
  end

  assign spi_late = late_seen != late_last;

  // Keep the front end clocked while a COMMAND write sends its SNAP_ARM pulse
  assign command_write = reg_write && address == 8'h03;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      command_wake <= 1'b0;
    else
      command_wake <= command_write;
  end

  // Ask for the clocks of the regions in use
  assign need[REGION_FE] = (busy && space == 3'd3) || command_write || command_wake;
  assign need[REGION_CORR] = busy && (space == 3'd1 || space == 3'd2);
  assign need[REGION_ACC] = busy && space == 3'd4;
  assign need[REGION_CTL] = busy || pending || spi_late || command_wake;

endmodule
