// AHB-Lite register block with the bridge on hclk and the register file on the core clock.
module csm_ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       htrans,    // SEQ and NONSEQ are taken alike
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [2:0]       hburst,    // bursts are taken as single transfers
  input  logic [3:0]       hprot,
  input  logic [31:0]      hwdata,    // no register has bits above 23
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  input  logic             core_clk,
  input  logic             core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             test_mode, // hresetn comes straight from its pin, so no bypass is needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             scan_en,
  input  logic [3:0]       status_live,
  input  logic [3:0]       status_stored,
  input  logic             status_frame_active,
  input  logic [11:0]      status_line,
  input  logic [7:0][19:0] status_fullness,
  input  logic [3:0]       event_skew,
  input  logic [3:1]       event_pps_mismatch,
  input  logic [7:0]       event_underflow,
  input  logic [3:0][1:0]  event_bad_close,
  input  logic [3:0]       event_bad_skip,
  input  logic [3:0]       event_overflow,
  input  logic [3:0]       event_drop,
  input  logic             event_frame_start,
  output logic             cfg_enable,
  output logic [3:0]       cfg_lane_enable,
  output logic [3:0]       cfg_lane_reset,
  output logic             cfg_core_reset,
  output logic [15:0]      cfg_pic_width,
  output logic [9:0]       cfg_xmit_delay,
  output logic [15:0]      cfg_dec_delay,
  output logic [15:0]      cfg_pace_start,
  output logic [11:0]      cfg_line_total,
  output logic [11:0]      cfg_line_active,
  output logic [3:0]       cfg_drain_bits,
  output logic [19:0]      cfg_rb_size,
  output logic [19:0]      cfg_low_watermark,
  output logic [11:0]      cfg_frame_lines
);

  logic        request;
  logic        acknowledge;
  logic [9:0]  held_word;
  logic        held_write;
  logic [2:0]  held_strobe;
  logic [23:0] held_wdata;
  logic [31:0] read_data;

  csm_ahb_bridge u_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .transfer    (htrans[1]),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata[23:0]),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .request     (request),
    .held_word   (held_word),
    .held_write  (held_write),
    .held_strobe (held_strobe),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  csm_reg_file u_file (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .held_word           (held_word),
    .held_write          (held_write),
    .held_strobe         (held_strobe),
    .held_wdata          (held_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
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
