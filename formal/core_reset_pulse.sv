// Proof harness showing that the register file never asserts the core reset for a single cycle.
module core_reset_pulse (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [9:0]       held_word,
  input  logic             held_write,
  input  logic [2:0]       held_strobe,
  input  logic [23:0]      held_wdata,
  input  logic [3:0]       status_live,
  input  logic [3:0]       status_stored,
  input  logic             status_frame_active,
  input  logic [11:0]      status_line,
  input  logic [7:0][19:0] status_fullness,
  input  logic [3:0]       event_skew,
  input  logic [3:1]       event_pps_mismatch,
  input  logic [7:0]       event_underflow,
  input  logic [3:0]       event_bad_close,
  input  logic [3:0]       event_bad_skip,
  input  logic [3:0]       event_overflow,
  input  logic [3:0]       event_drop,
  input  logic             event_frame_start
);

  logic core_reset;

  csm_reg_file u_file (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .held_word           (held_word),
    .held_write          (held_write),
    .held_strobe         (held_strobe),
    .held_wdata          (held_wdata),
    .acknowledge         (),
    .read_data           (),
    .status_live         (status_live),
    .status_stored       (status_stored),
    .status_frame_active (status_frame_active),
    .status_line         (status_line),
    .status_fullness     (status_fullness),
    .event_skew          (event_skew),
    .event_pps_mismatch  (event_pps_mismatch),
    .event_underflow     (event_underflow),
    .event_bad_close     (event_bad_close),
    .event_bad_skip      (event_bad_skip),
    .event_overflow      (event_overflow),
    .event_drop          (event_drop),
    .event_frame_start   (event_frame_start),
    .cfg_enable          (),
    .cfg_lane_enable     (),
    .cfg_lane_reset      (),
    .cfg_core_reset      (core_reset),
    .cfg_pic_width       (),
    .cfg_xmit_delay      (),
    .cfg_dec_delay       (),
    .cfg_pace_start      (),
    .cfg_line_total      (),
    .cfg_line_active     (),
    .cfg_drain_bits      (),
    .cfg_rb_size         (),
    .cfg_low_watermark   (),
    .cfg_frame_lines     ()
  );

  // RESET AND MODE

  logic first_q = 1'b1;

  always_ff @(posedge core_clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!core_rst_n);
    end
  end

`ifndef SCAN_SHIFT
  always_comb begin
    assume (!scan_en);
  end
`endif

  // CORE RESET RULE

  logic core_reset_q;
  logic core_reset_rose_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_q      <= 1'b0;
      core_reset_rose_q <= 1'b0;
    end else begin
      core_reset_q      <= core_reset;
      core_reset_rose_q <= core_reset & ~core_reset_q;
    end
  end

  // A register write takes one cycle and the next access starts two cycles later at the earliest.
  always_comb begin
    if (core_rst_n) begin
      write_spacing: assert (core_reset_q == core_reset || !u_file.access_valid_q);
      if (core_reset_rose_q) begin
        reset_held: assert (core_reset);
      end
    end
  end

  always_comb begin
    if (core_rst_n) begin
      cover (core_reset_rose_q);
    end
  end

endmodule
