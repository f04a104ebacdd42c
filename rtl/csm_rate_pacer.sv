// Rate buffer model of the eight slices with the line timer and the chunk grant.
module csm_rate_pacer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_reset,

  input  logic [15:0]      pace_start,
  input  logic [11:0]      line_total,
  input  logic [11:0]      line_active,
  input  logic [11:0]      frame_lines,
  input  logic [3:0]       drain_bits,
  input  logic [19:0]      rb_size,
  input  logic [19:0]      low_watermark,

  input  logic             pps_first,
  input  logic             line_go,
  input  logic [3:0]       lane_pad,
  input  logic [3:0]       lane_skip,
  input  logic [3:0]       head_closed,
  input  logic [3:0]       head_few_words,
  input  logic [3:0]       issue_valid,
  input  logic [3:0]       chunk_done,

  output logic [3:0]       grant,
  output logic             grant_pad,
  output logic             line_done,
  output logic             last_slice,
  output logic [7:0][19:0] fullness,
  output logic [7:0]       event_underflow,
  output logic [3:0]       event_bad_skip
);

  localparam logic [20:0] CHUNK_BITS = 21'd3840;

  // THRESHOLDS

  // Every comparison of the grant and the drain runs against these registered copies.
  logic [20:0] room_limit_q;
  logic [3:0]  drain_bits_q;
  logic [6:0]  fill_drain_q;
  logic [6:0]  drain_only_q;
  logic [11:0] total_last_q;
  logic [11:0] active_last_q;
  logic        active_zero_q;
  logic [11:0] lines_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_limit_q <= '0;
    end else begin
      room_limit_q <= {1'b0, rb_size} - CHUNK_BITS;
    end
  end

  // The timer runs on after the frame has ended, while the frame copies follow the registers
  // again, so it takes its own copy at the first PPS read and keeps it until it stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bits_q  <= '0;
      fill_drain_q  <= '0;
      drain_only_q  <= '0;
      total_last_q  <= '0;
      active_last_q <= '0;
      active_zero_q <= 1'b0;
      lines_last_q  <= '0;
    end else if (pps_first) begin
      drain_bits_q  <= drain_bits;
      fill_drain_q  <= 7'd32 - {3'd0, drain_bits};
      drain_only_q  <= 7'd0 - {3'd0, drain_bits};
      total_last_q  <= line_total - 12'd1;
      active_last_q <= line_active - 12'd1;
      active_zero_q <= line_active == '0;
      lines_last_q  <= frame_lines - 12'd1;
    end
  end

  // LINE TIMER

  logic        pace_wait_q;
  logic [15:0] pace_count_q;
  logic        running_q;
  logic [11:0] line_cycle_q;
  logic [11:0] line_index_q;
  logic        drain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_wait_q  <= 1'b0;
      pace_count_q <= '0;
      running_q    <= 1'b0;
      line_cycle_q <= '0;
      line_index_q <= '0;
      drain_q      <= 1'b0;
    end else if (core_reset) begin
      pace_wait_q  <= 1'b0;
      running_q    <= 1'b0;
      drain_q      <= 1'b0;
    end else if (pps_first) begin
      pace_wait_q  <= 1'b1;
      pace_count_q <= pace_start;
      running_q    <= 1'b0;
      drain_q      <= 1'b0;
    end else if (pace_wait_q) begin
      // The count starts one cycle after the first PPS read and the drain flag takes one
      // more, so the wait ends at 2. A PACE_START below 2 drains from the second cycle.
      pace_count_q <= pace_count_q - 16'd1;
      if (pace_count_q <= 16'd2) begin
        pace_wait_q  <= 1'b0;
        running_q    <= 1'b1;
        line_cycle_q <= '0;
        line_index_q <= '0;
        drain_q      <= ~active_zero_q;
      end
    end else if (running_q) begin
      if (line_cycle_q == total_last_q) begin
        line_cycle_q <= '0;
        line_index_q <= line_index_q + 12'd1;
        running_q    <= line_index_q != lines_last_q;
        drain_q      <= (line_index_q != lines_last_q) & ~active_zero_q;
      end else begin
        line_cycle_q <= line_cycle_q + 12'd1;
        drain_q      <= drain_q & (line_cycle_q != active_last_q);
      end
    end
  end

  // GRANT

  typedef enum logic [1:0] {
    GRANT_IDLE,
    GRANT_SETTLE,
    GRANT_WAIT,
    GRANT_READ
  } grant_state_t;

  grant_state_t state_q;
  logic [2:0]   slice_q;
  logic [1:0]   lane;
  logic         room_q;
  logic         low_q;
  logic         ready;
  logic         granting;
  logic [3:0]   grant_q;
  logic         grant_pad_q;
  logic         line_done_q;
  logic [3:0]   event_bad_skip_q;
  logic [19:0]  fullness_q [8];
  logic [19:0]  slice_fullness;

  assign lane           = slice_q[2:1];
  assign slice_fullness = fullness_q[slice_q];

  // Slice B may be granted while it arrives only with a nearly empty rate buffer and a short backlog.
  assign ready    = lane_pad[lane] | head_closed[lane] | (slice_q[0] & low_q & head_few_words[lane]);
  assign granting = (state_q == GRANT_WAIT) & room_q & ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= GRANT_IDLE;
      slice_q          <= '0;
      room_q           <= 1'b0;
      low_q            <= 1'b0;
      grant_q          <= '0;
      grant_pad_q      <= 1'b0;
      line_done_q      <= 1'b0;
      event_bad_skip_q <= '0;
    end else begin
      // The flags follow the fullness one cycle late, which only delays a grant, because an
      // ungranted slice never fills.
      room_q           <= ~room_limit_q[20] & ({1'b0, slice_fullness} <= room_limit_q);
      low_q            <= slice_fullness < low_watermark;
      grant_q          <= {3'd0, granting} << lane;
      grant_pad_q      <= lane_pad[lane];
      line_done_q      <= 1'b0;
      event_bad_skip_q <= {3'd0, granting & lane_pad[lane] & lane_skip[lane]} << lane;
      if (core_reset) begin
        state_q <= GRANT_IDLE;
      end else begin
        case (state_q)
          GRANT_IDLE: begin
            slice_q <= '0;
            if (line_go) begin
              state_q <= GRANT_SETTLE;
            end
          end
          GRANT_SETTLE: begin
            state_q <= GRANT_WAIT;
          end
          GRANT_WAIT: begin
            if (granting) begin
              state_q <= GRANT_READ;
            end
          end
          GRANT_READ: begin
            if (chunk_done[lane]) begin
              slice_q     <= slice_q + 3'd1;
              line_done_q <= slice_q == 3'd7;
              state_q     <= (slice_q == 3'd7) ? GRANT_IDLE : GRANT_SETTLE;
            end
          end
        endcase
      end
    end
  end

  // FULLNESS

  logic [7:0] event_underflow_q;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic       fill;
    logic       below;
    logic [6:0] delta;

    assign fill  = (state_q == GRANT_READ) & (slice_q == slice) & issue_valid[slice / 2];
    assign below = (fullness_q[slice][19:4] == '0) & (fullness_q[slice][3:0] < drain_bits_q);

    always_comb begin
      case ({fill, drain_q})
        2'b10:   delta = 7'd32;
        2'b11:   delta = fill_drain_q;
        2'b01:   delta = drain_only_q;
        default: delta = 7'd0;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fullness_q[slice]        <= '0;
        event_underflow_q[slice] <= 1'b0;
      end else if (core_reset) begin
        fullness_q[slice]        <= '0;
        event_underflow_q[slice] <= 1'b0;
      end else begin
        event_underflow_q[slice] <= drain_q & below;
        if (drain_q && below) begin
          fullness_q[slice] <= {14'd0, fill, 5'd0};
        end else begin
          fullness_q[slice] <= fullness_q[slice] + {{13{delta[6]}}, delta};
        end
      end
    end

    assign fullness[slice] = fullness_q[slice];
  end

  // OUTPUTS

  assign grant           = grant_q;
  assign grant_pad       = grant_pad_q;
  assign line_done       = line_done_q;
  assign last_slice      = slice_q == 3'd7;
  assign event_underflow = event_underflow_q;
  assign event_bad_skip  = event_bad_skip_q;

endmodule
