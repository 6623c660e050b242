--- a/rtl/adm.v
+++ b/rtl/adm.v
@@ -167,6 +167,8 @@
     wire [25:0] thr_value;
     wire        thr_issued;
     wire        apb_ready_q;
+    wire        drop_read;
+    wire [3:0]  drop_clear;
 
     adm_apb u_apb (
         .pclk_apb(pclk_apb),
@@ -189,6 +191,8 @@
         .thr_qword(thr_qword),
         .thr_value(thr_value),
         .thr_issued(thr_issued),
+        .drop_read(drop_read),
+        .drop_clear(drop_clear),
         .apb_rdata(apb_rdata),
         .apb_ready_q(apb_ready_q),
         .apb_slverr(apb_slverr)
@@ -566,6 +570,7 @@
                 .in_prev(rt_prev[i*14 +: 14]),
                 .in_thr(rt_thr[i*26 +: 26]),
                 .fill(fill_decide_q),
+                .drop_clear(drop_clear[i]),
                 .dec_valid_q(dec_valid_q[i]),
                 .dec_data_q(dec_data_q[i*10 +: 10]),
                 .drop_count(drop_count[i])
@@ -634,6 +639,8 @@
     assign enable_flow_south = hold_open | flow_south_op | (|flow_south_recent);
     assign enable_queue_north = hold_open | queue_north_op | (|queue_north_recent);
     assign enable_queue_south = hold_open | queue_south_op | (|queue_south_recent);
-    assign enable_back = hold_open | back_op | (|back_recent);
+    // Open the back region for the capture edge of a drop-counter read too,
+    // since the read clears the counter even when the block is idle.
+    assign enable_back = hold_open | back_op | (|back_recent) | drop_read;
 
 endmodule
--- a/rtl/adm_apb.v
+++ b/rtl/adm_apb.v
@@ -25,6 +25,8 @@
     output reg  [5:0]  thr_qword,
     output reg  [25:0] thr_value,
     input  wire        thr_issued,
+    output wire        drop_read,
+    output wire [3:0]  drop_clear,
     output reg  [31:0] apb_rdata,
     output reg         apb_ready_q,
     output reg         apb_slverr
@@ -197,7 +199,6 @@
         if (rst) begin
             c_state <= C_IDLE;
             ack <= 1'b0;
-            core_rdata <= 32'd0;
             epoch_len <= EPOCH_LEN_RESET;
             thr_req <= 1'b0;
         end else begin
@@ -205,18 +206,15 @@
                 C_IDLE: begin
                     if (req_seen && core_ready) begin
                         if (!req_write) begin
-                            core_rdata <= read_value;
                             ack <= 1'b1;
                             c_state <= C_ACK;
                         end else if (is_threshold) begin
-                            core_rdata <= 32'd0;
                             thr_req <= 1'b1;
                             c_state <= C_THRESHOLD;
                         end else begin
                             if (is_epoch_len) begin
                                 epoch_len <= req_wdata[15:0];
                             end
-                            core_rdata <= 32'd0;
                             ack <= 1'b1;
                             c_state <= C_ACK;
                         end
@@ -239,6 +237,21 @@
         end
     end
 
+    // Take the read word at the capture edge
+    // The core reset leaves the word as it is, because the APB half can still
+    // be loading it after a core reset has begun.
+    wire take_access = (c_state == C_IDLE) && req_seen && core_ready;
+
+    always @(posedge clk) begin
+        if (!rst && take_access) begin
+            core_rdata <= req_write ? 32'd0 : read_value;
+        end
+    end
+
+    // Clear the drop counter that a read takes
+    assign drop_read = take_access && !req_write && is_drop;
+    assign drop_clear = {4{drop_read}} & (4'b0001 << word[1:0]);
+
     // Note a request that falls while its threshold write waits
     // An APB reset drops the request, and the write must then finish without
     // an acknowledge, even if a new request is already up.
--- a/rtl/adm_decide.v
+++ b/rtl/adm_decide.v
@@ -11,6 +11,7 @@
     input      [13:0] in_prev,
     input      [25:0] in_thr,
     input      [3:0]  fill,
+    input             drop_clear,
     output reg        dec_valid_q,
     output reg [9:0]  dec_data_q,
     output reg [31:0] drop_count
@@ -94,11 +95,18 @@
     end
 
     // Count the drops, wrapping at 32 bits
+    // A read takes the count at its capture edge, and the count starts again
+    // from the drop decided at that same edge.
+    wire drop_now = dec_valid_q && dec_data_q[9];
+
     always @(posedge clk) begin
         if (rst) begin
             drop_count <= 32'd0;
         end
-        else if (dec_valid_q && dec_data_q[9]) begin
+        else if (drop_clear) begin
+            drop_count <= {31'd0, drop_now};
+        end
+        else if (drop_now) begin
             drop_count <= drop_count + 32'd1;
         end
     end
