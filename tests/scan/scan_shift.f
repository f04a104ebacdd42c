+define+FUNCTIONAL
+define+UNIT_DELAY=#1
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/scan/scan_shift_tb.sv
