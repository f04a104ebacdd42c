// Behavioural model of the kit's scan-enabled clock gate, for proofs that run with real clocks.
module sky130_fd_sc_hd__sdlclkp_1 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
