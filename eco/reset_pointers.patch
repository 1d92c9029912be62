--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -80,8 +80,9 @@
   pointer_t         rd_gray;
 
   // WRITE SIDE CLEAR
-  // The pointers have no asynchronous reset. They are cleared in the clock of their own side, from the
-  // delayed own reset or from the far reset, so a Gray pointer never changes between its own edges.
+  // Both pointers are cleared in the clock of their own side, from the delayed own reset or from the far
+  // reset. The own reset also clears the binary position asynchronously, so the position is known from
+  // power-up on. The Gray pointer has no asynchronous reset and changes only at its own edges.
   logic [1:0] wr_reset_delay;
   logic       wr_far_running;
   logic       wr_clear;
@@ -119,9 +120,16 @@
     end
   end
 
+  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
+    if (!wr_rst_n) begin
+      wr_position <= '0;
+    end else begin
+      wr_position <= wr_position_next;
+    end
+  end
+
   always_ff @(posedge wr_clk) begin
-    wr_position <= wr_position_next;
-    wr_gray     <= to_gray(wr_position_next);
+    wr_gray <= to_gray(wr_position_next);
   end
 
   always_ff @(posedge wr_clk) begin
@@ -195,9 +203,16 @@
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
