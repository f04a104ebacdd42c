// Output framer with the word select, the output FIFO and the valid/ready output register.
module csm_out_framer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_reset,

  input  logic [3:0]            issue_valid,
  input  logic [3:0]            issue_pad,
  input  logic [3:0]            issue_bank,
  input  logic [3:0]            issue_last,
  input  logic                  last_slice,
  input  logic                  pps_valid,
  input  logic                  pps_first,
  input  logic                  pps_last,

  input  logic [3:0][1:0][31:0] read_word,
  input  logic [31:0]           pps_word,

  output logic                  credit,

  output logic [31:0]           out_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_sof,
  output logic                  out_eol
);

  localparam int         DEPTH   = 4;
  localparam logic [2:0] PENDING = 3'd3;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       pps;
    logic [1:0] lane;
    logic       bank;
    logic       sof;
    logic       eol;
  } select_t;

  typedef struct packed {
    logic [31:0] data;
    logic        sof;
    logic        eol;
  } word_t;

  // SELECT PIPELINE

  select_t    select_issue;
  select_t    select_q [2];
  logic [1:0] lane;

  always_comb begin
    lane = '0;
    for (int index = 0; index < 4; index++) begin
      if (issue_valid[index]) begin
        lane = 2'(index);
      end
    end
    select_issue.valid = (|issue_valid) | pps_valid;
    select_issue.zero  = (|issue_valid) & issue_pad[lane];
    select_issue.pps   = pps_valid;
    select_issue.lane  = lane;
    select_issue.bank  = issue_bank[lane];
    select_issue.sof   = pps_first;
    select_issue.eol   = pps_last | ((|issue_valid) & issue_last[lane] & last_slice);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '{default: '0};
    end else begin
      select_q[0] <= select_issue;
      select_q[1] <= select_q[0];
      if (core_reset) begin
        select_q[0].valid <= 1'b0;
        select_q[1].valid <= 1'b0;
      end
    end
  end

  word_t incoming;

  always_comb begin
    if (select_q[1].zero) begin
      incoming.data = '0;
    end else if (select_q[1].pps) begin
      incoming.data = pps_word;
    end else begin
      incoming.data = read_word[select_q[1].lane][select_q[1].bank];
    end
    incoming.sof = select_q[1].sof;
    incoming.eol = select_q[1].eol;
  end

  // OUTPUT FIFO AND REGISTER

  word_t      fifo [DEPTH];
  logic [1:0] fifo_head_q;
  logic [1:0] fifo_tail_q;
  logic [2:0] fifo_count_q;
  logic       fifo_empty;
  logic       load;
  logic       pop;
  logic       push;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_sof_q;
  logic        out_eol_q;

  // out_ready arrives late, so it reaches only the load enable, the pop and the counts.
  assign fifo_empty = fifo_count_q == '0;
  assign load       = ~out_valid_q | out_ready;
  assign pop        = load & ~fifo_empty;
  assign push       = select_q[1].valid & ~(load & fifo_empty);

  always_ff @(posedge clk) begin
    if (select_q[1].valid) begin
      fifo[fifo_tail_q] <= incoming;
    end
    if (load) begin
      out_data_q <= fifo_empty ? incoming.data : fifo[fifo_head_q].data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
      out_valid_q  <= 1'b0;
      out_sof_q    <= 1'b0;
      out_eol_q    <= 1'b0;
    end else if (core_reset) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
      out_valid_q  <= 1'b0;
    end else begin
      fifo_head_q  <= fifo_head_q + {1'b0, pop};
      fifo_tail_q  <= fifo_tail_q + {1'b0, push};
      fifo_count_q <= fifo_count_q + {2'd0, push} - {2'd0, pop};
      if (load) begin
        out_valid_q <= ~fifo_empty | select_q[1].valid;
        out_sof_q   <= fifo_empty ? incoming.sof : fifo[fifo_head_q].sof;
        out_eol_q   <= fifo_empty ? incoming.eol : fifo[fifo_head_q].eol;
      end
    end
  end

  // CREDIT

  // Pending counts words from the cycle after their issue flag until they are taken. The credit
  // assumes an issue in the current cycle, so the FIFO and the output register never overflow.
  logic [2:0] pending_q;
  logic [2:0] pending_next;
  logic       credit_q;

  assign pending_next = pending_q + {2'd0, select_issue.valid} - {2'd0, out_valid_q & out_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      credit_q  <= 1'b0;
    end else if (core_reset) begin
      pending_q <= '0;
      credit_q  <= 1'b0;
    end else begin
      pending_q <= pending_next;
      credit_q  <= pending_next <= PENDING;
    end
  end

  // OUTPUTS

  assign credit    = credit_q;
  assign out_data  = out_data_q;
  assign out_valid = out_valid_q;
  assign out_sof   = out_sof_q;
  assign out_eol   = out_eol_q;

  // INVARIANTS

  logic [4:0] issuers;

  assign issuers = {issue_valid, pps_valid};

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (issuers & (issuers - 5'd1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !push || fifo_count_q < 3'(DEPTH));

endmodule
