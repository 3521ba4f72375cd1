// Result stream transmitter
module stream_tx
  import bbm_pkg::*;
#(
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        launch_clk,
  input  logic        launch_rst_n,

  // Drain control
  input  logic        cfg_stream_en,
  input  logic        swap,
  input  logic        drain_ack,
  input  logic        drain_ack_bank,
  input  logic        idle_bank,
  input  logic        idle_ready,

  // Header of the finished period
  input  logic        done_broken,
  input  logic        done_mark_error,
  input  logic [3:0]  done_n,
  input  logic [15:0] done_turn,
  input  logic        overrun_status,

  // Accumulator stream port
  output logic        stream_read,
  output logic [7:0]  stream_addr,
  input  logic        stream_valid,
  input  logic [63:0] stream_data,

  // Stream pins
  output logic        launch_divider,
  output logic        str_clk,
  output logic [7:0]  str_data,
  output logic        str_frame,

  output logic        due,
  output logic        overrun,
  output logic        busy,
  output logic [3:0]  need
);

  localparam logic [7:0] SYNC_BYTE = 8'hB5;

  // The first bucket is needed four bytes (eight cycles) after its read, so READ_LATENCY lies in 1 to 7.

  logic        run;
  logic        slot;
  logic        launch;
  logic        frame_core;
  logic        frame_sent;
  logic [7:0]  byte_core;

  logic        active;
  logic        stop;
  logic        header;
  logic [2:0]  byte_index;
  logic [7:0]  bucket;
  logic [1:0]  warm;
  logic        waiting;
  logic        start;
  logic        send;
  logic        last_byte;
  logic        prefetch;

  logic [63:0] buffer;
  logic [55:0] rest;
  logic [7:0]  flags;
  logic [7:0]  next_byte;

  // Divide the core clock by two
  // The divider always stops low, so the receiver gets one more str_clk edge
  // after the last frame byte and sees str_frame low.
  assign run = cfg_stream_en | active | frame_core | frame_sent | launch_divider;
  assign slot = run & launch_divider;
  assign launch = run & ~launch_divider;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      launch_divider <= 1'b0;
    else if (run)
      launch_divider <= ~launch_divider;
  end

  // Mirror the launched frame bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_sent <= 1'b0;
    else if (launch)
      frame_sent <= frame_core;
  end

  // Wake the accumulators before the first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      warm <= 2'd0;
    else
      warm <= {warm[0], due & cfg_stream_en & ~flush};
  end

  assign start = !active && !frame_core && !frame_sent && warm[1] && due && cfg_stream_en && idle_ready
                 && !flush && !swap;
  assign send = slot && active && !stop;
  assign last_byte = send && !header && byte_index == 3'd7 && bucket == 8'd255;
  assign prefetch = send && !header && byte_index == 3'd0 && bucket != 8'd255;

  // Drain state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= swap && due && !flush;
      if (flush)
        due <= 1'b0;
      else if (swap)
        due <= 1'b1;
      else if ((drain_ack && drain_ack_bank == idle_bank) || last_byte)
        due <= 1'b0;
    end
  end

  // Step through the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stop <= 1'b0;
      header <= 1'b0;
      byte_index <= 3'd0;
      bucket <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      stop <= 1'b0;
      header <= 1'b1;
      byte_index <= 3'd0;
      bucket <= 8'd0;
    end else if (active) begin
      if (swap || flush || !cfg_stream_en || last_byte)
        stop <= 1'b1;

      if (slot && stop) begin
        active <= 1'b0;
        stop <= 1'b0;
      end

      if (send) begin
        byte_index <= byte_index + 3'd1;
        if (header && byte_index == 3'd3) begin
          header <= 1'b0;
          byte_index <= 3'd0;
        end
        if (!header && byte_index == 3'd7)
          bucket <= bucket + 8'd1;
      end
    end
  end

  // Fetch one bucket ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_read <= 1'b0;
      stream_addr <= 8'd0;
      waiting <= 1'b0;
    end else begin
      stream_read <= start || prefetch;
      if (start)
        stream_addr <= 8'd0;
      else if (prefetch)
        stream_addr <= stream_addr + 8'd1;

      if (flush)
        waiting <= 1'b0;
      else if (stream_read)
        waiting <= 1'b1;
      else if (stream_valid)
        waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid)
      buffer <= stream_data;
    if (slot)
      rest <= byte_index == 3'd0 ? buffer[55:0] : {rest[47:0], 8'd0};
  end

  // Pick the next byte
  assign flags = {idle_bank, done_broken, done_mark_error, overrun_status, done_n};

  always_comb begin
    if (header) begin
      case (byte_index[1:0])
        2'd0: next_byte = SYNC_BYTE;
        2'd1: next_byte = flags;
        2'd2: next_byte = done_turn[15:8];
        default: next_byte = done_turn[7:0];
      endcase
    end else if (byte_index == 3'd0) begin
      next_byte = buffer[63:56];
    end else begin
      next_byte = rest[55:48];
    end
  end

  // Prepare the byte for launch
  // These registers load only in the cycle in which launch_divider falls, so they
  // hold for a full core cycle on both sides of every launch_clk rise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_core <= 1'b0;
      byte_core <= 8'd0;
    end else if (slot) begin
      frame_core <= send;
      byte_core <= send ? next_byte : 8'd0;
    end
  end

  // Launch the byte and frame
  always_ff @(posedge launch_clk or negedge launch_rst_n) begin
    if (!launch_rst_n) begin
      str_data <= 8'd0;
      str_frame <= 1'b0;
    end else begin
      str_data <= byte_core;
      str_frame <= frame_core;
    end
  end

  // Forward the clock half a byte late
  always_ff @(negedge launch_clk or negedge launch_rst_n) begin
    if (!launch_rst_n)
      str_clk <= 1'b0;
    else
      str_clk <= ~str_clk;
  end

  // Ask for the accumulators from the due bank to the last read
  assign busy = run;
  assign need[REGION_FE] = 1'b0;
  assign need[REGION_CORR] = 1'b0;
  assign need[REGION_ACC] = (due & cfg_stream_en) | active | stream_read | waiting;
  assign need[REGION_CTL] = 1'b0;

endmodule
