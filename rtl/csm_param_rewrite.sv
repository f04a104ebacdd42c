// PPS reader that rewrites lane 0's fields and compares lanes 1 to 3 with it.
module csm_param_rewrite (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_reset,

  input  logic             pps_start,
  input  logic             credit,
  input  logic [3:0]       live,
  input  logic [3:0][5:0]  pps_count,
  input  logic [15:0]      pic_width,
  input  logic [9:0]       xmit_delay,
  input  logic [15:0]      dec_delay,
  input  logic [3:0][31:0] pps_data,

  output logic [3:0]       pps_read,
  output logic [4:0]       pps_index,
  output logic             pps_first,
  output logic             pps_done,
  output logic             issue_valid,
  output logic             issue_first,
  output logic             issue_last,
  output logic [31:0]      pps_word,
  output logic [3:1]       event_pps_mismatch
);

  localparam logic [4:0] WORD_PIC_WIDTH = 5'd2;
  localparam logic [4:0] WORD_DELAYS    = 5'd4;

  // READ SEQUENCE

  logic       active_q;
  logic [4:0] index_q;
  logic       done_q;
  logic       issue;

  assign issue = active_q & credit;

  // A lane sends zero words past the end of a short PPS, so those words are not read.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pps_read[lane] = issue & live[lane] & ({1'b0, index_q} < pps_count[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      index_q  <= '0;
      done_q   <= 1'b0;
    end else if (core_reset) begin
      active_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      done_q <= issue & (&index_q);
      if (pps_start) begin
        active_q <= 1'b1;
        index_q  <= '0;
      end else if (issue) begin
        active_q <= ~&index_q;
        index_q  <= index_q + 5'd1;
      end
    end
  end

  // WORD PIPELINE

  // Stages 4 to 6 follow the store's read address, macro and capture registers.
  logic       valid_q   [3];
  logic [4:0] word_q    [3];
  logic [3:0] present_q [3];
  logic       first_q;
  logic       last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '{default: '0};
      word_q    <= '{default: '0};
      present_q <= '{default: '0};
      first_q   <= 1'b0;
      last_q    <= 1'b0;
    end else begin
      valid_q[0]   <= issue;
      word_q[0]    <= index_q;
      present_q[0] <= pps_read;
      first_q      <= issue & (index_q == '0);
      last_q       <= issue & (&index_q);
      for (int stage = 1; stage < 3; stage++) begin
        valid_q[stage]   <= valid_q[stage - 1];
        word_q[stage]    <= word_q[stage - 1];
        present_q[stage] <= present_q[stage - 1];
      end
    end
  end

  // SUBSTITUTION AND COMPARE

  logic [3:0][31:0] original;
  logic [3:1]       mismatch_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      original[lane] = present_q[2][lane] ? pps_data[lane] : 32'd0;
    end
    pps_word = original[0];
    if (word_q[2] == WORD_PIC_WIDTH) begin
      pps_word[31:16] = pic_width;
    end
    if (word_q[2] == WORD_DELAYS) begin
      pps_word = {6'd0, xmit_delay, dec_delay};
    end
  end

  // Lanes are compared only with a live lane 0, since a PPS of zeros stands in for a missing one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else begin
      for (int lane = 1; lane < 4; lane++) begin
        mismatch_q[lane] <= valid_q[2] & live[0] & live[lane] & (original[lane] != original[0]);
      end
    end
  end

  // OUTPUTS

  assign pps_index          = index_q;
  assign pps_first          = issue & (index_q == '0);
  assign pps_done           = done_q;
  assign issue_valid        = valid_q[0];
  assign issue_first        = first_q;
  assign issue_last         = last_q;
  assign event_pps_mismatch = mismatch_q;

endmodule
