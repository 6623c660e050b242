--- a/rtl/adm_apb.v
+++ b/rtl/adm_apb.v
@@ -85,18 +85,21 @@
         end else begin
             case (p_state)
                 P_DRAIN: begin
+                    if (ack_seen) begin
+                        quiet <= p_settled ? 2'd3 : 2'd0;
+                    end else if (quiet != 2'd3) begin
+                        quiet <= quiet + 2'd1;
+                    end
+
+                    // Answer an access before leaving the drain, so that the
+                    // answer's cycle never takes a setup phase in P_IDLE.
                     if (apb_sel && !core_ready_seen) begin
                         apb_ready_q <= 1'b1;
                         apb_slverr <= 1'b1;
                         apb_rdata <= 32'd0;
                         p_state <= P_DONE;
-                    end
-                    if (ack_seen) begin
-                        quiet <= p_settled ? 2'd3 : 2'd0;
-                    end else if (quiet == 2'd3) begin
+                    end else if (!ack_seen && quiet == 2'd3) begin
                         p_state <= P_IDLE;
-                    end else begin
-                        quiet <= quiet + 2'd1;
                     end
                 end
                 P_IDLE: begin
