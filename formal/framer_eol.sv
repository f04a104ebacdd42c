// Proof harness for the end-of-line flag of the output framer, with lane 0's store and the pacer.
module framer_eol (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic                  word_valid,
  input  logic [2:0]            word_tag,
  input  logic [31:0]           word_data,
  input  logic                  soft_reset,
  input  logic                  lane_enable,
  input  logic [11:0]           line_total,
  input  logic                  go_live,
  input  logic                  discard_head,
  input  logic                  drop,
  input  logic                  pps_read,
  input  logic [4:0]            pps_index,

  input  logic [15:0]           pace_start,
  input  logic [11:0]           line_active,
  input  logic [11:0]           frame_lines,
  input  logic [3:0]            drain_bits,
  input  logic [19:0]           rb_size,
  input  logic [19:0]           low_watermark,
  input  logic                  pace_first,
  input  logic                  line_go,
  input  logic [3:0]            lane_pad,
  input  logic [3:0]            lane_skip,
  input  logic [3:1]            other_head_closed,
  input  logic [3:1]            other_head_few_words,
  input  logic [3:1]            other_issue_valid,
  input  logic [3:1]            other_issue_pad,
  input  logic [3:1]            other_issue_bank,
  input  logic [3:1]            other_issue_last,
  input  logic [3:1]            other_chunk_done,
  input  logic [3:1][1:0][31:0] other_read_word,

  input  logic                  pps_valid,
  input  logic                  pps_first,
  input  logic                  pps_last,
  input  logic [31:0]           pps_word,
  input  logic                  out_ready
);

  // LANE 0 STORE

  logic             credit;
  logic [3:0]       grant;
  logic             grant_pad;
  logic             head_closed;
  logic             head_few_words;
  logic             issue_valid;
  logic             issue_pad;
  logic             issue_bank;
  logic             issue_last;
  logic             chunk_done;
  logic [1:0][31:0] read_word;

  csm_chunk_store u_store0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_tag        (word_tag),
    .word_data       (word_data),
    .soft_reset      (soft_reset),
    .core_reset      (core_reset),
    .lane_enable     (lane_enable),
    .line_total      (line_total),
    .go_live         (go_live),
    .discard_head    (discard_head),
    .drop            (drop),
    .grant           (grant[0]),
    .grant_pad       (grant_pad),
    .read_enable     (credit),
    .pps_read        (pps_read),
    .pps_index       (pps_index),
    .stored          (),
    .frame_ready     (),
    .depth           (),
    .pps_count       (),
    .head_valid      (),
    .head_closed     (head_closed),
    .head_few_words  (head_few_words),
    .head_next_frame (),
    .head_line       (),
    .full_drop       (),
    .issue_valid     (issue_valid),
    .issue_pad       (issue_pad),
    .issue_bank      (issue_bank),
    .issue_last      (issue_last),
    .chunk_done      (chunk_done),
    .read_word       (read_word),
    .event_bad_close (),
    .event_drop      ()
  );

  // PACER

  logic last_slice;

  csm_rate_pacer u_pacer (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_reset      (core_reset),
    .pace_start      (pace_start),
    .line_total      (line_total),
    .line_active     (line_active),
    .frame_lines     (frame_lines),
    .drain_bits      (drain_bits),
    .rb_size         (rb_size),
    .low_watermark   (low_watermark),
    .pps_first       (pace_first),
    .line_go         (line_go),
    .lane_pad        (lane_pad),
    .lane_skip       (lane_skip),
    .head_closed     ({other_head_closed, head_closed}),
    .head_few_words  ({other_head_few_words, head_few_words}),
    .issue_valid     ({other_issue_valid, issue_valid}),
    .chunk_done      ({other_chunk_done, chunk_done}),
    .grant           (grant),
    .grant_pad       (grant_pad),
    .line_done       (),
    .last_slice      (last_slice),
    .fullness        (),
    .event_underflow (),
    .event_bad_skip  ()
  );

  // FRAMER

  csm_out_framer u_framer (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_reset  (core_reset),
    .issue_valid ({other_issue_valid, issue_valid}),
    .issue_pad   ({other_issue_pad, issue_pad}),
    .issue_bank  ({other_issue_bank, issue_bank}),
    .issue_last  ({other_issue_last, issue_last}),
    .last_slice  (last_slice),
    .pps_valid   (pps_valid),
    .pps_first   (pps_first),
    .pps_last    (pps_last),
    .read_word   ({other_read_word, read_word}),
    .pps_word    (pps_word),
    .credit      (credit),
    .out_data    (),
    .out_valid   (),
    .out_ready   (out_ready),
    .out_sof     (),
    .out_eol     ()
  );

  // RESET

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
  end

  // CORE RESET RULE

  // The register file holds the core reset for at least two cycles, which core_reset_pulse proves.
  logic core_reset_q;
  logic core_reset_rose_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_q      <= 1'b0;
      core_reset_rose_q <= 1'b0;
    end else begin
      core_reset_q      <= core_reset;
      core_reset_rose_q <= core_reset & ~core_reset_q;
    end
  end

`ifndef SHORT_CORE_RESET
  always_comb begin
    if (rst_n && core_reset_rose_q) begin
      assume (core_reset);
    end
  end
`endif

  // INDUCTION INVARIANTS

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_SETTLE = 2'd1;
  localparam logic [1:0] STATE_WAIT   = 2'd2;
  localparam logic [1:0] STATE_READ   = 2'd3;

  logic [1:0] state;
  logic       lane_zero;
  logic       granted;
  logic       reading;
  logic [6:0] index;

  assign state     = u_pacer.state_q;
  assign lane_zero = u_pacer.slice_q[2:1] == 2'd0;
  assign granted   = u_pacer.grant_q[0];
  assign reading   = u_store0.reading_q;
  assign index     = u_store0.read_index_q;

  // Lane 0's store reads only while the pacer waits on slice 0 or 1, so its read index is 120
  // on the other slices.
`ifndef NO_INVARIANTS
  always_comb begin
    if (rst_n) begin
      index_range: assert (!reading || index <= 7'd119);
      other_lane: assert (lane_zero || (!reading && !granted && !chunk_done && index == 7'd120));
      before_grant: assert (!lane_zero || !(state == STATE_SETTLE || state == STATE_WAIT)
                            || (!reading && !granted && !chunk_done));
      idle: assert (state != STATE_IDLE
                    || (!reading && (core_reset_rose_q || (!granted && !chunk_done))));
      one_read: assert (!lane_zero || state != STATE_READ
                        || (granted && !reading && !chunk_done)
                        || (!granted && reading && !chunk_done)
                        || (!granted && !reading && chunk_done && index == 7'd120));
    end
  end
`endif

  // END OF LINE

  // Without the issue term the flag would change exactly when this holds.
  logic eol_differs;

  assign eol_differs = ~(|{other_issue_valid, issue_valid}) & issue_last & last_slice & ~pps_last;

  always_comb begin
    if (rst_n) begin
      eol_same: assert (!eol_differs);
    end
  end

  // REACHED STATES

  always_comb begin
    if (rst_n) begin
      cover (core_reset_rose_q && granted);
      cover (state == STATE_READ && reading && index == 7'd3);
    end
  end

endmodule
