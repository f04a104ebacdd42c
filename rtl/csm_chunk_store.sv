// Chunk store of one lane, a ring over two or three SRAM banks with its write and read sides.
module csm_chunk_store #(
  parameter int DESC_ENTRIES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             word_valid,
  input  logic [2:0]       word_tag,
  input  logic [31:0]      word_data,

  input  logic             soft_reset,
  input  logic             core_reset,
  input  logic             lane_enable,
  input  logic [11:0]      line_total,

  input  logic             go_live,
  input  logic             discard_head,
  input  logic             drop,

  input  logic             grant,
  input  logic             grant_pad,
  input  logic             read_enable,
  input  logic             pps_read,
  input  logic [4:0]       pps_index,

  output logic             stored,
  output logic             frame_ready,
  output logic [3:0]       depth,
  output logic [5:0]       pps_count,
  output logic             head_valid,
  output logic             head_closed,
  output logic             head_few_words,
  output logic             head_next_frame,
  output logic [11:0]      head_line,
  output logic             full_drop,

  output logic             issue_valid,
  output logic             issue_pad,
  output logic             issue_bank,
  output logic             issue_last,
  output logic             chunk_done,
  output logic [1:0][31:0] read_word,

  output logic [1:0]       event_bad_close,   // bad chunks counted this cycle
  output logic             event_drop
);

  localparam int POINTER_WIDTH = $clog2(DESC_ENTRIES);
  localparam int CODES         = 1 << POINTER_WIDTH;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DESC_ENTRIES - 1);
  localparam logic [6:0]    LAST_WORD  = 7'd119;

  // RING LAYOUT

  // Bits 9 and up of a ring address select the bank. One PPS area follows the last slot and the
  // other takes the last 32 words of the ring.
  localparam int BANKS         = (DESC_ENTRIES > 8) ? 3 : 2;
  localparam int ADDRESS_WIDTH = (BANKS == 3) ? 11 : 10;
  localparam int BANK_WIDTH    = ADDRESS_WIDTH - 9;
  localparam int PPS_BASE      = 120 * DESC_ENTRIES;
  localparam int PPS_SPARE     = 512 * BANKS - 32;
  localparam int PPS_BANK      = PPS_BASE / 512;
  localparam logic [8:0] PPS_WORD       = 9'(PPS_BASE % 512);
  localparam logic [8:0] PPS_SPARE_WORD = 9'(PPS_SPARE % 512);
  localparam bit PPS_FITS = PPS_SPARE / 512 == PPS_BANK && PPS_BASE + 32 <= PPS_SPARE;

  // The framer takes PPS words from the second capture register, so the areas may not sit in bank 0.
  if (DESC_ENTRIES > 12 || PPS_BANK == 0 || !PPS_FITS) begin : g_bad_entries
    $error("csm_chunk_store: DESC_ENTRIES %0d has no ring layout", DESC_ENTRIES);
  end

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_A,
    PHASE_B
  } phase_t;

  function automatic logic [POINTER_WIDTH-1:0] next_of(input logic [POINTER_WIDTH-1:0] entry);
    return (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
  endfunction

  // Slot n of the ring starts at word 120 n.
  function automatic logic [ADDRESS_WIDTH-1:0] base_of(input logic [POINTER_WIDTH-1:0] entry);
    return ADDRESS_WIDTH'(entry) * ADDRESS_WIDTH'(120);
  endfunction

  function automatic logic [BANK_WIDTH-1:0] bank_of(input logic [ADDRESS_WIDTH-1:0] address);
    return address[ADDRESS_WIDTH-1:9];
  endfunction

  // TAG DECODE

  logic        in_valid;
  logic        in_slice_a;
  logic        in_slice_b;
  logic        in_pps;
  logic        in_line;
  logic        in_frame;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_slice_a <= 1'b0;
      in_slice_b <= 1'b0;
      in_pps     <= 1'b0;
      in_line    <= 1'b0;
      in_frame   <= 1'b0;
    end else begin
      in_valid   <= word_valid;
      in_slice_a <= word_valid & (word_tag == 3'd0);
      in_slice_b <= word_valid & (word_tag == 3'd1);
      in_pps     <= word_valid & (word_tag == 3'd2);
      in_line    <= word_valid & (word_tag == 3'd3);
      in_frame   <= word_valid & (word_tag == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    in_data <= word_data;
  end

  // WRITE SIDE STATE

  logic          stored_q;
  logic          pending_q;
  phase_t        phase_q;
  logic          open_q;
  logic [6:0]    words_q;
  logic [POINTER_WIDTH-1:0] current_q;
  logic [POINTER_WIDTH-1:0] next_entry_q;
  logic [11:0]   line_q;
  logic [5:0]    pps_count_q;
  logic          pps_area_q;     // area of the newest PPS
  logic          live_area_q;    // area of the live frame's PPS
  logic [5:0]    live_count_q;   // words of the live frame's PPS
  logic          ahead_q;        // a frame-start marker came after the lane went live
  logic [ADDRESS_WIDTH-1:0] address_q;
  logic [11:0]   idle_q;

  logic          stored_next;
  logic          pending_next;
  phase_t        phase_next;
  logic          open_next;
  logic [6:0]    words_next;
  logic [POINTER_WIDTH-1:0] current_next;
  logic [POINTER_WIDTH-1:0] next_entry_next;
  logic [11:0]   line_next;
  logic [5:0]    pps_count_next;
  logic          pps_area_next;
  logic          marker_now;
  logic [ADDRESS_WIDTH-1:0] address_next;

  logic          write_now;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic          close_now;
  logic          alloc_first_now;
  logic          alloc_second_now;
  logic          first_pad_now;
  logic          first_slice_b_now;
  logic [11:0]   first_line_now;
  logic          full_now;
  logic          drop_now;
  logic [1:0]    bad_now;

  logic [DESC_ENTRIES-1:0] valid;
  logic [CODES-1:0] occupied;
  logic          protect;
  logic [POINTER_WIDTH-1:0] read_entry;
  logic          free_first;
  logic          free_second;
  logic          line_incomplete;
  logic          timeout;
  logic          pad_needed;
  logic [POINTER_WIDTH-1:0] line_entry;
  logic          line_room;
  logic          live_area;

  assign free_first      = ~occupied[next_entry_q];
  assign free_second     = ~occupied[next_of(next_entry_q)];
  assign line_incomplete = stored_q & ((phase_q == PHASE_A) | ((phase_q == PHASE_B) & open_q));
  assign timeout         = line_incomplete & ~in_valid & (idle_q == line_total);
  assign pad_needed      = phase_q == PHASE_A;
  assign line_entry      = pad_needed ? next_of(next_entry_q) : next_entry_q;
  assign line_room       = pad_needed ? (free_first & (free_second | ~in_line)) : (free_first | ~in_line);

  // A new PPS goes to the area that the live frame does not read, so a read in progress keeps its words.
  assign live_area       = go_live ? pps_area_q : live_area_q;

  // WRITE DECISION

  logic line_end;
  logic no_room;
  logic flush_request;

  assign line_end      = in_frame | in_line | timeout;
  assign no_room       = stored_q & ((line_end & ~line_room) | (in_slice_b & pad_needed & ~free_first));
  assign flush_request = soft_reset | drop | ~lane_enable;

  always_comb begin
    stored_next       = stored_q;
    pending_next      = pending_q & ~go_live;
    phase_next        = phase_q;
    open_next         = open_q;
    words_next        = words_q;
    current_next      = current_q;
    next_entry_next   = next_entry_q;
    line_next         = line_q;
    pps_count_next    = pps_count_q;
    pps_area_next     = pps_area_q;
    marker_now        = 1'b0;
    address_next      = address_q;
    write_now         = 1'b0;
    write_address     = address_q;
    close_now         = 1'b0;
    alloc_first_now   = 1'b0;
    alloc_second_now  = 1'b0;
    first_pad_now     = 1'b0;
    first_slice_b_now = 1'b0;
    first_line_now    = line_q;
    full_now          = 1'b0;
    drop_now          = 1'b0;
    bad_now           = 2'd0;

    if (flush_request || no_room) begin
      // A lane reset ends the open chunk early. A drop, a disable or a full store only empty it.
      stored_next  = 1'b0;
      pending_next = 1'b0;
      phase_next   = PHASE_IDLE;
      open_next    = 1'b0;
      close_now    = open_q;
      bad_now      = {1'b0, open_q & soft_reset};
      full_now     = ~flush_request;
      drop_now     = ~flush_request & in_slice_b;
    end else if (!stored_q) begin
      if (in_frame) begin
        stored_next    = 1'b1;
        pending_next   = 1'b1;
        pps_count_next = '0;
        pps_area_next  = ~live_area;
        marker_now     = 1'b1;
      end
    end else if (line_end) begin
      // close the line, pad a missing slice B
      close_now         = open_q;
      bad_now           = {1'b0, open_q} + {1'b0, pad_needed};
      alloc_first_now   = pad_needed | in_line;
      first_pad_now     = pad_needed;
      first_slice_b_now = pad_needed;
      first_line_now    = pad_needed ? line_q : in_data[11:0];
      alloc_second_now  = pad_needed & in_line;
      open_next         = in_line;
      next_entry_next   = pad_needed ? next_of(next_entry_q) : next_entry_q;
      if (in_line) begin
        phase_next      = PHASE_A;
        words_next      = '0;
        current_next    = line_entry;
        next_entry_next = next_of(line_entry);
        line_next       = in_data[11:0];
        address_next    = base_of(line_entry);
      end else if (in_frame) begin
        phase_next      = PHASE_IDLE;
        pending_next    = 1'b1;
        pps_count_next  = '0;
        pps_area_next   = ~live_area;
        marker_now      = 1'b1;
      end else begin
        phase_next      = PHASE_B;
      end
    end else if (in_pps) begin
      if (phase_q == PHASE_IDLE && !pps_count_q[5]) begin
        write_now      = 1'b1;
        write_address  = ADDRESS_WIDTH'(pps_area_q ? PPS_SPARE : PPS_BASE)
                         + ADDRESS_WIDTH'(pps_count_q[4:0]);
        pps_count_next = pps_count_q + 6'd1;
      end else begin
        drop_now  = 1'b1;
        close_now = open_q & (words_q != '0);
        bad_now   = {1'b0, close_now};
        open_next = open_q & ~close_now;
      end
    end else if (in_slice_b && pad_needed) begin
      // slice B ends slice A
      close_now         = open_q;
      bad_now           = {1'b0, open_q};
      alloc_first_now   = 1'b1;
      first_slice_b_now = 1'b1;
      write_now         = 1'b1;
      write_address     = base_of(next_entry_q);
      address_next      = base_of(next_entry_q) + ADDRESS_WIDTH'(1);
      phase_next        = PHASE_B;
      open_next         = 1'b1;
      words_next        = 7'd1;
      current_next      = next_entry_q;
      next_entry_next   = next_of(next_entry_q);
    end else if (in_slice_a || in_slice_b) begin
      if (open_q && (in_slice_b == (phase_q == PHASE_B))) begin
        write_now    = 1'b1;
        address_next = address_q + ADDRESS_WIDTH'(1);
        words_next   = words_q + 7'd1;
        close_now    = words_q == LAST_WORD;
        open_next    = ~close_now;
      end else begin
        drop_now  = 1'b1;
        close_now = open_q;
        bad_now   = {1'b0, open_q};
        open_next = 1'b0;
      end
    end
  end

  // WRITE SIDE REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q      <= 1'b0;
      pending_q     <= 1'b0;
      phase_q       <= PHASE_IDLE;
      open_q        <= 1'b0;
      words_q       <= '0;
      current_q     <= '0;
      next_entry_q  <= '0;
      line_q        <= '0;
      pps_count_q   <= '0;
      pps_area_q    <= 1'b0;
      live_area_q   <= 1'b0;
      live_count_q  <= '0;
      ahead_q       <= 1'b0;
      address_q     <= '0;
      idle_q        <= '0;
    end else begin
      stored_q      <= stored_next;
      pending_q     <= pending_next;
      phase_q       <= phase_next;
      open_q        <= open_next;
      words_q       <= words_next;
      current_q     <= current_next;
      next_entry_q  <= next_entry_next;
      line_q        <= line_next;
      pps_count_q   <= pps_count_next;
      pps_area_q    <= pps_area_next;
      // Items stored after a frame-start marker that comes once the lane has gone live belong to
      // a later frame, however many markers follow. A marker on the edge of the start decision
      // counts, since the lane goes live with the frame before it.
      ahead_q       <= marker_now | (ahead_q & ~go_live);
      address_q     <= address_next;
      idle_q        <= (in_valid || !line_incomplete) ? '0 : idle_q + 12'd1;
      if (go_live) begin
        live_area_q  <= pps_area_q;
        live_count_q <= pps_count_q;
      end
    end
  end

  // QUEUE COMMAND AND WRITE REGISTER

  logic          command_write_q;
  logic          command_close_q;
  logic [POINTER_WIDTH-1:0] command_current_q;
  logic          command_first_q;
  logic          command_second_q;
  logic [POINTER_WIDTH-1:0] command_first_entry_q;
  logic          command_first_pad_q;
  logic          command_first_slice_b_q;
  logic [11:0]   command_first_line_q;
  logic [11:0]   command_second_line_q;
  logic          command_ahead_q;
  logic          command_marker_q;
  logic          command_flush_q;
  logic [BANKS-1:0] write_enable_q;
  logic [8:0]    write_address_q [BANKS];
  logic [31:0]   write_data_q;
  logic          full_drop_q;
  logic          event_drop_q;
  logic [1:0]    event_bad_q;
  logic          bad_second_q;

  // A line end can close two bad chunks. The second is counted on the next edge, beside the first
  // of the next word, because a backlog counted at one a cycle can grow without bound.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write_q         <= 1'b0;
      command_close_q         <= 1'b0;
      command_current_q       <= '0;
      command_first_q         <= 1'b0;
      command_second_q        <= 1'b0;
      command_first_entry_q   <= '0;
      command_first_pad_q     <= 1'b0;
      command_first_slice_b_q <= 1'b0;
      command_first_line_q    <= '0;
      command_second_line_q   <= '0;
      command_ahead_q         <= 1'b0;
      command_marker_q        <= 1'b0;
      command_flush_q         <= 1'b0;
      write_enable_q          <= '0;
      full_drop_q             <= 1'b0;
      event_drop_q            <= 1'b0;
      event_bad_q             <= '0;
      bad_second_q            <= 1'b0;
    end else begin
      command_write_q         <= write_now & ~in_pps & ~alloc_first_now;
      command_close_q         <= close_now;
      command_current_q       <= current_q;
      command_first_q         <= alloc_first_now;
      command_second_q        <= alloc_second_now;
      command_first_entry_q   <= next_entry_q;
      command_first_pad_q     <= first_pad_now;
      command_first_slice_b_q <= first_slice_b_now;
      command_first_line_q    <= first_line_now;
      command_second_line_q   <= in_data[11:0];
      command_ahead_q         <= ahead_q & ~go_live;
      command_marker_q        <= marker_now;
      command_flush_q         <= flush_request | no_room;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_enable_q[bank]  <= write_now & (bank_of(write_address) == BANK_WIDTH'(bank));
      end
      full_drop_q             <= full_now;
      event_drop_q            <= drop_now;
      event_bad_q             <= {1'b0, bad_second_q} + {1'b0, bad_now != '0};
      bad_second_q            <= bad_now == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_data_q <= in_data;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_now && bank_of(write_address) == BANK_WIDTH'(bank)) begin
        write_address_q[bank] <= write_address[8:0];
      end
    end
  end

  // DESCRIPTOR QUEUE

  // Each entry is allocated with the lane's ahead flag, and the frame start clears every entry's
  // flag, since the entries that it keeps are the live frame's. The command of the start
  // decision's own cycle is the live frame's too.

  logic [POINTER_WIDTH-1:0] head;
  logic          queue_head_valid;
  logic          queue_head_slice_b;
  logic [6:0]    queue_head_count;
  logic          queue_head_closed;
  logic          queue_head_ahead;
  logic [6:0]    read_count;
  logic          read_closed;
  logic [3:0]    lines;
  logic          release_read;

  csm_desc_queue #(
    .ENTRIES (DESC_ENTRIES)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .update_entry  (command_current_q),
    .update_write  (command_write_q),
    .update_close  (command_close_q),
    .first_entry   (command_first_entry_q),
    .second_entry  (next_of(command_first_entry_q)),
    .alloc_first   (command_first_q),
    .alloc_second  (command_second_q),
    .first_pad     (command_first_pad_q),
    .first_slice_b (command_first_slice_b_q),
    .first_line    (command_first_line_q),
    .second_line   (command_second_line_q),
    .alloc_ahead   (command_ahead_q),
    .flush         (command_flush_q),
    .release_read  (release_read),
    .read_entry    (read_entry),
    .protect       (protect),
    .discard_head  (discard_head),
    .discard_old   (go_live),
    .frame_marker  (command_marker_q),
    .valid         (valid),
    .head          (head),
    .head_valid    (queue_head_valid),
    .head_slice_b  (queue_head_slice_b),
    .head_line     (head_line),
    .head_count    (queue_head_count),
    .head_closed   (queue_head_closed),
    .head_ahead    (queue_head_ahead),
    .read_count    (read_count),
    .read_closed   (read_closed),
    .lines         (lines)
  );

  // READ SIDE

  logic          reading_q;
  logic          pad_mode_q;
  logic [POINTER_WIDTH-1:0] read_entry_q;
  logic [6:0]    read_index_q;
  logic [ADDRESS_WIDTH-1:0] read_pointer_q;
  logic [BANK_WIDTH-1:0] read_bank;
  logic          grant_store;
  logic          stored_word;
  logic          issue;
  logic          last;
  logic [BANKS-1:0] bank_enable_q;
  logic [8:0]    bank_address_q [BANKS];
  logic          issue_valid_q;
  logic          issue_pad_q;
  logic          issue_bank_q;
  logic          issue_last_q;
  logic          chunk_done_q;

  // A granted chunk keeps its slot until its last word is read, even through a flush.
  assign grant_store  = grant & ~grant_pad;
  assign protect      = (reading_q & ~pad_mode_q) | grant_store;
  assign read_entry   = reading_q ? read_entry_q : head;
  assign occupied     = CODES'(valid) | (CODES'(protect) << read_entry);

  // The read waits for the written count, so a word is never read in the cycle of its write.
  assign stored_word  = ~pad_mode_q & (read_index_q < read_count);
  assign issue        = reading_q & read_enable & (pad_mode_q | stored_word | read_closed);
  assign last         = read_index_q == LAST_WORD;
  assign release_read = issue & last & ~pad_mode_q;
  assign read_bank    = bank_of(read_pointer_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q      <= 1'b0;
      pad_mode_q     <= 1'b0;
      read_entry_q   <= '0;
      read_index_q   <= '0;
      read_pointer_q <= '0;
      bank_enable_q  <= '0;
      issue_valid_q  <= 1'b0;
      issue_pad_q    <= 1'b0;
      issue_bank_q   <= 1'b0;
      issue_last_q   <= 1'b0;
      chunk_done_q   <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enable_q[bank] <= (issue & stored_word & (read_bank == BANK_WIDTH'(bank)))
                               | (pps_read & (bank == PPS_BANK));
      end
      issue_valid_q    <= issue;
      issue_pad_q      <= ~stored_word;
      issue_bank_q     <= read_bank != '0;
      issue_last_q     <= last;
      chunk_done_q     <= issue & last;
      if (core_reset) begin
        reading_q <= 1'b0;
      end else if (grant) begin
        reading_q      <= 1'b1;
        pad_mode_q     <= grant_pad;
        read_entry_q   <= head;
        read_index_q   <= '0;
        read_pointer_q <= base_of(head);
      end else if (issue) begin
        reading_q      <= ~last;
        read_index_q   <= read_index_q + 7'd1;
        read_pointer_q <= read_pointer_q + ADDRESS_WIDTH'(stored_word);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pps_read && bank == PPS_BANK) begin
        bank_address_q[bank] <= (live_area_q ? PPS_SPARE_WORD : PPS_WORD) + 9'(pps_index);
      end else if (issue && stored_word && read_bank == BANK_WIDTH'(bank)) begin
        bank_address_q[bank] <= read_pointer_q[8:0];
      end
    end
  end

  // BANKS

  logic [BANKS-1:0][31:0] bank_data;
  logic [1:0][31:0] capture_q;

  csm_sram u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[0]),
    .write_address (write_address_q[0]),
    .write_data    (write_data_q),
    .read_enable   (bank_enable_q[0]),
    .read_address  (bank_address_q[0]),
    .read_data     (bank_data[0])
  );

  csm_sram u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[1]),
    .write_address (write_address_q[1]),
    .write_data    (write_data_q),
    .read_enable   (bank_enable_q[1]),
    .read_address  (bank_address_q[1]),
    .read_data     (bank_data[1])
  );

  // The third bank is built from the parts of csm_sram in a block of the same instance name, since
  // an instance inside a generate block would take the block's name as a prefix. It must be kept
  // in step with csm_sram.
  if (BANKS == 3) begin : u_bank2
    logic write_select;
    logic read_select;
    logic write_clock;
    logic read_clock;

    assign write_select = write_enable_q[2] & ~scan_en;
    assign read_select  = bank_enable_q[2] & ~scan_en;

    csm_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_select),
      .scan_en   (scan_en),
      .gated_clk (write_clock)
    );

    csm_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_select),
      .scan_en   (scan_en),
      .gated_clk (read_clock)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (write_clock),
      .csb0   (~write_select),
      .web0   (1'b0),
      .wmask0 (4'hF),
      .addr0  (write_address_q[2]),
      .din0   (write_data_q),
      /* verilator lint_off PINCONNECTEMPTY */
      .dout0  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .clk1   (read_clock),
      .csb1   (~read_select),
      .addr1  (bank_address_q[2]),
      .dout1  (bank_data[2])
    );

    assert property (@(posedge write_clock) disable iff (scan_en !== 1'b0)
                     !$isunknown(write_select) |-> write_select);
    assert property (@(posedge read_clock) disable iff (scan_en !== 1'b0)
                     !$isunknown(read_select) |-> read_select);
    assert property (@(negedge clk) disable iff (scan_en !== 1'b0)
                     $past(write_select) === 1'b1 |-> write_clock === 1'b1 || write_select !== 1'b1);
    assert property (@(negedge clk) disable iff (scan_en !== 1'b0)
                     $past(read_select) === 1'b1 |-> read_clock === 1'b1 || read_select !== 1'b1);
  end

  // CAPTURE

  // Capture registers sit beside the macros and load every cycle, and the framer picks the valid word.
  if (BANKS == 3) begin : g_capture
    // Banks 1 and 2 share the second capture register. Its select follows the bank 2 enable by one
    // edge, so that it matches the macro's read edge and not the address edge.
    logic bank2_read_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank2_read_q <= 1'b0;
      end else begin
        bank2_read_q <= bank_enable_q[2];
      end
    end

    always_ff @(posedge clk) begin
      capture_q[0] <= bank_data[0];
      capture_q[1] <= bank2_read_q ? bank_data[2] : bank_data[1];
    end
  end else begin : g_capture
    always_ff @(posedge clk) begin
      capture_q <= bank_data;
    end
  end

  // STATUS

  logic [3:0] depth_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_q <= '0;
    end else begin
      depth_q <= stored_q ? lines : '0;
    end
  end

  assign stored          = stored_q;
  assign frame_ready     = stored_q & pending_q & (phase_q != PHASE_IDLE) & ~soft_reset;
  assign depth           = depth_q;
  assign pps_count       = live_count_q;
  assign head_valid      = queue_head_valid;
  assign head_closed     = queue_head_valid & queue_head_closed;
  assign head_few_words  = queue_head_valid & queue_head_slice_b & (queue_head_count <= 7'd3);
  // A PPS takes no entry, so with the queue empty the store's own flag tells whether what it
  // holds is a later frame's. An allocation in flight is left out, because the pad of a missing
  // slice B that a frame-start marker allocates belongs to the frame in progress.
  assign head_next_frame = queue_head_valid ? queue_head_ahead
                                            : (ahead_q & ~command_first_q & ~command_second_q);
  assign full_drop       = full_drop_q;
  assign issue_valid     = issue_valid_q;
  assign issue_pad       = issue_pad_q;
  assign issue_bank      = issue_bank_q;
  assign issue_last      = issue_last_q;
  assign chunk_done      = chunk_done_q;
  assign read_word       = capture_q;
  assign event_bad_close = event_bad_q;
  assign event_drop      = event_drop_q;

  // INVARIANTS

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !reading_q || pad_mode_q || read_closed || read_index_q <= read_count);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !alloc_first_now || !occupied[next_entry_q]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pps_read && issue));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bad_now <= 2'd2);

  // A grant follows the head flags by one edge, on which a lane reset or a full-store drop may
  // clear the head entry. The grant still reads the entry that the pacer saw, and protects it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !grant_store || ($past(queue_head_valid) && head == $past(head)
                     && (queue_head_valid || $past(command_flush_q))));

  // Slot pointers stay below DESC_ENTRIES, which matters when it is not a power of two.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    int'(head) < DESC_ENTRIES && int'(read_entry_q) < DESC_ENTRIES
    && int'(next_entry_q) < DESC_ENTRIES && int'(current_q) < DESC_ENTRIES);

  // BANK INVARIANTS

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !write_now || int'(bank_of(write_address)) < BANKS);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(issue && stored_word) || int'(read_bank) < BANKS);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (bank_enable_q & (bank_enable_q - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(pps_read) || bank_enable_q == (BANKS'(1) << PPS_BANK));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !write_now || in_pps || int'(write_address) < PPS_BASE);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !write_now || !in_pps || pps_area_q != live_area_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(issue && stored_word) || int'(read_pointer_q) < PPS_BASE);

endmodule
