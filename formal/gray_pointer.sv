// Proof harness for the Gray coding of one lane receiver's elastic buffer pointers.
module gray_pointer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] lane_data,
  input  logic [1:0]  lane_ctrl,
  input  logic        lane_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        soft_reset,
  input  logic        test_mode,
  input  logic        scan_en
);

  csm_lane_rx u_rx (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .lane_data     (lane_data),
    .lane_ctrl     (lane_ctrl),
    .lane_valid    (lane_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .soft_reset    (soft_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .word_valid    (),
    .word_tag      (),
    .word_data     (),
    .overflow      (),
    .lane_in_reset ()
  );

  // MODE
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // POINTERS
  // Each pointer is compared with its value before the last edge of its own clock. The copy is reset
  // with the pointer, because a reset clears the pointer and its synchronizer at once.

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] write_before_q;
  logic [3:0] read_before_q;
  logic       write_reset_seen_q = 1'b0;
  logic       read_reset_seen_q = 1'b0;

  assign write_pointer = u_rx.write_pointer_q;
  assign read_pointer  = u_rx.read_pointer_q;

  always_ff @(posedge lane_clk or negedge u_rx.write_rst_n) begin
    if (!u_rx.write_rst_n) begin
      write_before_q <= '0;
    end else begin
      write_before_q <= write_pointer;
    end
  end

  always_ff @(posedge core_clk or negedge u_rx.read_rst_n) begin
    if (!u_rx.read_rst_n) begin
      read_before_q <= '0;
    end else begin
      read_before_q <= read_pointer;
    end
  end

  // The checks start once each end has been in reset on an edge of its clock, which every release
  // by its synchronizer needs.
  always_ff @(posedge lane_clk) begin
    if (!u_rx.write_rst_n) begin
      write_reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!u_rx.read_rst_n) begin
      read_reset_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (write_reset_seen_q) begin
      write_gray: assert ($countones(write_pointer ^ write_before_q) <= 1);
    end
    if (read_reset_seen_q) begin
      read_gray: assert ($countones(read_pointer ^ read_before_q) <= 1);
    end
  end

  always_comb begin
    cover (write_reset_seen_q && write_pointer == 4'b0010 && u_rx.write_rst_n);
    cover (read_reset_seen_q && read_pointer == 4'b0011 && u_rx.read_rst_n);
  end

endmodule
