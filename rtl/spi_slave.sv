// SPI slave
module spi_slave (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        miso,

  output logic        req_toggle,
  output logic        req_write,
  output logic [2:0]  req_space,
  output logic [7:0]  req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [63:0] rsp_data,
  output logic        late_toggle
);

  typedef enum logic [2:0] {
    COMMAND,
    ADDRESS,
    DUMMY,
    DATA,
    IGNORE
  } phase_t;

  logic        released;
  logic        frame_rst_n;
  logic        hold_rst_n;
  logic        ack_seen;

  phase_t      phase;
  logic [5:0]  bit_count;
  logic [5:0]  field_last;
  logic [5:0]  word_last;
  logic        last_bit;
  logic        read;
  logic [2:0]  space;
  logic [7:0]  address;
  logic [63:0] shift;
  logic [63:0] shift_next;
  logic        sending;
  logic        late_pending;
  logic        asked;
  logic        want;

  logic        command_ok;
  logic        address_done;
  logic        word_start;
  logic        word_done;
  logic        outstanding;
  logic        fetch;
  logic        skip;
  logic        read_issue;
  logic        issue;
  logic        data_ok;
  logic [7:0]  target;
  logic [63:0] word_aligned;

  // Form the frame and holding resets
  spi_frame_block u_block (
    .sclk(sclk),
    .clk(clk),
    .rst_n(core_rst_n),
    .cs_n(cs_n),
    .test_mode(test_mode),
    .released(released)
  );

  assign frame_rst_n = (~cs_n & released) | test_mode;
  assign hold_rst_n = rst_n | test_mode;

  // Bring the response toggle into sclk
  sync_2ff u_ack_sync (
    .clk(sclk),
    .rst_n(hold_rst_n),
    .d(ack_toggle),
    .q(ack_seen)
  );

  // Field lengths
  always_comb begin
    case (space)
      3'd1, 3'd2: word_last = 6'd47;
      3'd4: word_last = 6'd63;
      default: word_last = 6'd31;
    endcase
  end

  always_comb begin
    case (phase)
      DUMMY: field_last = 6'd15;
      DATA: field_last = word_last;
      default: field_last = 6'd7;
    endcase
  end

  assign last_bit = bit_count == field_last;
  assign shift_next = {shift[62:0], mosi};

  // Decode the frame events
  assign command_ok = shift_next[6:3] == 4'd0 && shift_next[2:0] <= 3'd4;
  assign address_done = phase == ADDRESS && last_bit;
  assign word_start = read && last_bit && (phase == DUMMY || phase == DATA);
  assign word_done = !read && phase == DATA && last_bit;
  assign outstanding = req_toggle != ack_seen;
  assign data_ok = asked && !outstanding;

  // Choose the next request
  // A read waits while an earlier request is unanswered, so the holding registers
  // never change under the bridge. A word whose fetch never left is skipped.
  assign fetch = want || (address_done && read) || word_start;
  assign skip = word_start && want;
  assign read_issue = fetch && !outstanding;
  assign issue = read_issue || word_done;

  always_comb begin
    if (address_done)
      target = shift_next[7:0];
    else if (skip)
      target = address + 8'd1;
    else
      target = address;
  end

  // Align the response word to the top of the shifter
  always_comb begin
    case (space)
      3'd1, 3'd2: word_aligned = {rsp_data[47:0], 16'd0};
      3'd4: word_aligned = rsp_data;
      default: word_aligned = {rsp_data[31:0], 32'd0};
    endcase
  end

  // Count bits and step the frame
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= COMMAND;
      bit_count <= 6'd0;
      read <= 1'b0;
      space <= 3'd0;
    end else begin
      if (last_bit)
        bit_count <= 6'd0;
      else
        bit_count <= bit_count + 6'd1;

      case (phase)
        COMMAND: begin
          if (last_bit) begin
            if (command_ok) begin
              read <= shift_next[7];
              space <= shift_next[2:0];
              phase <= ADDRESS;
            end else begin
              phase <= IGNORE;
            end
          end
        end
        ADDRESS: begin
          if (last_bit)
            phase <= read ? DUMMY : DATA;
        end
        DUMMY: begin
          if (last_bit)
            phase <= DATA;
        end
        default: ;
      endcase
    end
  end

  // Track addresses and fetches
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      address <= 8'd0;
      asked <= 1'b0;
      want <= 1'b0;
      sending <= 1'b0;
      late_pending <= 1'b0;
    end else begin
      if (issue)
        address <= target + 8'd1;
      else if (address_done || skip)
        address <= target;

      if (word_start)
        asked <= read_issue;
      else if (read_issue)
        asked <= 1'b1;

      want <= fetch && outstanding;

      if (word_start)
        sending <= 1'b1;

      // Count a late word only once its first bit has been clocked out
      late_pending <= word_start && !data_ok;
    end
  end

  // Shift in on the rise, load each read word at its start
  always_ff @(posedge sclk) begin
    if (word_start)
      shift <= data_ok ? word_aligned : '1;
    else
      shift <= shift_next;
  end

  // Drive MISO on the fall
  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n)
      miso <= 1'b0;
    else
      miso <= sending & shift[63];
  end

  // Hand requests to the core
  always_ff @(posedge sclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_space <= 3'd0;
      req_addr <= 8'd0;
      req_wdata <= 64'd0;
      late_toggle <= 1'b0;
    end else begin
      if (issue) begin
        req_toggle <= ~req_toggle;
        req_write <= !read;
        req_space <= space;
        req_addr <= target;
      end

      if (word_done)
        req_wdata <= shift_next;

      if (late_pending)
        late_toggle <= ~late_toggle;
    end
  end

endmodule
