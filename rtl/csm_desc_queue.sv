// Descriptor queue of one chunk store, with one entry for each chunk slot.
module csm_desc_queue #(
  parameter int ENTRIES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [$clog2(ENTRIES)-1:0] update_entry,
  input  logic                       update_write,
  input  logic                       update_close,
  input  logic [$clog2(ENTRIES)-1:0] first_entry,
  input  logic [$clog2(ENTRIES)-1:0] second_entry,
  input  logic                       alloc_first,
  input  logic                       alloc_second,
  input  logic                       first_pad,
  input  logic                       first_slice_b,
  input  logic [11:0]                first_line,
  input  logic [11:0]                second_line,
  input  logic                       alloc_ahead,
  input  logic                       flush,

  input  logic                       release_read,
  input  logic [$clog2(ENTRIES)-1:0] read_entry,
  input  logic                       protect,
  input  logic                       discard_head,
  input  logic                       discard_old,
  input  logic                       frame_marker,

  output logic [ENTRIES-1:0]         valid,
  output logic [$clog2(ENTRIES)-1:0] head,
  output logic                       head_valid,
  output logic                       head_slice_b,
  output logic [11:0]                head_line,
  output logic [6:0]                 head_count,
  output logic                       head_closed,
  output logic                       head_ahead,
  output logic [6:0]                 read_count,
  output logic                       read_closed,
  output logic [3:0]                 lines
);

  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int CODES         = 1 << POINTER_WIDTH;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] old_q;
  logic [ENTRIES-1:0] ahead_q;
  logic [CODES-1:0]   valid_code;
  logic [CODES-1:0]   slice_b;
  logic [CODES-1:0]   closed;
  logic [CODES-1:0]   ahead;
  logic [11:0]        line   [CODES];
  logic [6:0]         count  [CODES];
  logic [POINTER_WIDTH-1:0]      head_q;
  logic               line_open_q;

  // ENTRIES

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic first_here;
    logic second_here;
    logic update_here;
    logic entry_clk;
    logic kept;
    logic released;

    assign first_here  = alloc_first & (first_entry == index);
    assign second_here = alloc_second & (second_entry == index);
    assign update_here = (update_entry == index) & (update_write | update_close);

    csm_clock_gate u_gate (
      .clk       (clk),
      .enable    (first_here | second_here | update_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic        slice_b_q;
    logic        closed_q;
    logic [11:0] line_q;
    logic [6:0]  count_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_b_q <= 1'b0;
        closed_q  <= 1'b0;
        line_q    <= '0;
        count_q   <= '0;
      end else if (first_here) begin
        slice_b_q <= first_slice_b;
        closed_q  <= first_pad;
        line_q    <= first_line;
        count_q   <= {6'd0, first_slice_b & ~first_pad};
      end else if (second_here) begin
        slice_b_q <= 1'b0;
        closed_q  <= 1'b0;
        line_q    <= second_line;
        count_q   <= '0;
      end else begin
        closed_q  <= closed_q | update_close;
        count_q   <= count_q + {6'd0, update_write};
      end
    end

    assign slice_b[index] = slice_b_q;
    assign closed[index]  = closed_q;
    assign ahead[index]   = ahead_q[index];
    assign line[index]    = line_q;
    assign count[index]   = count_q;

    // A flush spares only the chunk that the read side still owns.
    assign released = release_read & (read_entry == index);
    assign kept     = protect & (read_entry == index) & ~released;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[index] <= 1'b0;
      end else if (flush) begin
        valid_q[index] <= valid_q[index] & kept;
      end else begin
        valid_q[index] <= (valid_q[index]
                           & ~released
                           & ~(discard_head & (head_q == index))
                           & ~(discard_old & old_q[index]))
                          | first_here | second_here;
      end
    end

    // A frame-start marker marks every entry as old, those allocated with its own command too,
    // and the frame start then discards them.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        old_q[index] <= 1'b0;
      end else if (frame_marker) begin
        old_q[index] <= 1'b1;
      end else if (first_here || second_here) begin
        old_q[index] <= 1'b0;
      end
    end

    // The ahead flag tells a live lane's later frames from its own. The frame start clears it,
    // the entry allocated on its edge included.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_q[index] <= 1'b0;
      end else if (discard_old) begin
        ahead_q[index] <= 1'b0;
      end else if (first_here || second_here) begin
        ahead_q[index] <= alloc_ahead;
      end
    end
  end

  // Pointer values past the last entry read as an empty entry, so that no read is undefined
  // when ENTRIES is not a power of two.
  for (genvar index = ENTRIES; index < CODES; index++) begin : g_spare
    assign slice_b[index] = 1'b0;
    assign closed[index]  = 1'b0;
    assign ahead[index]   = 1'b0;
    assign line[index]    = '0;
    assign count[index]   = '0;
  end

  assign valid_code = CODES'(valid_q);

  // HEAD

  // Valid entries always form one run ending at the newest, so the head steps over emptied
  // entries while any entry is valid. Comparing with the tail instead would stall a full ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (!valid_code[head_q] && (|valid_q)) begin
      head_q <= (head_q == LAST_ENTRY) ? '0 : head_q + 1'b1;
    end
  end

  // LINES HELD

  // A line counts from its slice A allocation until its slice B entry leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open_q <= 1'b0;
    end else if (flush) begin
      line_open_q <= 1'b0;
    end else if (alloc_second) begin
      line_open_q <= 1'b1;
    end else if (alloc_first) begin
      line_open_q <= ~first_slice_b;
    end
  end

  always_comb begin
    lines = {3'd0, line_open_q};
    for (int index = 0; index < ENTRIES; index++) begin
      lines = lines + {3'd0, valid_q[index] & slice_b[index]};
    end
  end

  // OUTPUTS

  assign valid        = valid_q;
  assign head         = head_q;
  assign head_valid   = valid_code[head_q];
  assign head_slice_b = slice_b[head_q];
  assign head_line    = line[head_q];
  assign head_count   = count[head_q];
  assign head_closed  = closed[head_q];
  assign head_ahead   = ahead[head_q];
  assign read_count   = count[read_entry];
  assign read_closed  = closed[read_entry];

endmodule
