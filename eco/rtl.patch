--- a/rtl/csm_reg_file.sv
+++ b/rtl/csm_reg_file.sv
@@ -39,7 +39,7 @@
   output logic [11:0]      cfg_frame_lines
 );
 
-  localparam logic [31:0] ID_VALUE         = 32'h4353_4D31;
+  localparam logic [31:0] ID_VALUE         = 32'h4353_4D32;   // revision 1.2
   localparam logic [9:0]  WORD_ID          = 10'h000;
   localparam logic [9:0]  WORD_CTRL        = 10'h001;
   localparam logic [9:0]  WORD_STATUS      = 10'h002;
@@ -206,6 +206,22 @@
     end
   end
 
+  // WORD DROP FLAG
+  // ERROR bit 4 has a register of its own, so the flags of revision 1.1 keep their names.
+
+  logic word_drop_q;
+  logic word_drop_clear;
+
+  assign word_drop_clear = access_wdata[4] & access_strobe[0] & write_access & (access_word == WORD_ERROR);
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      word_drop_q <= 1'b0;
+    end else begin
+      word_drop_q <= (|event_drop) | (word_drop_q & ~word_drop_clear);
+    end
+  end
+
   // COUNTERS
 
   logic [15:0] frame_count_q;
@@ -273,7 +289,7 @@
     end else if (access_word == WORD_STATUS) begin
       read_value = {4'd0, status_line, 7'd0, status_frame_active, status_stored, status_live};
     end else if (access_word == WORD_ERROR) begin
-      read_value = {8'd0, error_q[22:4], 1'b0, error_q[3:0]};
+      read_value = {8'd0, error_q[22:4], word_drop_q, error_q[3:0]};
     end else if (access_word[9:4] == 6'd0) begin
       read_value = {12'd0, config_value[access_word[3:0]]};
     end else if (access_word == WORD_FRAME_COUNT) begin
