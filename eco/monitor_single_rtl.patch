--- a/rtl/regfile.v
+++ b/rtl/regfile.v
@@ -74,6 +74,7 @@
     };
 
     reg  [3:0]   control;
+    reg          monitor_single;
     reg  [3:0]   irq_status;
     reg  [3:0]   irq_enable;
     reg          discarded;
@@ -108,8 +109,8 @@
 
     always @(*) begin
         case (request_addr)
-            ADDR_ID:               read_data = {16'h4B54, LANE_COUNT, 8'h01};
-            ADDR_CONTROL:          read_data = {28'd0, control};
+            ADDR_ID:               read_data = {16'h4B54, LANE_COUNT, 8'h02};
+            ADDR_CONTROL:          read_data = {26'd0, monitor_single, 1'b0, control};
             ADDR_STATUS:           read_data = status_word;
             ADDR_IRQ_STATUS:       read_data = {28'd0, irq_status};
             ADDR_IRQ_ENABLE:       read_data = {28'd0, irq_enable};
@@ -132,17 +133,30 @@
         endcase
     end
 
+    // Control
+    // In single mode the conversion's own monitor_done clears monitor_enable,
+    // five edges before the monitor controller looks at it for the next start.
+    // A host write to CONTROL in the same cycle wins.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            control        <= 4'd0;
+            monitor_single <= 1'b0;
+        end else if (write & (request_addr == ADDR_CONTROL)) begin
+            control        <= request_data[3:0];
+            monitor_single <= request_data[5];
+        end else if (monitor_done & monitor_single) begin
+            control[2]     <= 1'b0;
+        end
+    end
+
     // Configuration
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            control          <= 4'd0;
             irq_enable       <= 4'd0;
             harris_threshold <= 32'h0001_0000;
             var_floor        <= 32'h0004_0000;
             score_min        <= 16'h4000;
         end else if (write) begin
-            if (request_addr == ADDR_CONTROL)
-                control <= request_data[3:0];
             if (request_addr == ADDR_IRQ_ENABLE)
                 irq_enable <= request_data[3:0];
             if (request_addr == ADDR_HARRIS_THRESHOLD)
