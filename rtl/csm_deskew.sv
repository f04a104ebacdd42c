// Merge sequencer for frame start, line order, live lanes and the deskew window.
module csm_deskew #(
  parameter int DESC_ENTRIES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_reset,

  input  logic             cfg_enable,
  input  logic [3:0]       cfg_lane_enable,
  input  logic [11:0]      cfg_frame_lines,

  input  logic [3:0]       stored,
  input  logic [3:0]       frame_ready,
  input  logic [3:0][3:0]  depth,
  input  logic [3:0]       full_drop,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_closed,
  input  logic [3:0]       head_next_frame,
  input  logic [3:0][11:0] head_line,

  input  logic             pps_done,
  input  logic             line_done,

  output logic [3:0]       go_live,
  output logic [3:0]       discard_head,
  output logic [3:0]       drop,
  output logic             pps_start,
  output logic             line_go,
  output logic [3:0]       lane_pad,
  output logic [3:0]       lane_skip,
  output logic [3:0]       live,
  output logic             frame_active,
  output logic [11:0]      line,
  output logic [3:0]       event_skew,
  output logic             event_frame_start
);

  localparam int         WINDOW        = (DESC_ENTRIES - 3) / 2;
  localparam logic [4:0] DROP_DISTANCE = 5'(WINDOW + 2);

  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_PPS,
    MERGE_CHECK,
    MERGE_RUN
  } merge_state_t;

  merge_state_t state_q;
  logic [3:0]   live_q;
  logic [3:0]   dropped_q;
  logic [3:0]   drop_q;
  logic [11:0]  line_q;
  logic [11:0]  last_line_q;
  logic [1:0]   settle_q;
  logic [3:0]   skip_q;
  logic         idle_q;

  // WINDOW

  // Before a frame every enabled lane is compared, so one that missed its frame start is dropped.
  // The frame copies of CTRL load on the edge after a frame ends, so the first idle cycle compares
  // only the live lanes, which are none by then.
  logic       idle;
  logic [3:0] compared;
  logic [3:0] window_drop;

  assign idle     = (state_q == MERGE_IDLE) & idle_q;
  assign compared = (idle ? (cfg_lane_enable & ~dropped_q) : live_q) & ~drop_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window_drop[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        window_drop[lane] = window_drop[lane]
                            | (compared[other] & ({1'b0, depth[other]} >= {1'b0, depth[lane]} + DROP_DISTANCE));
      end
      window_drop[lane] = window_drop[lane] & compared[lane];
    end
  end

  // HEAD FLAGS

  // The line checks read registered copies, so each action is followed by a settle time.
  logic [3:0] valid_q;
  logic [3:0] closed_q;
  logic [3:0] next_frame_q;
  logic [3:0] less_q;
  logic [3:0] equal_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q      <= '0;
      closed_q     <= '0;
      next_frame_q <= '0;
      less_q       <= '0;
      equal_q      <= '0;
    end else begin
      valid_q      <= head_valid;
      closed_q     <= head_closed;
      next_frame_q <= head_next_frame;
      for (int lane = 0; lane < 4; lane++) begin
        less_q[lane]  <= head_line[lane] < line_q;
        equal_q[lane] <= head_line[lane] == line_q;
      end
    end
  end

  // LINE DECISION

  logic [3:0] ended;
  logic [3:0] stale;
  logic [3:0] skip;
  logic [3:0] send;
  logic       settled;
  logic       start;

  assign settled = (state_q == MERGE_CHECK) & (settle_q == '0);
  assign ended   = {4{settled}} & live_q & next_frame_q;
  assign stale   = {4{settled}} & live_q & valid_q & ~next_frame_q & less_q & closed_q;
  assign skip    = live_q & valid_q & ~next_frame_q & ~less_q & ~equal_q;
  assign send    = live_q & valid_q & ~next_frame_q & equal_q & closed_q;

  assign start = idle & cfg_enable
                 & (&(~cfg_lane_enable | frame_ready | dropped_q))
                 & (|(cfg_lane_enable & frame_ready));

  // SEQUENCE

  logic [3:0] discard_q;
  logic       pps_start_q;
  logic       line_go_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= MERGE_IDLE;
      live_q      <= '0;
      dropped_q   <= '0;
      drop_q      <= '0;
      line_q      <= '0;
      last_line_q <= '0;
      settle_q    <= '0;
      skip_q      <= '0;
      idle_q      <= 1'b0;
      discard_q   <= '0;
      pps_start_q <= 1'b0;
      line_go_q   <= 1'b0;
    end else if (core_reset) begin
      state_q     <= MERGE_IDLE;
      live_q      <= '0;
      dropped_q   <= '0;
      drop_q      <= '0;
      discard_q   <= '0;
      pps_start_q <= 1'b0;
      line_go_q   <= 1'b0;
    end else begin
      idle_q      <= state_q == MERGE_IDLE;
      drop_q      <= window_drop;
      dropped_q   <= (dropped_q & ~stored) | drop_q;
      last_line_q <= cfg_frame_lines - 12'd1;
      live_q      <= live_q & stored & ~drop_q & ~full_drop & ~ended;
      discard_q   <= stale;
      pps_start_q <= 1'b0;
      line_go_q   <= 1'b0;
      if (settle_q != '0) begin
        settle_q <= settle_q - 2'd1;
      end
      case (state_q)
        MERGE_IDLE: begin
          line_q <= '0;
          if (start) begin
            state_q     <= MERGE_PPS;
            live_q      <= cfg_lane_enable & frame_ready;
            pps_start_q <= 1'b1;
          end
        end
        MERGE_PPS: begin
          if (pps_done) begin
            state_q  <= MERGE_CHECK;
            settle_q <= 2'd2;
          end
        end
        MERGE_CHECK: begin
          if (|stale) begin
            settle_q <= 2'd2;
          end else if (settled && (&(~live_q | ended | skip | send))) begin
            state_q   <= MERGE_RUN;
            line_go_q <= 1'b1;
            skip_q    <= skip;
          end
        end
        MERGE_RUN: begin
          if (line_done) begin
            if (line_q == last_line_q) begin
              state_q <= MERGE_IDLE;
              live_q  <= '0;
            end else begin
              state_q  <= MERGE_CHECK;
              line_q   <= line_q + 12'd1;
              settle_q <= 2'd2;
            end
          end
        end
      endcase
    end
  end

  // OUTPUTS

  // A store goes live on the edge of the start decision, before a later frame-start marker can
  // move it to its next frame.
  assign go_live           = {4{start}} & cfg_lane_enable & frame_ready;
  assign discard_head      = discard_q;
  assign drop              = drop_q;
  assign pps_start         = pps_start_q;
  assign line_go           = line_go_q;
  assign lane_pad          = ~live_q | skip_q;
  assign lane_skip         = live_q & skip_q;
  assign live              = live_q;
  assign frame_active      = state_q != MERGE_IDLE;
  assign line              = line_q;
  assign event_skew        = drop_q | full_drop;
  assign event_frame_start = pps_start_q;

endmodule
