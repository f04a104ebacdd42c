// Top level of Vitebsk-CSM, the four-link DSC stream merger.
`ifndef CSM_DESC_ENTRIES
`define CSM_DESC_ENTRIES 8
`endif

module vitebsk_csm #(
  parameter int DESC_ENTRIES = `CSM_DESC_ENTRIES
) (
  input  logic        lane0_clk,
  input  logic [15:0] lane0_data,
  input  logic [1:0]  lane0_ctrl,
  input  logic        lane0_valid,
  input  logic        lane1_clk,
  input  logic [15:0] lane1_data,
  input  logic [1:0]  lane1_ctrl,
  input  logic        lane1_valid,
  input  logic        lane2_clk,
  input  logic [15:0] lane2_data,
  input  logic [1:0]  lane2_ctrl,
  input  logic        lane2_valid,
  input  logic        lane3_clk,
  input  logic [15:0] lane3_data,
  input  logic [1:0]  lane3_ctrl,
  input  logic        lane3_valid,

  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sof,
  output logic        out_eol,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,     // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // CLOCKS

  logic core_clock;
  logic lane0_clock;
  logic lane1_clock;
  logic lane2_clock;
  logic lane3_clock;
  logic fabric_clock;

  csm_clock_mux u_core_clock_mux  (.clk_func(core_clk),  .clk_scan(scan_clk), .select(test_mode), .clk_out(core_clock));
  csm_clock_mux u_lane0_clock_mux (.clk_func(lane0_clk), .clk_scan(scan_clk), .select(test_mode), .clk_out(lane0_clock));
  csm_clock_mux u_lane1_clock_mux (.clk_func(lane1_clk), .clk_scan(scan_clk), .select(test_mode), .clk_out(lane1_clock));
  csm_clock_mux u_lane2_clock_mux (.clk_func(lane2_clk), .clk_scan(scan_clk), .select(test_mode), .clk_out(lane2_clock));
  csm_clock_mux u_lane3_clock_mux (.clk_func(lane3_clk), .clk_scan(scan_clk), .select(test_mode), .clk_out(lane3_clock));
  csm_clock_mux u_hclk_clock_mux  (.clk_func(hclk),      .clk_scan(scan_clk), .select(test_mode), .clk_out(fabric_clock));

  // RESETS

  logic core_rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;
  logic lane2_rst_n;
  logic lane3_rst_n;

  csm_reset_sync u_core_reset_sync  (.clk(core_clock),  .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  csm_reset_sync u_lane0_reset_sync (.clk(lane0_clock), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(lane0_rst_n));
  csm_reset_sync u_lane1_reset_sync (.clk(lane1_clock), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(lane1_rst_n));
  csm_reset_sync u_lane2_reset_sync (.clk(lane2_clock), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(lane2_rst_n));
  csm_reset_sync u_lane3_reset_sync (.clk(lane3_clock), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(lane3_rst_n));

  // CONFIGURATION

  logic             cfg_enable;
  logic [3:0]       cfg_lane_enable;
  logic [3:0]       cfg_lane_reset;
  logic             cfg_core_reset;
  logic [15:0]      cfg_pic_width;
  logic [9:0]       cfg_xmit_delay;
  logic [15:0]      cfg_dec_delay;
  logic [15:0]      cfg_pace_start;
  logic [11:0]      cfg_line_total;
  logic [11:0]      cfg_line_active;
  logic [3:0]       cfg_drain_bits;
  logic [19:0]      cfg_rb_size;
  logic [19:0]      cfg_low_watermark;
  logic [11:0]      cfg_frame_lines;
  logic [3:0]       soft_reset;

  assign soft_reset = cfg_lane_reset | {4{cfg_core_reset}};

  // LANE RECEIVERS

  logic [3:0]       word_valid;
  logic [3:0][2:0]  word_tag;
  logic [3:0][31:0] word_data;
  logic [3:0]       event_overflow;

  csm_lane_rx u_lane0_rx (
    .lane_clk      (lane0_clock),
    .lane_rst_n    (lane0_rst_n),
    .lane_data     (lane0_data),
    .lane_ctrl     (lane0_ctrl),
    .lane_valid    (lane0_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .soft_reset    (soft_reset[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .word_valid    (word_valid[0]),
    .word_tag      (word_tag[0]),
    .word_data     (word_data[0]),
    .overflow      (event_overflow[0]),
    .lane_in_reset ()
  );

  csm_lane_rx u_lane1_rx (
    .lane_clk      (lane1_clock),
    .lane_rst_n    (lane1_rst_n),
    .lane_data     (lane1_data),
    .lane_ctrl     (lane1_ctrl),
    .lane_valid    (lane1_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .soft_reset    (soft_reset[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .word_valid    (word_valid[1]),
    .word_tag      (word_tag[1]),
    .word_data     (word_data[1]),
    .overflow      (event_overflow[1]),
    .lane_in_reset ()
  );

  csm_lane_rx u_lane2_rx (
    .lane_clk      (lane2_clock),
    .lane_rst_n    (lane2_rst_n),
    .lane_data     (lane2_data),
    .lane_ctrl     (lane2_ctrl),
    .lane_valid    (lane2_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .soft_reset    (soft_reset[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .word_valid    (word_valid[2]),
    .word_tag      (word_tag[2]),
    .word_data     (word_data[2]),
    .overflow      (event_overflow[2]),
    .lane_in_reset ()
  );

  csm_lane_rx u_lane3_rx (
    .lane_clk      (lane3_clock),
    .lane_rst_n    (lane3_rst_n),
    .lane_data     (lane3_data),
    .lane_ctrl     (lane3_ctrl),
    .lane_valid    (lane3_valid),
    .core_clk      (core_clock),
    .core_rst_n    (core_rst_n),
    .soft_reset    (soft_reset[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .word_valid    (word_valid[3]),
    .word_tag      (word_tag[3]),
    .word_data     (word_data[3]),
    .overflow      (event_overflow[3]),
    .lane_in_reset ()
  );

  // CHUNK STORES

  logic [3:0]            go_live;
  logic [3:0]            discard_head;
  logic [3:0]            drop;
  logic [3:0]            grant;
  logic                  grant_pad;
  logic                  credit;
  logic [3:0]            pps_read;
  logic [4:0]            pps_index;
  logic [3:0]            stored;
  logic [3:0]            frame_ready;
  logic [3:0][3:0]       depth;
  logic [3:0][5:0]       pps_count;
  logic [3:0]            head_valid;
  logic [3:0]            head_closed;
  logic [3:0]            head_few_words;
  logic [3:0]            head_next_frame;
  logic [3:0][11:0]      head_line;
  logic [3:0]            full_drop;
  logic [3:0]            issue_valid;
  logic [3:0]            issue_pad;
  logic [3:0]            issue_bank;
  logic [3:0]            issue_last;
  logic [3:0]            chunk_done;
  logic [3:0][1:0][31:0] read_word;
  logic [3:0][1:0]       event_bad_close;
  logic [3:0]            event_drop;

  csm_chunk_store #(.DESC_ENTRIES(DESC_ENTRIES)) u_store0 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid[0]),
    .word_tag        (word_tag[0]),
    .word_data       (word_data[0]),
    .soft_reset      (soft_reset[0]),
    .core_reset      (cfg_core_reset),
    .lane_enable     (cfg_lane_enable[0]),
    .line_total      (cfg_line_total),
    .go_live         (go_live[0]),
    .discard_head    (discard_head[0]),
    .drop            (drop[0]),
    .grant           (grant[0]),
    .grant_pad       (grant_pad),
    .read_enable     (credit),
    .pps_read        (pps_read[0]),
    .pps_index       (pps_index),
    .stored          (stored[0]),
    .frame_ready     (frame_ready[0]),
    .depth           (depth[0]),
    .pps_count       (pps_count[0]),
    .head_valid      (head_valid[0]),
    .head_closed     (head_closed[0]),
    .head_few_words  (head_few_words[0]),
    .head_next_frame (head_next_frame[0]),
    .head_line       (head_line[0]),
    .full_drop       (full_drop[0]),
    .issue_valid     (issue_valid[0]),
    .issue_pad       (issue_pad[0]),
    .issue_bank      (issue_bank[0]),
    .issue_last      (issue_last[0]),
    .chunk_done      (chunk_done[0]),
    .read_word       (read_word[0]),
    .event_bad_close (event_bad_close[0]),
    .event_drop      (event_drop[0])
  );

  csm_chunk_store #(.DESC_ENTRIES(DESC_ENTRIES)) u_store1 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid[1]),
    .word_tag        (word_tag[1]),
    .word_data       (word_data[1]),
    .soft_reset      (soft_reset[1]),
    .core_reset      (cfg_core_reset),
    .lane_enable     (cfg_lane_enable[1]),
    .line_total      (cfg_line_total),
    .go_live         (go_live[1]),
    .discard_head    (discard_head[1]),
    .drop            (drop[1]),
    .grant           (grant[1]),
    .grant_pad       (grant_pad),
    .read_enable     (credit),
    .pps_read        (pps_read[1]),
    .pps_index       (pps_index),
    .stored          (stored[1]),
    .frame_ready     (frame_ready[1]),
    .depth           (depth[1]),
    .pps_count       (pps_count[1]),
    .head_valid      (head_valid[1]),
    .head_closed     (head_closed[1]),
    .head_few_words  (head_few_words[1]),
    .head_next_frame (head_next_frame[1]),
    .head_line       (head_line[1]),
    .full_drop       (full_drop[1]),
    .issue_valid     (issue_valid[1]),
    .issue_pad       (issue_pad[1]),
    .issue_bank      (issue_bank[1]),
    .issue_last      (issue_last[1]),
    .chunk_done      (chunk_done[1]),
    .read_word       (read_word[1]),
    .event_bad_close (event_bad_close[1]),
    .event_drop      (event_drop[1])
  );

  csm_chunk_store #(.DESC_ENTRIES(DESC_ENTRIES)) u_store2 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid[2]),
    .word_tag        (word_tag[2]),
    .word_data       (word_data[2]),
    .soft_reset      (soft_reset[2]),
    .core_reset      (cfg_core_reset),
    .lane_enable     (cfg_lane_enable[2]),
    .line_total      (cfg_line_total),
    .go_live         (go_live[2]),
    .discard_head    (discard_head[2]),
    .drop            (drop[2]),
    .grant           (grant[2]),
    .grant_pad       (grant_pad),
    .read_enable     (credit),
    .pps_read        (pps_read[2]),
    .pps_index       (pps_index),
    .stored          (stored[2]),
    .frame_ready     (frame_ready[2]),
    .depth           (depth[2]),
    .pps_count       (pps_count[2]),
    .head_valid      (head_valid[2]),
    .head_closed     (head_closed[2]),
    .head_few_words  (head_few_words[2]),
    .head_next_frame (head_next_frame[2]),
    .head_line       (head_line[2]),
    .full_drop       (full_drop[2]),
    .issue_valid     (issue_valid[2]),
    .issue_pad       (issue_pad[2]),
    .issue_bank      (issue_bank[2]),
    .issue_last      (issue_last[2]),
    .chunk_done      (chunk_done[2]),
    .read_word       (read_word[2]),
    .event_bad_close (event_bad_close[2]),
    .event_drop      (event_drop[2])
  );

  csm_chunk_store #(.DESC_ENTRIES(DESC_ENTRIES)) u_store3 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid[3]),
    .word_tag        (word_tag[3]),
    .word_data       (word_data[3]),
    .soft_reset      (soft_reset[3]),
    .core_reset      (cfg_core_reset),
    .lane_enable     (cfg_lane_enable[3]),
    .line_total      (cfg_line_total),
    .go_live         (go_live[3]),
    .discard_head    (discard_head[3]),
    .drop            (drop[3]),
    .grant           (grant[3]),
    .grant_pad       (grant_pad),
    .read_enable     (credit),
    .pps_read        (pps_read[3]),
    .pps_index       (pps_index),
    .stored          (stored[3]),
    .frame_ready     (frame_ready[3]),
    .depth           (depth[3]),
    .pps_count       (pps_count[3]),
    .head_valid      (head_valid[3]),
    .head_closed     (head_closed[3]),
    .head_few_words  (head_few_words[3]),
    .head_next_frame (head_next_frame[3]),
    .head_line       (head_line[3]),
    .full_drop       (full_drop[3]),
    .issue_valid     (issue_valid[3]),
    .issue_pad       (issue_pad[3]),
    .issue_bank      (issue_bank[3]),
    .issue_last      (issue_last[3]),
    .chunk_done      (chunk_done[3]),
    .read_word       (read_word[3]),
    .event_bad_close (event_bad_close[3]),
    .event_drop      (event_drop[3])
  );

  // MERGE

  logic             pps_start;
  logic             pps_done;
  logic             pps_first;
  logic             line_go;
  logic             line_done;
  logic [3:0]       lane_pad;
  logic [3:0]       lane_skip;
  logic [3:0]       live;
  logic             frame_active;
  logic [11:0]      line;
  logic [3:0]       event_skew;
  logic             event_frame_start;

  csm_deskew #(.DESC_ENTRIES(DESC_ENTRIES)) u_deskew (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .core_reset        (cfg_core_reset),
    .cfg_enable        (cfg_enable),
    .cfg_lane_enable   (cfg_lane_enable),
    .cfg_frame_lines   (cfg_frame_lines),
    .stored            (stored),
    .frame_ready       (frame_ready),
    .depth             (depth),
    .full_drop         (full_drop),
    .head_valid        (head_valid),
    .head_closed       (head_closed),
    .head_next_frame   (head_next_frame),
    .head_line         (head_line),
    .pps_done          (pps_done),
    .line_done         (line_done),
    .go_live           (go_live),
    .discard_head      (discard_head),
    .drop              (drop),
    .pps_start         (pps_start),
    .line_go           (line_go),
    .lane_pad          (lane_pad),
    .lane_skip         (lane_skip),
    .live              (live),
    .frame_active      (frame_active),
    .line              (line),
    .event_skew        (event_skew),
    .event_frame_start (event_frame_start)
  );

  // PPS REWRITE

  logic             pps_valid;
  logic             pps_sof;
  logic             pps_eol;
  logic [31:0]      pps_word;
  logic [3:0][31:0] pps_data;
  logic [3:1]       event_pps_mismatch;

  assign pps_data = {read_word[3][1], read_word[2][1], read_word[1][1], read_word[0][1]};

  csm_param_rewrite u_rewrite (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .core_reset         (cfg_core_reset),
    .pps_start          (pps_start),
    .credit             (credit),
    .live               (live),
    .pps_count          (pps_count),
    .pic_width          (cfg_pic_width),
    .xmit_delay         (cfg_xmit_delay),
    .dec_delay          (cfg_dec_delay),
    .pps_data           (pps_data),
    .pps_read           (pps_read),
    .pps_index          (pps_index),
    .pps_first          (pps_first),
    .pps_done           (pps_done),
    .issue_valid        (pps_valid),
    .issue_first        (pps_sof),
    .issue_last         (pps_eol),
    .pps_word           (pps_word),
    .event_pps_mismatch (event_pps_mismatch)
  );

  // PACER

  logic [7:0][19:0] fullness;
  logic [7:0]       event_underflow;
  logic [3:0]       event_bad_skip;
  logic             last_slice;

  csm_rate_pacer u_pacer (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .core_reset      (cfg_core_reset),
    .pace_start      (cfg_pace_start),
    .line_total      (cfg_line_total),
    .line_active     (cfg_line_active),
    .frame_lines     (cfg_frame_lines),
    .drain_bits      (cfg_drain_bits),
    .rb_size         (cfg_rb_size),
    .low_watermark   (cfg_low_watermark),
    .pps_first       (pps_first),
    .line_go         (line_go),
    .lane_pad        (lane_pad),
    .lane_skip       (lane_skip),
    .head_closed     (head_closed),
    .head_few_words  (head_few_words),
    .issue_valid     (issue_valid),
    .chunk_done      (chunk_done),
    .grant           (grant),
    .grant_pad       (grant_pad),
    .line_done       (line_done),
    .last_slice      (last_slice),
    .fullness        (fullness),
    .event_underflow (event_underflow),
    .event_bad_skip  (event_bad_skip)
  );

  // FRAMER

  csm_out_framer u_framer (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .core_reset  (cfg_core_reset),
    .issue_valid (issue_valid),
    .issue_pad   (issue_pad),
    .issue_bank  (issue_bank),
    .issue_last  (issue_last),
    .last_slice  (last_slice),
    .pps_valid   (pps_valid),
    .pps_first   (pps_sof),
    .pps_last    (pps_eol),
    .read_word   (read_word),
    .pps_word    (pps_word),
    .credit      (credit),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_sof     (out_sof),
    .out_eol     (out_eol)
  );

  // REGISTERS

  csm_ahb_regs u_regs (
    .hclk                (fabric_clock),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .core_clk            (core_clock),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .status_live         (live),
    .status_stored       (stored),
    .status_frame_active (frame_active),
    .status_line         (line),
    .status_fullness     (fullness),
    .event_skew          (event_skew),
    .event_pps_mismatch  (event_pps_mismatch),
    .event_underflow     (event_underflow),
    .event_bad_close     (event_bad_close),
    .event_bad_skip      (event_bad_skip),
    .event_overflow      (event_overflow),
    .event_drop          (event_drop),
    .event_frame_start   (event_frame_start),
    .cfg_enable          (cfg_enable),
    .cfg_lane_enable     (cfg_lane_enable),
    .cfg_lane_reset      (cfg_lane_reset),
    .cfg_core_reset      (cfg_core_reset),
    .cfg_pic_width       (cfg_pic_width),
    .cfg_xmit_delay      (cfg_xmit_delay),
    .cfg_dec_delay       (cfg_dec_delay),
    .cfg_pace_start      (cfg_pace_start),
    .cfg_line_total      (cfg_line_total),
    .cfg_line_active     (cfg_line_active),
    .cfg_drain_bits      (cfg_drain_bits),
    .cfg_rb_size         (cfg_rb_size),
    .cfg_low_watermark   (cfg_low_watermark),
    .cfg_frame_lines     (cfg_frame_lines)
  );

endmodule
