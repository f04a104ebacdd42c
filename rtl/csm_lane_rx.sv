// Lane receiver with marker detection, 16-to-32 packing and an elastic buffer into the core clock.
module csm_lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] lane_data,
  input  logic [1:0]  lane_ctrl,
  input  logic        lane_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        soft_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        word_valid,
  output logic [2:0]  word_tag,
  output logic [31:0] word_data,
  output logic        overflow,
  output logic        lane_in_reset
);

  localparam logic [1:0] CTRL_MARKER     = 2'd3;
  localparam logic [2:0] TAG_LINE_START  = 3'd3;
  localparam logic [2:0] TAG_FRAME_START = 3'd4;
  localparam int         ENTRIES         = 8;

  typedef struct packed {
    logic        lost;   // a word was dropped on a full buffer just before this one
    logic [2:0]  tag;
    logic [31:0] data;
  } entry_t;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  // BUFFER RESET

  logic soft_reset_q;
  logic read_reset_request_n;
  logic read_rst_n;
  logic write_reset_request_n;
  logic write_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_reset_q <= 1'b0;
    end else begin
      soft_reset_q <= soft_reset;
    end
  end

  // The soft reset comes from a scan flop, so it is masked in test mode to keep shifting chains out of reset.
  assign read_reset_request_n = core_rst_n & lane_rst_n & (test_mode | ~soft_reset_q);

  csm_reset_sync u_read_reset_sync (
    .clk       (core_clk),
    .rst_n     (read_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // The write end follows the read end into reset and leaves it two lane edges after the read end.
  assign write_reset_request_n = lane_rst_n & read_rst_n;

  csm_reset_sync u_write_reset_sync (
    .clk       (lane_clk),
    .rst_n     (write_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  // LANE INPUTS
  // The pins feed the packing logic directly, so that a word is in the buffer on the lane edge that
  // takes its last half: a lane clock that stops right after a word loses nothing already sent.
  // The buffer entries and the half-word register are the capture flops at the pins.

  // PACKING

  logic        pend_valid_q;
  logic        held_valid_q;
  logic [1:0]  last_kind_q;
  logic [15:0] last_data_q;
  logic        in_marker;
  logic        in_half;
  logic        pair;
  logic        flush;
  logic        marker_direct;
  logic        marker_out;
  logic [15:0] marker_half;
  logic        word_ready;
  logic        lost_pending_q;
  entry_t      word_next;

  assign in_marker     = lane_valid & (lane_ctrl == CTRL_MARKER);
  assign in_half       = lane_valid & (lane_ctrl != CTRL_MARKER);
  assign pair          = in_half & pend_valid_q & (last_kind_q == lane_ctrl);
  assign flush         = lane_valid & pend_valid_q & ~pair;
  assign marker_direct = in_marker & ~pend_valid_q;
  assign marker_out    = held_valid_q | marker_direct;
  assign marker_half   = held_valid_q ? last_data_q : lane_data;
  assign word_ready    = marker_out | flush | pair;

  // A marker that ends a pairing leaves one cycle after the flushed half-word.
  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pend_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      if (lane_valid) begin
        pend_valid_q <= in_half & ~pair;
      end
      held_valid_q <= in_marker & (pend_valid_q | held_valid_q);
    end
  end

  // Pending half-word and held marker share one register, since they never wait together.
  always_ff @(posedge lane_clk) begin
    if (lane_valid) begin
      last_kind_q <= lane_ctrl;
      last_data_q <= lane_data;
    end
  end

  always_comb begin
    word_next.lost = lost_pending_q;
    if (marker_out) begin
      word_next.tag  = marker_half[15] ? TAG_FRAME_START : TAG_LINE_START;
      word_next.data = {16'h0000, marker_half};
    end else begin
      word_next.tag  = {1'b0, last_kind_q};
      word_next.data = {last_data_q, pair ? lane_data : 16'h0000};
    end
  end

  // BUFFER WRITE

  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [3:0] write_binary;
  logic [3:0] read_pointer_lane;
  logic       full;
  logic       write;

  csm_sync #(.WIDTH(4)) u_rptr_sync (
    .clk   (lane_clk),
    .rst_n (write_rst_n),
    .d     (read_pointer_q),
    .q     (read_pointer_lane)
  );

  assign write_binary = gray_to_binary(write_pointer_q);
  assign full         = write_pointer_q == {~read_pointer_lane[3:2], read_pointer_lane[1:0]};
  assign write        = word_ready & ~full;

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      lost_pending_q  <= 1'b0;
    end else if (write) begin
      write_pointer_q <= binary_to_gray(write_binary + 4'd1);
      lost_pending_q  <= 1'b0;
    end else if (word_ready) begin
      lost_pending_q  <= 1'b1;
    end
  end

  // BUFFER ENTRIES

  entry_t entries [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    csm_clock_gate u_gate (
      .clk       (lane_clk),
      .enable    (write & (write_binary[2:0] == index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // Entries are read only after they are written, so they need no reset.
    always_ff @(posedge entry_clk) begin
      entry_q <= word_next;
    end

    assign entries[index] = entry_q;
  end

  // BUFFER READ

  logic [3:0]  write_pointer_core;
  logic [3:0]  read_binary;
  logic        read;
  entry_t      read_entry;
  logic        read_frame_start;
  logic        word_valid_q;
  logic [2:0]  word_tag_q;
  logic [31:0] word_data_q;
  logic        overflow_q;
  logic        seen_frame_q;

  csm_sync #(.WIDTH(4)) u_wptr_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_pointer_q),
    .q     (write_pointer_core)
  );

  assign read_binary      = gray_to_binary(read_pointer_q);
  assign read             = read_pointer_q != write_pointer_core;
  assign read_entry       = entries[read_binary[2:0]];
  assign read_frame_start = read_entry.tag == TAG_FRAME_START;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      word_valid_q   <= 1'b0;
      word_tag_q     <= '0;
      overflow_q     <= 1'b0;
      seen_frame_q   <= 1'b0;
    end else begin
      word_valid_q <= read & (read_frame_start | seen_frame_q);
      overflow_q   <= read & read_entry.lost;
      if (read) begin
        read_pointer_q <= binary_to_gray(read_binary + 4'd1);
        word_tag_q     <= read_entry.tag;
        seen_frame_q   <= seen_frame_q | read_frame_start;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      word_data_q <= read_entry.data;
    end
  end

  assign word_valid    = word_valid_q;
  assign word_tag      = word_tag_q;
  assign word_data     = word_data_q;
  assign overflow      = overflow_q;
  assign lane_in_reset = ~seen_frame_q;

  // INVARIANTS

  assert property (@(posedge lane_clk) disable iff (write_rst_n !== 1'b1)
                  !(pend_valid_q && held_valid_q));

endmodule
