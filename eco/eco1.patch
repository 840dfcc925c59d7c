--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -66,7 +66,7 @@
     input  logic [31:0]        cw_rdata
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h534D_0100;
+    localparam logic [31:0] ID_VALUE = 32'h534D_0101;
 
     localparam logic [1:0] AXI_IDLE = 2'd0;
     localparam logic [1:0] AXI_WAIT = 2'd1;
@@ -118,6 +118,7 @@
     logic        errors_write;
     logic        errors_clk;
     logic [15:0] errors;
+    logic        errors_lost;
     logic        frames_clk;
     logic [31:0] frames;
 
@@ -225,7 +226,7 @@
     assign context_hit = access_word[13:12] == 2'b01 && access_word[2:1] != 2'b11;
     assign register_access = pending && !table_hit && !context_hit;
 
-    assign status = {15'd0, queue_not_empty, 7'd0, back_end_busy, 8'(engine_busy)};
+    assign status = {7'd0, errors_lost, 7'd0, queue_not_empty, 7'd0, back_end_busy, 8'(engine_busy)};
 
     always_comb begin
         read_value = 32'd0;
@@ -428,6 +429,19 @@
         end
     end
 
+    // lost error count
+    // It runs on the free clock, so that it can take a spare flop of the
+    // layout, and a clearing write wins over an error frame as for ERRORS.
+    always_ff @(posedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            errors_lost <= 1'b0;
+        end else if (errors_write) begin
+            errors_lost <= 1'b0;
+        end else if (error_pulse && errors == 16'hFFFF) begin
+            errors_lost <= 1'b1;
+        end
+    end
+
     // frame counter
     clock_gate u_frames_gate (
         .clk(core_clk),
