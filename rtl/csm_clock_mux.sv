// Functional and scan clock selector on a fixed kit mux cell.
module csm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (select),
    .X  (clk_out)
  );

endmodule
