// Core-side register file with error flags, counters and frame shadows of the configuration.
module csm_reg_file (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             request,          // hclk domain
  input  logic [9:0]       held_word,        // hclk domain, stable while request or acknowledge is high
  input  logic             held_write,
  input  logic [2:0]       held_strobe,      // no register has bits above 23
  input  logic [23:0]      held_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  input  logic [3:0]       status_live,
  input  logic [3:0]       status_stored,
  input  logic             status_frame_active,
  input  logic [11:0]      status_line,
  input  logic [7:0][19:0] status_fullness,
  input  logic [3:0]       event_skew,
  input  logic [3:1]       event_pps_mismatch,
  input  logic [7:0]       event_underflow,
  input  logic [3:0][1:0]  event_bad_close,   // 0 to 2 a cycle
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

  localparam logic [31:0] ID_VALUE         = 32'h4353_4D32;   // revision 1.2
  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CTRL        = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_ERROR       = 10'h003;
  localparam int          WORD_CONFIG      = 4;
  localparam logic [9:0]  WORD_FRAME_COUNT = 10'h010;
  localparam logic [7:0]  QUAD_DROP_COUNT  = 8'h05;    // words 0x014 to 0x017
  localparam logic [7:0]  QUAD_BAD_COUNT   = 8'h06;    // words 0x018 to 0x01B
  localparam logic [6:0]  OCTET_FULLNESS   = 7'h04;    // words 0x020 to 0x027

  // CONFIGURATION REGISTERS AT WORDS 0x004 TO 0x00D
  localparam int          CONFIG_COUNT = 10;
  localparam int          CONFIG_WIDTH [CONFIG_COUNT] = '{16, 10, 16, 16, 12, 12, 4, 20, 20, 12};
  localparam logic [19:0] CONFIG_RESET [CONFIG_COUNT] = '{20'd3840, 20'd512, 20'd1024, 20'd4096, 20'd2000,
                                                          20'd1920, 20'd2, 20'd32768, 20'd4096, 20'd720};

  // HANDSHAKE

  logic        request_sync;
  logic        take;
  logic        access_valid_q;
  logic        acknowledge_q;
  logic [9:0]  access_word;
  logic        access_write;
  logic [2:0]  access_strobe;
  logic [23:0] access_wdata;

  csm_sync #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = request_sync & ~acknowledge_q & ~access_valid_q;

  csm_reg_field #(.WIDTH(38)) u_access (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_enable (take),
    .scan_en      (scan_en),
    .d            ({held_word, held_write, held_strobe, held_wdata}),
    .q            ({access_word, access_write, access_strobe, access_wdata})
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid_q <= 1'b0;
      acknowledge_q  <= 1'b0;
    end else begin
      access_valid_q <= take;
      acknowledge_q  <= access_valid_q | (acknowledge_q & request_sync);
    end
  end

  assign acknowledge = acknowledge_q;

  // DECODE

  logic        write_access;

  assign write_access = access_valid_q & access_write;

  // CONTROL

  logic [4:0] control_low;    // lane_enable, enable
  logic [4:0] control_high;   // core_reset, lane_reset

  csm_reg_field #(.WIDTH(5), .RESET(5'b11110)) u_control_low (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_enable (write_access & (access_word == WORD_CTRL) & access_strobe[0]),
    .scan_en      (scan_en),
    .d            ({access_wdata[7:4], access_wdata[0]}),
    .q            (control_low)
  );

  csm_reg_field #(.WIDTH(5)) u_control_high (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_enable (write_access & (access_word == WORD_CTRL) & access_strobe[1]),
    .scan_en      (scan_en),
    .d            (access_wdata[12:8]),
    .q            (control_high)
  );

  assign cfg_lane_reset = control_high[3:0];
  assign cfg_core_reset = control_high[4];

  // CONFIGURATION

  logic [19:0] config_value [16];   // indexed by word address, zero outside 0x004 to 0x00D

  for (genvar word = 0; word < 16; word++) begin : g_config_unused
    if (word < WORD_CONFIG || word >= WORD_CONFIG + CONFIG_COUNT) begin : g_zero
      assign config_value[word] = '0;
    end
  end

  for (genvar index = 0; index < CONFIG_COUNT; index++) begin : g_config
    localparam int WIDTH = CONFIG_WIDTH[index];
    localparam int WORD  = WORD_CONFIG + index;

    logic select;

    assign select = write_access & (access_word == 10'(WORD));

    for (genvar lane = 0; lane * 8 < WIDTH; lane++) begin : g_byte
      localparam int BITS = (WIDTH - lane * 8 > 8) ? 8 : WIDTH - lane * 8;

      csm_reg_field #(.WIDTH(BITS), .RESET(CONFIG_RESET[index][lane * 8 +: BITS])) u_field (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .write_enable (select & access_strobe[lane]),
        .scan_en      (scan_en),
        .d            (access_wdata[lane * 8 +: BITS]),
        .q            (config_value[WORD][lane * 8 +: BITS])
      );
    end

    if (WIDTH < 20) begin : g_pad
      assign config_value[WORD][19:WIDTH] = '0;
    end
  end

  // FRAME SHADOWS

  csm_reg_field #(
    .WIDTH (143),
    .RESET ({5'b11110, CONFIG_RESET[0][15:0], CONFIG_RESET[1][9:0], CONFIG_RESET[2][15:0], CONFIG_RESET[3][15:0],
             CONFIG_RESET[4][11:0], CONFIG_RESET[5][11:0], CONFIG_RESET[6][3:0], CONFIG_RESET[7], CONFIG_RESET[8],
             CONFIG_RESET[9][11:0]})
  ) u_shadow (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_enable (~status_frame_active),
    .scan_en      (scan_en),
    .d            ({control_low, config_value[4][15:0], config_value[5][9:0], config_value[6][15:0],
                    config_value[7][15:0], config_value[8][11:0], config_value[9][11:0], config_value[10][3:0],
                    config_value[11], config_value[12], config_value[13][11:0]}),
    .q            ({cfg_lane_enable, cfg_enable, cfg_pic_width, cfg_xmit_delay, cfg_dec_delay, cfg_pace_start,
                    cfg_line_total, cfg_line_active, cfg_drain_bits, cfg_rb_size, cfg_low_watermark,
                    cfg_frame_lines})
  );

  // ERROR FLAGS

  logic [22:0] error_q;
  logic [22:0] error_clear;
  logic [3:0]  event_bad_chunk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_bad_chunk
    assign event_bad_chunk[lane] = event_bad_close[lane] != '0;
  end

  // A new event wins over a clear of the same bit in the same cycle.
  assign error_clear = {access_wdata[23:16] & {8{access_strobe[2]}},
                        access_wdata[15:8] & {8{access_strobe[1]}},
                        access_wdata[7:5] & {3{access_strobe[0]}},
                        access_wdata[3:0] & {4{access_strobe[0]}}}
                     & {23{write_access & (access_word == WORD_ERROR)}};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= {event_overflow, event_bad_chunk, event_underflow, event_pps_mismatch, event_skew}
               | (error_q & ~error_clear);
    end
  end

  // WORD DROP FLAG
  // ERROR bit 4 has a register of its own, so the flags of revision 1.1 keep their names.

  logic word_drop_q;
  logic word_drop_clear;

  assign word_drop_clear = access_wdata[4] & access_strobe[0] & write_access & (access_word == WORD_ERROR);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_drop_q <= 1'b0;
    end else begin
      word_drop_q <= (|event_drop) | (word_drop_q & ~word_drop_clear);
    end
  end

  // COUNTERS

  logic [15:0] frame_count_q;
  logic [15:0] drop_count_q [4];
  logic [15:0] bad_count_q [4];
  logic        frame_count_clear;
  logic [3:0]  drop_count_clear;
  logic [3:0]  bad_count_clear;

  // A clear wins over an event in the same cycle, and that event is not counted.
  assign frame_count_clear = write_access & (access_word == WORD_FRAME_COUNT);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count_q <= '0;
    end else if (frame_count_clear) begin
      frame_count_q <= '0;
    end else if (event_frame_start & ~&frame_count_q) begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_count
    logic [1:0]  bad_increment;
    logic [16:0] bad_sum;

    assign drop_count_clear[lane] = write_access & (access_word == {QUAD_DROP_COUNT, 2'(lane)});
    assign bad_count_clear[lane]  = write_access & (access_word == {QUAD_BAD_COUNT, 2'(lane)});
    assign bad_increment          = event_bad_close[lane] + {1'b0, event_bad_skip[lane]};
    assign bad_sum                = {1'b0, bad_count_q[lane]} + {15'd0, bad_increment};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        drop_count_q[lane] <= '0;
      end else if (drop_count_clear[lane]) begin
        drop_count_q[lane] <= '0;
      end else if (event_drop[lane] & ~&drop_count_q[lane]) begin
        drop_count_q[lane] <= drop_count_q[lane] + 16'd1;
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bad_count_q[lane] <= '0;
      end else if (bad_count_clear[lane]) begin
        bad_count_q[lane] <= '0;
      end else begin
        bad_count_q[lane] <= bad_sum[16] ? 16'hFFFF : bad_sum[15:0];
      end
    end
  end

  // READ DATA

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (access_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (access_word == WORD_CTRL) begin
      read_value[12:8] = control_high;
      read_value[7:4]  = control_low[4:1];
      read_value[0]    = control_low[0];
    end else if (access_word == WORD_STATUS) begin
      read_value = {4'd0, status_line, 7'd0, status_frame_active, status_stored, status_live};
    end else if (access_word == WORD_ERROR) begin
      read_value = {8'd0, error_q[22:4], word_drop_q, error_q[3:0]};
    end else if (access_word[9:4] == 6'd0) begin
      read_value = {12'd0, config_value[access_word[3:0]]};
    end else if (access_word == WORD_FRAME_COUNT) begin
      read_value = {16'd0, frame_count_q};
    end else if (access_word[9:2] == QUAD_DROP_COUNT) begin
      read_value = {16'd0, drop_count_q[access_word[1:0]]};
    end else if (access_word[9:2] == QUAD_BAD_COUNT) begin
      read_value = {16'd0, bad_count_q[access_word[1:0]]};
    end else if (access_word[9:3] == OCTET_FULLNESS) begin
      read_value = {12'd0, status_fullness[access_word[2:0]]};
    end
  end

  logic read_clk;

  csm_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (access_valid_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Not reset: a core reset can fall between the acknowledge and the bridge sampling this register.
  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // INVARIANTS
  // An event sets its ERROR bit on the next edge, also in the cycle of a W1C clear of that bit, and
  // a clear with no event clears it. The clear is taken from the write itself.
  for (genvar flag = 0; flag < 24; flag++) begin : g_error_rules
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
                     ({event_overflow, event_bad_chunk, event_underflow, event_pps_mismatch, |event_drop,
                       event_skew} >> flag) & 24'd1
                     |=> ({error_q[22:4], word_drop_q, error_q[3:0]} >> flag) & 24'd1);

    assert property (@(posedge core_clk) disable iff (!core_rst_n)
                     write_access && access_word == WORD_ERROR && access_strobe[flag / 8] && access_wdata[flag]
                     && !(({event_overflow, event_bad_chunk, event_underflow, event_pps_mismatch, |event_drop,
                           event_skew} >> flag) & 24'd1)
                     |=> !(({error_q[22:4], word_drop_q, error_q[3:0]} >> flag) & 24'd1));
  end

endmodule
