// Bucket counter and run control
module run_control
  import bbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  input  logic              fifo_rvalid,
  input  logic [WORD_W-1:0] fifo_rdata,
  input  logic              fifo_overflow,
  input  logic              rx_reset,

  input  logic              cfg_run,
  input  logic [3:0]        cfg_n,
  input  logic [3:0]        cfg_region_on,
  input  logic [3:0]        busy,
  input  logic [3:0]        need,

  input  logic              acc_write,
  input  logic              acc_write_bank,

  output logic              fifo_read,
  output logic              bkt_valid,
  output logic [META_W-1:0] bkt_meta,
  output logic [WORD_W-1:0] bkt_word,

  output logic [3:0]        gate_enable,
  output logic              swap,
  output logic              idle_bank,
  output logic [1:0]        bank_inflight,

  output logic [1:0]        state,
  output logic              aligned,
  output logic              mark_error,
  output logic              broken,
  output logic [15:0]       turns,
  output logic [15:0]       periods,

  output logic              done_broken,
  output logic              done_mark_error,
  output logic [3:0]        done_n,
  output logic [15:0]       done_turn
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_ACCUMULATE = 2'd2;
  localparam logic [1:0] STATE_EMPTY = 2'd3;

  localparam int INFLIGHT_W = 8;

  logic [7:0]  bucket_index;
  logic [2:0]  starve_count;
  logic        error_this_turn;
  logic        error_last_turn;
  logic        active_bank;
  logic        first_turn;
  logic [11:0] period_count;
  logic [11:0] period_mask;
  logic [3:0]  period_n;
  logic [15:0] period_first_turn;
  logic        period_broken;
  logic        period_mark_error;

  logic        ended_pending;
  logic        ended_broken;
  logic        ended_mark_error;
  logic [3:0]  ended_n;
  logic [15:0] ended_turn;

  logic [INFLIGHT_W-1:0] inflight_count [2];

  // Pop every word, except during the pipeline reset
  logic pop;
  logic word_mark;

  assign pop = fifo_rvalid & ~flush;
  assign fifo_read = pop;
  assign word_mark = fifo_rdata[WORD_W-1];

  // Alignment checks
  // The word that loses the alignment is dropped, so the realigning marker is a later word.
  logic at_zero;
  logic starve;
  logic marker_wrong;
  logic repeat_error;
  logic lose;
  logic take;
  logic realign;
  logic pass;
  logic wrap;

  assign at_zero = (bucket_index == 8'd0);
  assign starve = ~fifo_rvalid & (starve_count == 3'd7);
  assign marker_wrong = pop & aligned & (word_mark ^ at_zero);
  assign repeat_error = marker_wrong & (at_zero ? error_this_turn : error_last_turn);
  assign lose = aligned & (rx_reset | fifo_overflow | starve | repeat_error);
  assign take = pop & aligned & ~lose;
  assign realign = pop & ~aligned & word_mark & ~rx_reset & ~fifo_overflow;
  assign pass = take | realign;
  assign wrap = pass & at_zero;

  // Period length from N, limited to 12
  logic [3:0]  n_limited;
  logic [11:0] n_mask;
  logic        period_last;

  assign n_limited = (cfg_n > 4'd12) ? 4'd12 : cfg_n;
  assign n_mask = 12'((13'd1 << n_limited) - 13'd1);
  assign period_last = (period_count == period_mask);

  // Run state at the wrap
  logic [1:0] next_state;
  logic       next_bank;
  logic       next_first;
  logic       period_start;
  logic       period_end;
  logic       run_start;

  always_comb begin
    next_state = state;
    next_bank = active_bank;
    next_first = first_turn;
    period_start = 1'b0;
    period_end = 1'b0;
    run_start = 1'b0;
    if (wrap) begin
      next_first = 1'b0;
      case (state)
        STATE_IDLE: begin
          if (cfg_run) begin
            next_state = STATE_FILL;
            run_start = 1'b1;
          end
        end
        STATE_FILL: begin
          if (!cfg_run) begin
            next_state = STATE_IDLE;
          end else if (!realign) begin
            next_state = STATE_ACCUMULATE;
            period_start = 1'b1;
          end
        end
        STATE_ACCUMULATE: begin
          // A broken period starts again in the same bank after one fill turn
          if (realign) begin
            next_state = cfg_run ? STATE_FILL : STATE_IDLE;
          end else if (period_last) begin
            period_end = 1'b1;
            next_bank = ~active_bank;
            if (cfg_run) begin
              period_start = 1'b1;
            end else begin
              next_state = STATE_EMPTY;
            end
          end
        end
        default: begin
          // Empty ends at the next wrap, also at a realignment
          next_state = STATE_IDLE;
        end
      endcase
      if (period_start) begin
        next_first = 1'b1;
      end
    end
  end

  // Bucket tags from the values after the wrap
  logic next_accumulate;

  assign next_accumulate = (next_state == STATE_ACCUMULATE);

  always_ff @(posedge clk) begin
    if (pop) begin
      bkt_word <= fifo_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bkt_valid <= 1'b0;
      bkt_meta <= '0;
    end else begin
      bkt_valid <= pass;
      if (pop) begin
        bkt_meta[7:0] <= bucket_index;
        bkt_meta[META_MARK] <= word_mark;
        bkt_meta[META_BANK] <= next_bank;
        bkt_meta[META_FIRST] <= next_first;
        bkt_meta[META_ACC] <= next_accumulate;
      end
    end
  end

  // Alignment and bucket counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      bucket_index <= 8'd0;
      starve_count <= 3'd0;
      error_this_turn <= 1'b0;
      error_last_turn <= 1'b0;
      mark_error <= 1'b0;
      broken <= 1'b0;
    end else begin
      mark_error <= marker_wrong;
      broken <= (lose | flush) & (state == STATE_ACCUMULATE);

      if (flush || fifo_rvalid) begin
        starve_count <= 3'd0;
      end else if (starve_count != 3'd7) begin
        starve_count <= starve_count + 3'd1;
      end

      if (flush || lose) begin
        aligned <= 1'b0;
        bucket_index <= 8'd0;
        error_this_turn <= 1'b0;
        error_last_turn <= 1'b0;
      end else if (pass) begin
        aligned <= 1'b1;
        bucket_index <= bucket_index + 8'd1;
        if (realign) begin
          error_this_turn <= 1'b0;
          error_last_turn <= 1'b0;
        end else if (at_zero) begin
          error_this_turn <= marker_wrong;
          error_last_turn <= error_this_turn;
        end else if (marker_wrong) begin
          error_this_turn <= 1'b1;
        end
      end
    end
  end

  // Run state and period bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      active_bank <= 1'b0;
      first_turn <= 1'b0;
      period_count <= 12'd0;
      period_mask <= 12'd0;
      period_n <= 4'd0;
      period_first_turn <= 16'd0;
      period_broken <= 1'b0;
      period_mark_error <= 1'b0;
      turns <= 16'd0;
      periods <= 16'd0;
    end else if (flush) begin
      state <= STATE_IDLE;
      first_turn <= 1'b0;
      period_count <= 12'd0;
      period_broken <= 1'b0;
      period_mark_error <= 1'b0;
    end else begin
      if (pass) begin
        state <= next_state;
        active_bank <= next_bank;
        first_turn <= next_first;
      end

      if (wrap) begin
        turns <= turns + 16'd1;
      end

      if (period_end) begin
        periods <= periods + 16'd1;
      end

      if (period_start) begin
        period_count <= 12'd0;
        period_mask <= n_mask;
        period_n <= n_limited;
        period_first_turn <= turns + 16'd1;
      end else if (wrap && state == STATE_ACCUMULATE) begin
        period_count <= period_count + 12'd1;
      end

      // Restart flag from the run start, marker errors from the period's first wrap
      if (period_end || run_start) begin
        period_broken <= 1'b0;
      end else if (lose && state == STATE_ACCUMULATE) begin
        period_broken <= 1'b1;
      end

      if (period_start) begin
        period_mark_error <= marker_wrong;
      end else if (marker_wrong) begin
        period_mark_error <= 1'b1;
      end
    end
  end

  // Header of the ended period, shown from the swap on
  always_ff @(posedge clk) begin
    if (period_end && !flush) begin
      ended_broken <= period_broken;
      ended_mark_error <= period_mark_error;
      ended_n <= period_n;
      ended_turn <= period_first_turn;
    end
  end

  // Swap one cycle after the wrap bucket
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_pending <= 1'b0;
      swap <= 1'b0;
      idle_bank <= 1'b1;
      done_broken <= 1'b0;
      done_mark_error <= 1'b0;
      done_n <= 4'd0;
      done_turn <= 16'd0;
    end else begin
      ended_pending <= period_end & ~flush;
      swap <= ended_pending;
      if (ended_pending) begin
        idle_bank <= ~idle_bank;
        done_broken <= ended_broken;
        done_mark_error <= ended_mark_error;
        done_n <= ended_n;
        done_turn <= ended_turn;
      end
    end
  end

  // Accumulating buckets in flight per bank
  logic [1:0] inflight_next;

  for (genvar bank = 0; bank < 2; bank++) begin : g_inflight
    logic                  enter;
    logic                  leave;
    logic [INFLIGHT_W-1:0] count_next;

    assign enter = pass & next_accumulate & (next_bank == 1'(bank));
    assign leave = acc_write & (acc_write_bank == 1'(bank));
    assign count_next = inflight_count[bank] + INFLIGHT_W'(enter) - INFLIGHT_W'(leave);
    assign inflight_next[bank] = ~flush & (count_next != '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inflight_count[bank] <= '0;
        bank_inflight[bank] <= 1'b0;
      end else begin
        inflight_count[bank] <= flush ? '0 : count_next;
        bank_inflight[bank] <= inflight_next[bank];
      end
    end
  end

  // Regional clock enables
  logic run_needs_front;
  logic run_needs_accumulators;
  logic [3:0] enable_next;

  assign run_needs_front = (next_state != STATE_IDLE);
  assign run_needs_accumulators = (next_state == STATE_ACCUMULATE) | (next_state == STATE_EMPTY) |
                                  (|inflight_next);

  assign enable_next[REGION_FE] = run_needs_front;
  assign enable_next[REGION_CORR] = run_needs_front;
  assign enable_next[REGION_ACC] = run_needs_accumulators;
  assign enable_next[REGION_CTL] = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 4'b1111;
    end else begin
      gate_enable <= enable_next | cfg_region_on | busy | need | {4{flush}};
    end
  end

endmodule
