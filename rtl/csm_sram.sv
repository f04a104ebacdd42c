// Simple dual-port 512x32 SRAM on one kit macro, port 0 writing and port 1 reading.
module csm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_select;
  logic read_select;
  logic write_clock;
  logic read_clock;

  // Scan shifting toggles every flop, so both chip selects are held off to keep the array intact.
  assign write_select = write_enable & ~scan_en;
  assign read_select  = read_enable & ~scan_en;

  // CLOCK GATES

  // The macro's view charges every clock edge, selected or not, so each port is clocked only on
  // the edges that select it. The selects are registered one edge ahead of their use.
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

  // MACRO

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_select),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (read_clock),
    .csb1   (~read_select),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // INVARIANTS

  // Every edge that reaches a port is one that selects it, and every selected edge reaches it while
  // the select stays. A reset in the low phase clears the select before the edge, which the gate
  // then holds back.
  assert property (@(posedge write_clock) disable iff (scan_en !== 1'b0)
                   !$isunknown(write_select) |-> write_select);
  assert property (@(posedge read_clock) disable iff (scan_en !== 1'b0)
                   !$isunknown(read_select) |-> read_select);
  assert property (@(negedge clk) disable iff (scan_en !== 1'b0)
                   $past(write_select) === 1'b1 |-> write_clock === 1'b1 || write_select !== 1'b1);
  assert property (@(negedge clk) disable iff (scan_en !== 1'b0)
                   $past(read_select) === 1'b1 |-> read_clock === 1'b1 || read_select !== 1'b1);

endmodule
