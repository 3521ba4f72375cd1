// Control and status registers
module regfile #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Host access
  input  logic                 reg_write,
  input  logic                 reg_read,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  output logic [31:0]          status_word,

  // Configuration
  output logic                 cfg_run,
  output logic                 cfg_stream_en,
  output logic [3:0]           cfg_n,
  output logic [3:0]           cfg_region_on,
  output logic                 pipe_reset,
  output logic                 rx_reset,
  output logic [2*TAPS*12-1:0] coef,

  // Commands
  output logic                 snap_arm,
  output logic                 drain_ack,
  output logic                 drain_ack_bank,
  output logic                 overrun_status,

  // Status
  input  logic [1:0]           run_state,
  input  logic                 aligned,
  input  logic                 idle_bank,
  input  logic                 due,
  input  logic                 snap_busy,
  input  logic [15:0]          turns,
  input  logic [15:0]          periods,

  // Sticky set pulses
  input  logic                 mark_error,
  input  logic                 fifo_overflow,
  input  logic                 overrun,
  input  logic                 broken,
  input  logic                 spi_late,
  input  logic                 refused
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COMMAND = 8'h03;
  localparam logic [7:0] ADDR_TURNS = 8'h04;
  localparam logic [7:0] ADDR_PERIODS = 8'h05;
  localparam logic [7:0] ADDR_COEF0 = 8'h10;
  localparam logic [7:0] ADDR_COEF1 = 8'h20;
  localparam logic [31:0] CHIP_ID = 32'h4B42_4D01;
  localparam logic [11:0] UNITY = 12'd1024;

  logic [5:0]  sticky;
  logic [5:0]  sticky_set;
  logic [5:0]  sticky_clear;
  logic [31:0] control_word;
  logic        status_write;
  logic        command_write;

  assign status_write = reg_write && reg_addr == ADDR_STATUS;
  assign command_write = reg_write && reg_addr == ADDR_COMMAND;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_stream_en <= 1'b0;
      cfg_n <= 4'd0;
      cfg_region_on <= 4'd0;
      pipe_reset <= 1'b0;
      rx_reset <= 1'b0;
    end else if (reg_write && reg_addr == ADDR_CONTROL) begin
      cfg_run <= reg_wdata[0];
      cfg_stream_en <= reg_wdata[1];
      cfg_n <= reg_wdata[5:2];
      cfg_region_on <= reg_wdata[9:6];
      pipe_reset <= reg_wdata[16];
      rx_reset <= reg_wdata[17];
    end
  end

  assign control_word = {14'd0, rx_reset, pipe_reset, 6'd0, cfg_region_on, cfg_n, cfg_stream_en, cfg_run};

  // Coefficients, reset to a plain pass-through
  for (genvar k = 0; k < 2; k++) begin : g_bank
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      localparam logic [11:0] RESET_VALUE = (j == TAPS / 2 - 1 + k) ? UNITY : 12'd0;
      localparam logic [7:0] ADDRESS = (k == 0 ? ADDR_COEF0 : ADDR_COEF1) + 8'(j);

      logic [11:0] value;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          value <= RESET_VALUE;
        else if (reg_write && reg_addr == ADDRESS)
          value <= reg_wdata[11:0];
      end

      assign coef[(k * TAPS + j) * 12 +: 12] = value;
    end
  end

  // Sticky flags, a set wins over a clear
  assign sticky_set = {refused, spi_late, broken, overrun, fifo_overflow, mark_error};
  assign sticky_clear = status_write ? reg_wdata[13:8] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sticky <= 6'd0;
    else
      sticky <= (sticky & ~sticky_clear) | sticky_set;
  end

  assign overrun_status = sticky[2];
  assign status_word = {14'd0, rx_reset, pipe_reset, 2'd0, sticky, 2'd0, snap_busy, due, idle_bank, aligned, run_state};

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_arm <= 1'b0;
      drain_ack <= 1'b0;
      drain_ack_bank <= 1'b0;
    end else begin
      snap_arm <= command_write && reg_wdata[0];
      drain_ack <= command_write && reg_wdata[1];
      drain_ack_bank <= reg_wdata[2];
    end
  end

  // Read back
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID: reg_rdata = CHIP_ID;
      ADDR_CONTROL: reg_rdata = control_word;
      ADDR_STATUS: reg_rdata = status_word;
      ADDR_TURNS: reg_rdata = {16'd0, turns};
      ADDR_PERIODS: reg_rdata = {16'd0, periods};
      default: ;
    endcase

    for (int j = 0; j < TAPS; j++) begin
      if (reg_addr == ADDR_COEF0 + 8'(j))
        reg_rdata = 32'(signed'(coef[j * 12 +: 12]));
      if (reg_addr == ADDR_COEF1 + 8'(j))
        reg_rdata = 32'(signed'(coef[(TAPS + j) * 12 +: 12]));
    end
  end

endmodule
