// Reset synchronizer with asynchronous assertion and synchronous release.
module csm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan drives the reset straight from the pin so that ATPG controls it.
  assign rst_n_out = test_mode ? rst_n : sync_q;

endmodule
