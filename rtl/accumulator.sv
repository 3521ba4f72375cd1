// Phase and charge sums in two banks
module accumulator
  import bbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  input  logic              in_valid,
  input  logic [META_W-1:0] in_meta,
  input  logic [15:0]       in_phase,
  input  logic [19:0]       in_charge,

  input  logic              swap,
  input  logic              idle_bank,
  input  logic [1:0]        bank_inflight,

  input  logic              stream_read,
  input  logic [7:0]        stream_addr,
  output logic              stream_valid,
  output logic [63:0]       stream_data,

  input  logic              host_req,
  input  logic [7:0]        host_addr,
  output logic              host_ack,
  output logic [63:0]       host_rdata,

  output logic              write_done,
  output logic              write_bank,
  output logic              idle_ready,
  output logic              busy
);

  // Bank ownership, one copy beside each macro pair
  (* keep *) logic ph_bank_select;
  (* keep *) logic ch_bank_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_bank_select <= 1'b1;
    end else if (swap) begin
      ph_bank_select <= idle_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_bank_select <= 1'b1;
    end else if (swap) begin
      ch_bank_select <= idle_bank;
    end
  end

  // Take accumulating buckets
  logic        take_valid;
  logic        take_first;
  logic        take_bank;
  logic [7:0]  take_index;
  logic [15:0] take_phase;
  logic [19:0] take_charge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= in_valid & in_meta[META_ACC] & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    take_first <= in_meta[META_FIRST];
    take_bank <= in_meta[META_BANK];
    take_index <= in_meta[7:0];
    take_phase <= in_phase;
    take_charge <= in_charge;
  end

  // Arbitrate port A of the idle bank
  logic       stream_pending;
  logic [7:0] stream_pending_addr;
  logic       host_wait;
  logic       bucket_reads;
  logic       idle_port_free;
  logic       issue_stream;
  logic       issue_host;
  logic       issue_idle;
  logic [7:0] idle_addr;

  assign idle_ready = ~bank_inflight[idle_bank] &
                      (ph_bank_select == idle_bank) &
                      (ch_bank_select == idle_bank);

  // A bucket read wins the port if both ever meet
  assign bucket_reads = take_valid & ~take_first;
  assign idle_port_free = ~(bucket_reads & (take_bank == ph_bank_select)) &
                          ~(bucket_reads & (take_bank == ch_bank_select));

  assign issue_stream = stream_pending & idle_ready & idle_port_free;
  assign issue_host = host_req & ~host_wait & ~stream_pending & idle_ready & idle_port_free;
  assign issue_idle = issue_stream | issue_host;
  assign idle_addr = stream_pending ? stream_pending_addr : host_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_pending <= 1'b0;
    end else if (flush) begin
      stream_pending <= 1'b0;
    end else if (stream_read) begin
      stream_pending <= 1'b1;
    end else if (issue_stream) begin
      stream_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read) begin
      stream_pending_addr <= stream_addr;
    end
  end

  // Memories, bank 0 and bank 1 of each sum
  logic [1:0]  ph_read_enable;
  logic [1:0]  ch_read_enable;
  logic [7:0]  ph_read_addr [2];
  logic [7:0]  ch_read_addr [2];
  logic [31:0] ph_rdata [2];
  logic [31:0] ch_rdata [2];
  logic [1:0]  write_enable;
  logic [7:0]  write_addr;
  logic [31:0] ph_wdata;
  logic [31:0] ch_wdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_port_a
    logic bucket_here;

    assign bucket_here = bucket_reads & (take_bank == 1'(bank));
    assign ph_read_enable[bank] = bucket_here | (issue_idle & (ph_bank_select == 1'(bank)));
    assign ch_read_enable[bank] = bucket_here | (issue_idle & (ch_bank_select == 1'(bank)));
    assign ph_read_addr[bank] = bucket_here ? take_index : idle_addr;
    assign ch_read_addr[bank] = bucket_here ? take_index : idle_addr;
  end

  sram_2p_256x32 u_acc_ph0 (
    .clk(clk),
    .read(ph_read_enable[0]),
    .read_addr(ph_read_addr[0]),
    .rdata(ph_rdata[0]),
    .write(write_enable[0]),
    .write_addr(write_addr),
    .wdata(ph_wdata)
  );

  sram_2p_256x32 u_acc_ph1 (
    .clk(clk),
    .read(ph_read_enable[1]),
    .read_addr(ph_read_addr[1]),
    .rdata(ph_rdata[1]),
    .write(write_enable[1]),
    .write_addr(write_addr),
    .wdata(ph_wdata)
  );

  sram_2p_256x32 u_acc_ch0 (
    .clk(clk),
    .read(ch_read_enable[0]),
    .read_addr(ch_read_addr[0]),
    .rdata(ch_rdata[0]),
    .write(write_enable[0]),
    .write_addr(write_addr),
    .wdata(ch_wdata)
  );

  sram_2p_256x32 u_acc_ch1 (
    .clk(clk),
    .read(ch_read_enable[1]),
    .read_addr(ch_read_addr[1]),
    .rdata(ch_rdata[1]),
    .write(write_enable[1]),
    .write_addr(write_addr),
    .wdata(ch_wdata)
  );

  // Follow the bucket through the read
  logic        read_valid;
  logic        read_first;
  logic        read_bank;
  logic [7:0]  read_index;
  logic [15:0] read_phase;
  logic [19:0] read_charge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= take_first;
    read_bank <= take_bank;
    read_index <= take_index;
    read_phase <= take_phase;
    read_charge <= take_charge;
  end

  // Read registers beside the macros
  logic [31:0] ph_read [2];
  logic [31:0] ch_read [2];

  always_ff @(posedge clk) begin
    ph_read[0] <= ph_rdata[0];
    ph_read[1] <= ph_rdata[1];
    ch_read[0] <= ch_rdata[0];
    ch_read[1] <= ch_rdata[1];
  end

  logic        sum_valid;
  logic        sum_first;
  logic        sum_bank;
  logic [7:0]  sum_index;
  logic [15:0] sum_phase;
  logic [19:0] sum_charge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= read_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= read_first;
    sum_bank <= read_bank;
    sum_index <= read_index;
    sum_phase <= read_phase;
    sum_charge <= read_charge;
  end

  // Add, or take the value in the first turn
  // Buckets up to two cycles apart never share an index, so the read needs no bypass from this write.
  logic [31:0] phase_wide;
  logic [31:0] charge_wide;
  logic [31:0] ph_old;
  logic [31:0] ch_old;

  assign phase_wide = {{16{sum_phase[15]}}, sum_phase};
  assign charge_wide = {{12{sum_charge[19]}}, sum_charge};
  assign ph_old = sum_bank ? ph_read[1] : ph_read[0];
  assign ch_old = sum_bank ? ch_read[1] : ch_read[0];
  assign ph_wdata = sum_first ? phase_wide : ph_old + phase_wide;
  assign ch_wdata = sum_first ? charge_wide : ch_old + charge_wide;

  assign write_enable[0] = sum_valid & ~flush & ~sum_bank;
  assign write_enable[1] = sum_valid & ~flush & sum_bank;
  assign write_addr = sum_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      write_done <= sum_valid & ~flush;
      write_bank <= sum_bank;
    end
  end

  // Idle bank reads, three cycles from issue to the output register
  logic idle1_valid;
  logic idle1_stream;
  logic idle1_ph_bank;
  logic idle1_ch_bank;
  logic idle2_valid;
  logic idle2_stream;
  logic idle2_ph_bank;
  logic idle2_ch_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle1_valid <= 1'b0;
      idle1_stream <= 1'b0;
      idle1_ph_bank <= 1'b0;
      idle1_ch_bank <= 1'b0;
      idle2_valid <= 1'b0;
      idle2_stream <= 1'b0;
      idle2_ph_bank <= 1'b0;
      idle2_ch_bank <= 1'b0;
      stream_valid <= 1'b0;
      host_ack <= 1'b0;
      host_wait <= 1'b0;
    end else begin
      idle1_valid <= issue_idle;
      idle1_stream <= issue_stream;
      idle1_ph_bank <= ph_bank_select;
      idle1_ch_bank <= ch_bank_select;
      idle2_valid <= idle1_valid;
      idle2_stream <= idle1_stream;
      idle2_ph_bank <= idle1_ph_bank;
      idle2_ch_bank <= idle1_ch_bank;
      stream_valid <= idle2_valid & idle2_stream & ~flush;
      host_ack <= idle2_valid & ~idle2_stream;
      if (issue_host) begin
        host_wait <= 1'b1;
      end else if (host_ack) begin
        host_wait <= 1'b0;
      end
    end
  end

  logic [63:0] idle_word;

  assign idle_word = {ph_read[idle2_ph_bank], ch_read[idle2_ch_bank]};

  always_ff @(posedge clk) begin
    if (idle2_valid && idle2_stream) begin
      stream_data <= idle_word;
    end
    if (idle2_valid && !idle2_stream) begin
      host_rdata <= idle_word;
    end
  end

  assign busy = take_valid | read_valid | sum_valid | write_done |
                stream_pending | idle1_valid | idle2_valid | stream_valid |
                host_wait | host_ack;

endmodule
