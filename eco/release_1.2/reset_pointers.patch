--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -80,8 +80,11 @@
   pointer_t         rd_gray;
 
   // WRITE SIDE CLEAR
-  // The pointers have no asynchronous reset. They are cleared in the clock of their own side, from the
-  // delayed own reset or from the far reset, so a Gray pointer never changes between its own edges.
+  // Both pointers are cleared in the clock of their own side, from the delayed own reset or from the far
+  // reset. The own reset also clears the read position at once, so that it is known from power-up on. The write
+  // position has no asynchronous clear, because it addresses the memory: a reset that moved the address under a
+  // push in flight could overwrite a word that the far side has yet to read. The Gray pointers have no
+  // asynchronous reset either and change only at their own edges.
   logic [1:0] wr_reset_delay;
   logic       wr_far_running;
   logic       wr_clear;
@@ -195,9 +198,16 @@
     end
   end
 
+  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
+    if (!rd_rst_n) begin
+      rd_position <= '0;
+    end else begin
+      rd_position <= rd_position_next;
+    end
+  end
+
   always_ff @(posedge rd_clk) begin
-    rd_position <= rd_position_next;
-    rd_gray     <= to_gray(rd_position_next);
+    rd_gray <= to_gray(rd_position_next);
   end
 
   sync_2ff #(
