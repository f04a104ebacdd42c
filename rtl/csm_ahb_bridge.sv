// AHB-Lite slave on hclk that passes each transfer to the core through a four-phase handshake.
module csm_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        transfer,      // htrans[1], NONSEQ or SEQ
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [23:0] hwdata,        // no register has bits above 23
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  output logic        request,
  output logic [9:0]  held_word,
  output logic        held_write,
  output logic [2:0]  held_strobe,
  output logic [23:0] held_wdata,
  input  logic        acknowledge,   // core domain
  input  logic [31:0] read_data      // core domain, stable while acknowledge is high
);

  // ADDRESS PHASE

  logic       take;
  logic [2:0] strobe;
  logic       address_clk;
  logic [9:0] address_word_q;
  logic       address_write_q;
  logic [2:0] address_strobe_q;

  assign take = hsel & hready & transfer;

  always_comb begin
    if (hsize == 3'd0) begin
      strobe = {haddr[1:0] == 2'd2, haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
    end else if (hsize == 3'd1) begin
      strobe = {haddr[1], ~haddr[1], ~haddr[1]};
    end else begin
      strobe = 3'b111;
    end
  end

  csm_clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_word_q   <= haddr[11:2];
    address_write_q  <= hwrite;
    address_strobe_q <= strobe;
  end

  // HANDSHAKE

  logic       acknowledge_sync;
  logic       pending_q;
  logic       request_q;
  logic [2:0] guard_q;
  logic       issue;
  logic       complete;

  // Kept out of hresetn, so that an acknowledge still in flight after a fabric reset is seen.
  csm_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The core can still take a request that hresetn cut short and answer it a few cycles later.
  // The guard holds the next request back for seven hclk cycles after the reset, so that such a
  // late acknowledge has passed before it. This covers any core clock faster than 40 MHz.
  assign issue    = pending_q & ~request_q & ~acknowledge_sync & (guard_q == 3'd0);
  assign complete = request_q & acknowledge_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      guard_q   <= 3'd7;
    end else begin
      if (guard_q != 3'd0) begin
        guard_q <= guard_q - 3'd1;
      end
      if (take) begin
        pending_q <= 1'b1;
      end else if (complete) begin
        pending_q <= 1'b0;
      end
      if (issue) begin
        request_q <= 1'b1;
      end else if (complete) begin
        request_q <= 1'b0;
      end
    end
  end

  // HELD TRANSFER

  logic held_clk;

  csm_clock_gate u_held_gate (
    .clk       (hclk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // Not reset by hresetn: the core may still be reading them after a fabric reset.
  always_ff @(posedge held_clk) begin
    held_word   <= address_word_q;
    held_write  <= address_write_q;
    held_strobe <= address_strobe_q;
    held_wdata  <= hwdata;
  end

  // RESPONSE

  logic read_clk;

  csm_clock_gate u_read_gate (
    .clk       (hclk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= read_data;
  end

  assign request   = request_q;
  assign hreadyout = ~pending_q;
  assign hresp     = 1'b0;

endmodule
