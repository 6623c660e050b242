--- a/tb/adm_model.sv
+++ b/tb/adm_model.sv
@@ -171,6 +171,15 @@
     decision_t pending [LANES][$];
     bit [31:0] drop_count [LANES];
 
+    // open DROP_COUNT read: whether this timing has captured it, the word and the edge; where the capture edge is
+    // free, the words that a capture at each edge so far would have taken
+    bit read_captured;
+    bit [31:0] read_value;
+    real read_capture_time;
+    bit [31:0] count_before;
+    bit [31:0] candidate_values [$];
+    real candidate_times [$];
+
     // desc_ready expected at the next edge
     bit ready_next [LANES];
 
@@ -243,6 +252,43 @@
       write_applied = 1'b0;
       write_complete = 1'b0;
       write_complete_time = 0.0;
+      forget_read();
+    endfunction
+
+    function void forget_read();
+      read_captured = 1'b0;
+      read_value = 32'd0;
+      read_capture_time = 0.0;
+      candidate_values.delete();
+      candidate_times.delete();
+    endfunction
+
+    // A capture at this edge would take count_before; the counter would then hold the drops from this edge on
+    function void note_candidate(real edge_time);
+      foreach (candidate_values[v])
+        if (candidate_values[v] == count_before)
+          return;
+      candidate_values.push_back(count_before);
+      candidate_times.push_back(edge_time);
+    endfunction
+
+    // The word read shows which capture happened: keep the drops counted from its edge on
+    function bit settle_candidate(int lane, bit [31:0] data, real done_time);
+      foreach (candidate_values[v]) begin
+        if (candidate_values[v] == data && candidate_times[v] < done_time) begin
+          drop_count[lane] = drop_count[lane] - data;
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // Take the counter at a capture edge; it restarts from the drop counted at that edge
+    function void capture_read(int lane, real edge_time);
+      read_captured = 1'b1;
+      read_value = count_before;
+      read_capture_time = edge_time;
+      drop_count[lane] = drop_count[lane] - count_before;
     endfunction
 
     function void clear_statistics();
@@ -301,6 +347,12 @@
       copy.write_complete_time = write_complete_time;
       copy.pending = pending;
       copy.drop_count = drop_count;
+      copy.read_captured = read_captured;
+      copy.read_value = read_value;
+      copy.read_capture_time = read_capture_time;
+      copy.count_before = count_before;
+      copy.candidate_values = candidate_values;
+      copy.candidate_times = candidate_times;
       copy.ready_next = ready_next;
       copy.max_latency = max_latency;
       copy.lane_latency = lane_latency;
@@ -340,6 +392,8 @@
         return 1'b0;
       if (write_complete != other.write_complete)
         return 1'b0;
+      if (read_captured != other.read_captured || (read_captured && read_value != other.read_value))
+        return 1'b0;
       if (threshold_pending) begin
         if (threshold_wait != other.threshold_wait || threshold_qbank != other.threshold_qbank)
           return 1'b0;
@@ -385,6 +439,17 @@
 
     // Keep the larger coverage counts when two timings merge
     function void absorb(adm_state #(FLOW_BANKS) other);
+      foreach (other.candidate_values[v]) begin
+        bit known;
+        known = 1'b0;
+        foreach (candidate_values[w])
+          if (candidate_values[w] == other.candidate_values[v])
+            known = 1'b1;
+        if (!known) begin
+          candidate_values.push_back(other.candidate_values[v]);
+          candidate_times.push_back(other.candidate_times[v]);
+        end
+      end
       if (other.max_latency > max_latency)
         max_latency = other.max_latency;
       for (int l = 0; l < LANES; l++)
@@ -474,17 +539,6 @@
       return message;
     endfunction
 
-    // Drop counter of a lane after the decision due at the next edge
-    function bit [31:0] drop_count_ahead(int lane, longint edge_index, bit [3:0] fill);
-      bit [9:0] data;
-      if (pending[lane].size() > 0 && pending[lane][0].sample_edge == edge_index) begin
-        data = decision_data(pending[lane][0], fill);
-        if (data[9])
-          return drop_count[lane] + 32'd1;
-      end
-      return drop_count[lane];
-    endfunction
-
     // Compare desc_ready with the value predicted at the previous edge
     function string check_ready(bit [3:0] seen_ready);
       for (int l = 0; l < LANES; l++)
@@ -802,6 +856,9 @@
   // which apb_ready is seen, so the model branches one timing per possible edge, drops every timing that an output
   // contradicts and merges timings that have become equal. Each decision must match a surviving timing, so once the
   // new threshold has been seen on a queue, every later decision on it must use it.
+  // A DROP_COUNT read clears its counter at the capture edge. On an idle bridge that edge is the third core edge
+  // after the setup edge and every timing captures there. Otherwise each timing notes the word that a capture at
+  // each edge of the access would take, and the word read tells which edge it was.
   class adm_model #(int FLOW_BANKS = 12);
 
     typedef adm_state #(FLOW_BANKS) state_t;
@@ -827,6 +884,23 @@
     bit [11:0] read_address;
     bit [31:0] read_values [$];
 
+    // open DROP_COUNT read
+    bit read_drop;
+    int read_lane;
+    bit read_exact;
+    int read_edges;
+    bit read_capturing;
+    bit read_abandoned;
+    real read_last_time;
+    bit [31:0] read_survivors [$];
+    bit exact_known;
+    bit [31:0] exact_value;
+
+    // counts captured by reads that an APB reset abandoned, since the core reset: exact ones summed, and the sums
+    // that reads abandoned on a busy bridge can have lost
+    bit [31:0] lost_count [LANES];
+    bit [31:0] lost_options [LANES][$];
+
     function new();
       state_t first;
       first = new();
@@ -838,6 +912,13 @@
       most_timings = 1;
       write_kind = 0;
       read_open = 1'b0;
+      read_drop = 1'b0;
+      read_capturing = 1'b0;
+      exact_known = 1'b0;
+      for (int l = 0; l < LANES; l++) begin
+        lost_count[l] = 32'd0;
+        lost_options[l].delete();
+      end
     endfunction
 
     function state_t primary();
@@ -845,11 +926,32 @@
     endfunction
 
     // Core reset: one timing, back to the initialized state
+    // A read word captured before the reset is kept, since the acknowledge may still carry it across.
     function void core_reset();
+      if (read_open && read_drop) begin
+        foreach (timings[t]) begin
+          if (timings[t].read_captured)
+            note_survivor(timings[t].read_value);
+          foreach (timings[t].candidate_values[v])
+            note_survivor(timings[t].candidate_values[v]);
+        end
+        read_capturing = 1'b0;
+      end
       while (timings.size() > 1)
         void'(timings.pop_back());
       timings[0].reset();
       write_kind = 0;
+      for (int l = 0; l < LANES; l++) begin
+        lost_count[l] = 32'd0;
+        lost_options[l].delete();
+      end
+    endfunction
+
+    function void note_survivor(bit [31:0] value);
+      foreach (read_survivors[v])
+        if (read_survivors[v] == value)
+          return;
+      read_survivors.push_back(value);
     endfunction
 
     function void note_value(bit [31:0] value);
@@ -868,13 +970,6 @@
         case (read_address)
           12'h000: note_value({16'd0, s.epoch_length});
           12'h004: note_value({24'd0, s.epoch, 4'd1});
-          12'h010, 12'h014, 12'h018, 12'h01C: begin
-            int lane;
-            lane = (read_address - 12'h010) >> 2;
-            note_value(s.drop_count[lane]);
-            note_value(s.drop_count_ahead(lane, edge_index + 1,
-                                          fill_history[(edge_index + 1 - FILL_AGE) % HISTORY]));
-          end
           default: note_value(32'd0);
         endcase
       end
@@ -901,6 +996,9 @@
       state_t alive [$];
       string deaths [$];
       fill_history[edge_index % HISTORY] = fill;
+      if (read_capturing)
+        foreach (timings[t])
+          timings[t].count_before = timings[t].drop_count[read_lane];
 
       // Close a finished write: every timing must have completed it before the bridge acknowledged
       if (write_kind != 0 && write_done && write_done_time < edge_time) begin
@@ -963,6 +1061,50 @@
         return 1'b0;
       end
 
+      // Capture an open DROP_COUNT read at this edge
+      if (read_capturing && ready_known && edge_time > read_setup_time) begin
+        if (read_exact) begin
+          read_edges++;
+          if (read_edges == 3) begin
+            foreach (timings[t])
+              timings[t].capture_read(read_lane, edge_time);
+            exact_known = 1'b1;
+            exact_value = timings[0].read_value;
+            read_capturing = 1'b0;
+          end
+        end
+        else if (!read_abandoned || edge_time <= read_last_time) begin
+          foreach (timings[t])
+            timings[t].note_candidate(edge_time);
+        end
+      end
+
+      // Close a read that an APB reset abandoned once it can capture no more; its word is lost, and on a busy bridge
+      // each timing branches into every capture it could have made and none
+      if (read_open && read_drop && read_abandoned && (!read_capturing || edge_time > read_last_time)) begin
+        if (read_exact && exact_known) begin
+          lost_count[read_lane] = lost_count[read_lane] + exact_value;
+        end
+        else if (!read_exact) begin
+          int existing;
+          bit [31:0] taken [$];
+          taken.push_back(32'd0);
+          existing = timings.size();
+          for (int t = 0; t < existing; t++) begin
+            foreach (timings[t].candidate_values[v]) begin
+              state_t branch;
+              branch = timings[t].clone();
+              branch.drop_count[read_lane] = branch.drop_count[read_lane] - timings[t].candidate_values[v];
+              timings.push_back(branch);
+              if (!known_option(taken, timings[t].candidate_values[v]))
+                taken.push_back(timings[t].candidate_values[v]);
+            end
+          end
+          add_lost_options(read_lane, taken);
+        end
+        close_read();
+      end
+
       // Branch for an open write that may take effect at this edge
       if (write_kind != 0 && edge_time > write_setup_time && !(write_done && edge_time >= write_done_time)
           && !(write_optional && edge_time > write_last_time)) begin
@@ -997,7 +1139,7 @@
       if (timings.size() > most_timings)
         most_timings = timings.size();
 
-      if (read_open && edge_time > read_setup_time)
+      if (read_open && !read_drop && edge_time > read_setup_time)
         collect_read(edge_index);
       return 1'b1;
     endfunction
@@ -1035,17 +1177,76 @@
       end
     endfunction
 
-    function void read_begin(real setup_time, bit [11:0] address);
+    // exact: the bridge is idle, so the capture edge is the third core edge after the setup edge
+    function void read_begin(real setup_time, bit [11:0] address, bit exact);
       read_open = 1'b1;
       read_setup_time = setup_time;
       read_address = address;
       read_values.delete();
+      read_drop = (address[11:4] == 8'h01);
+      read_lane = int'(address[3:2]);
+      read_exact = exact;
+      read_edges = 0;
+      read_capturing = read_drop;
+      read_abandoned = 1'b0;
+      read_survivors.delete();
+      exact_known = 1'b0;
+      foreach (timings[t])
+        timings[t].forget_read();
     endfunction
 
-    // Check read data against every value the register held during the access
-    function bit read_end(bit [31:0] data, output string why);
+    function void close_read();
       read_open = 1'b0;
+      read_capturing = 1'b0;
+      foreach (timings[t])
+        timings[t].forget_read();
+    endfunction
+
+    // Check read data against every value the register held during the access
+    function bit read_end(bit [31:0] data, real done_time, output string why);
+      state_t alive [$];
+      bit [31:0] seen [$];
       why = "";
+      if (read_drop) begin
+        foreach (timings[t]) begin
+          if (read_exact) begin
+            if (timings[t].read_captured && timings[t].read_capture_time < done_time) begin
+              if (timings[t].read_value == data)
+                alive.push_back(timings[t]);
+              else if (seen.size() < 8)
+                seen.push_back(timings[t].read_value);
+            end
+          end
+          else if (timings[t].settle_candidate(read_lane, data, done_time)) begin
+            alive.push_back(timings[t]);
+          end
+          else begin
+            foreach (timings[t].candidate_values[v])
+              if (seen.size() < 8)
+                seen.push_back(timings[t].candidate_values[v]);
+          end
+        end
+        if (alive.size() > 0) begin
+          timings = alive;
+          close_read();
+          return 1'b1;
+        end
+        foreach (read_survivors[v])
+          if (read_survivors[v] == data) begin
+            close_read();
+            return 1'b1;
+          end
+        why = $sformatf("read of %03h returned %08h; the counter held at a capture edge", read_address, data);
+        foreach (seen[v])
+          why = $sformatf("%s %08h", why, seen[v]);
+        foreach (read_survivors[v])
+          why = $sformatf("%s %08h (before the core reset)", why, read_survivors[v]);
+        if (seen.size() == 0 && read_survivors.size() == 0)
+          why = $sformatf("%s nothing, no capture edge yet", why);
+        close_read();
+        return 1'b0;
+      end
+      read_open = 1'b0;
       foreach (read_values[v])
         if (read_values[v] == data)
           return 1'b1;
@@ -1058,8 +1259,78 @@
       return 1'b0;
     endfunction
 
-    function void abandon_read();
-      read_open = 1'b0;
+    // A read that ended with apb_slverr has captured nothing that is left
+    function bit error_read(output string why);
+      state_t alive [$];
+      why = "";
+      if (!read_open)
+        return 1'b1;
+      if (read_drop && read_exact) begin
+        foreach (timings[t])
+          if (!timings[t].read_captured)
+            alive.push_back(timings[t]);
+        if (alive.size() == 0) begin
+          why = $sformatf("read of %03h ended with apb_slverr after capturing, with no core reset in between",
+                          read_address);
+          close_read();
+          return 1'b0;
+        end
+        timings = alive;
+      end
+      close_read();
+      return 1'b1;
+    endfunction
+
+    function bit known_option(bit [31:0] options [$], bit [31:0] value);
+      foreach (options[o])
+        if (options[o] == value)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Sums of what earlier abandoned reads of the lane and this one can have lost
+    function void add_lost_options(int lane, bit [31:0] taken [$]);
+      bit [31:0] sums [$];
+      bit [31:0] earlier [$];
+      earlier = lost_options[lane];
+      if (earlier.size() == 0)
+        earlier.push_back(32'd0);
+      for (int o = 0; o < earlier.size(); o++)
+        for (int v = 0; v < taken.size(); v++)
+          if (sums.size() < 256 && !known_option(sums, earlier[o] + taken[v]))
+            sums.push_back(earlier[o] + taken[v]);
+      lost_options[lane] = sums;
+    endfunction
+
+    // presetn fell during a read: captures go on until the window closes if the setup edge had passed, else none
+    // happen
+    function void apb_reset(real reset_time);
+      state_t alive [$];
+      if (!read_open)
+        return;
+      if (!read_drop) begin
+        read_open = 1'b0;
+        return;
+      end
+      read_abandoned = 1'b1;
+      read_last_time = 1.0e30;
+      if (reset_time < read_setup_time) begin
+        foreach (timings[t])
+          if (!timings[t].read_captured)
+            alive.push_back(timings[t]);
+        if (alive.size() > 0)
+          timings = alive;
+        foreach (timings[t])
+          timings[t].forget_read();
+        read_capturing = 1'b0;
+      end
+    endfunction
+
+    // The second clk edge after the first pclk edge after presetn fell is the last at which an abandoned read can
+    // be captured
+    function void apb_reset_window(real last_time);
+      if (read_open && read_drop && read_abandoned && last_time < read_last_time)
+        read_last_time = last_time;
     endfunction
 
     // Every accepted descriptor has had its decision
--- a/tb/adm_tb.sv
+++ b/tb/adm_tb.sv
@@ -13,6 +13,18 @@
   localparam int APB_LIMIT = 16;
   localparam int APB_ERROR_LIMIT = 2;
   localparam int APB_RESET_DRAIN = 6;
+  // The bench takes the bridge as idle this many pclk cycles after an access or an APB reset ended, which covers
+  // the two release edges and four quiet cycles that the bridge waits after a reset
+  localparam int APB_IDLE_GAP = 8;
+  localparam int CONTENTION_FREE_LATENCY = 14;
+  localparam int CAPTURE_EDGE = 3;
+
+  // Where presetn falls in a read that it cuts: on the pclk edge that drives the setup phase, just after the
+  // first clk edge after the setup edge, or just after the capture edge
+  localparam int RESET_NONE = 0;
+  localparam int RESET_BEFORE_SETUP = 1;
+  localparam int RESET_BEFORE_CAPTURE = 2;
+  localparam int RESET_AT_CAPTURE = 3;
   localparam int INIT_MIN = 128;
   localparam int INIT_LIMIT = 400;
   localparam int LATENCY_LIMIT = 20;
@@ -113,6 +125,22 @@
   bit core_reset_request;
   bit [3:0] first_transfer;
   longint unsigned random_state;
+  real apb_quiet_since;
+  bit last_read_exact;
+  int exact_drop_reads;
+  int core_resets;
+  bit in_core_reset;
+
+  // Drops seen at the east edge and DROP_COUNT words read since the core reset
+  longint port_drops [LANES];
+  bit [31:0] read_sum [LANES];
+  longint last_drop_rise [LANES];
+
+  // Observed clk edges, and the clk edges seen when the last setup phase was taken
+  longint clk_rises;
+  real clk_rise_time;
+  real clk_period_seen;
+  longint setup_clk_rises;
 
   // Observed clock edges and the resets placed against them
   longint pclk_rises;
@@ -186,10 +214,31 @@
   always @(posedge pclk) begin
     pclk_rises++;
     pclk_rise_time = $realtime;
-    if (apb_sel && !apb_enable)
+    if (apb_sel && !apb_enable) begin
       setup_pclk = pclk_rises;
+      setup_clk_rises = clk_rises;
+    end
+  end
+
+  event clk_counted;
+
+  always @(posedge clk) begin
+    clk_rises++;
+    clk_period_seen = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+    -> clk_counted;
   end
 
+  // Number of the first clk edge after a moment, from the last observed edge and the observed period
+  function automatic longint clk_rise_after(real moment);
+    return clk_rises + longint'($floor((moment - clk_rise_time) / clk_period_seen + 0.001)) + 1;
+  endfunction
+
+  task automatic wait_clk_rise(longint number);
+    while (clk_rises < number)
+      @(clk_counted);
+  endtask
+
   always @(posedge rst_n)
     core_release_pclk = pclk_rises;
 
@@ -402,6 +451,14 @@
         fail($sformatf("bench: lanes %b offered no descriptor in the first cycle after presetn rose", ~desc_valid));
     end
     if (!rst_n) begin
+      if (!in_core_reset) begin
+        in_core_reset = 1'b1;
+        core_resets++;
+      end
+      for (int l = 0; l < LANES; l++) begin
+        port_drops[l] = 0;
+        read_sum[l] = 32'd0;
+      end
       if (ready != 4'd0)
         fail($sformatf("desc_ready %b during core reset", ready));
       if (seen_valid != 4'd0)
@@ -414,11 +471,18 @@
       model.core_reset();
       return;
     end
+    in_core_reset = 1'b0;
     if (release_edge < 0)
       release_edge = index;
     for (int l = 0; l < LANES; l++)
       if (seen_valid[l])
         port_decisions++;
+    for (int l = 0; l < LANES; l++) begin
+      if (seen_valid[l] && seen_data[10*l+9]) begin
+        port_drops[l]++;
+        last_drop_rise[l] = clk_rises + 1;
+      end
+    end
     if (!core_ready) begin
       if (ready != 4'd0) begin
         core_ready = 1'b1;
@@ -551,22 +615,40 @@
     rst_n = 1'b1;
   endtask
 
+  // presetn falls during a transfer; the model closes the capture window at the second clk edge after the first
+  // pclk edge that follows
+  task automatic apb_reset_now();
+    presetn = 1'b0;
+    model.apb_reset($realtime);
+    fork
+      begin
+        @(posedge pclk);
+        repeat (2) @(posedge clk);
+        model.apb_reset_window($realtime);
+      end
+    join_none
+  endtask
+
   // One APB transfer; reset_at drops presetn just before that access edge, at_once takes the setup phase on the
-  // coming pclk edge
+  // coming pclk edge, and reset_plan drops presetn at a point of the read counted in edges. A short reset rises
+  // again after one more clk edge, before the next pclk edge, and leaves apb_sel up for the next access.
   task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, output bit error, output bit aborted,
-                              input int reset_at = 0, input bit release_reset = 1'b0, input bit at_once = 1'b0);
+                              input int reset_at = 0, input bit release_reset = 1'b0, input bit at_once = 1'b0,
+                              input int reset_plan = RESET_NONE, input bit short_reset = 1'b0);
     real setup_time;
     real done_time;
     int cycles;
     int expectation;
+    int resets_before;
+    bit exact;
     string why;
     aborted = 1'b0;
     error = 1'b0;
     read_data = 32'd0;
     if (!at_once || pclk)
       @(negedge pclk);
-    if (release_reset) begin
+    if (release_reset && !presetn) begin
       presetn = 1'b1;
       apb_release_time = $realtime;
     end
@@ -576,10 +658,40 @@
     apb_addr = address;
     apb_wdata = write ? data : random32();
     setup_time = at_once ? pclk_rise_time + PCLK_PERIOD : $realtime + PCLK_PERIOD / 2.0;
+    resets_before = core_resets;
+    exact = core_ready && presetn && core_change_time <= setup_time - 3.0 * PCLK_PERIOD
+            && apb_quiet_since <= setup_time - APB_IDLE_GAP * PCLK_PERIOD
+            && apb_release_time <= setup_time - APB_IDLE_GAP * PCLK_PERIOD;
+    last_read_exact = !write && exact;
     if (write && core_ready)
       model.write_begin(setup_time, address, data);
     if (!write)
-      model.read_begin(setup_time, address);
+      model.read_begin(setup_time, address, exact);
+
+    // Cut the read at a point counted in edges
+    if (reset_plan != RESET_NONE) begin
+      if (reset_plan == RESET_BEFORE_SETUP) begin
+        apb_reset_now();
+      end
+      else begin
+        @(posedge pclk);
+        repeat ((reset_plan == RESET_BEFORE_CAPTURE) ? 1 : CAPTURE_EDGE) @(posedge clk);
+        apb_reset_now();
+      end
+      aborted = 1'b1;
+      if (short_reset) begin
+        @(posedge clk);
+        presetn = 1'b1;
+        apb_release_time = $realtime;
+      end
+      else begin
+        @(negedge pclk);
+        apb_sel = 1'b0;
+        apb_write = 1'b0;
+      end
+      apb_quiet_since = $realtime;
+      return;
+    end
     @(negedge pclk);
     apb_enable = 1'b1;
     cycles = 0;
@@ -587,7 +699,7 @@
       cycles++;
       #(PCLK_PERIOD / 2.0 - 2.0 * PCLK_LEAD / 2.0);
       if (reset_at == cycles) begin
-        presetn = 1'b0;
+        apb_reset_now();
         aborted = 1'b1;
       end
       #(PCLK_LEAD / 2.0);
@@ -614,6 +726,7 @@
     apb_sel = 1'b0;
     apb_enable = 1'b0;
     apb_write = 1'b0;
+    apb_quiet_since = $realtime;
     if (release_reset && setup_pclk != apb_release_pclk + 1)
       fail($sformatf("the access after the APB reset took its setup phase %0d pclk edges after presetn rose, not on the first",
                      setup_pclk - apb_release_pclk));
@@ -622,8 +735,6 @@
     if (aborted) begin
       if (write)
         model.write_abandon($realtime + 3.0 * PCLK_PERIOD);
-      else
-        model.abandon_read();
       return;
     end
     // Allow either answer within three pclk cycles of a core reset or of initialization done, because the
@@ -642,15 +753,22 @@
         fail($sformatf("read of %03h with apb_slverr returned %08h", address, read_data));
       if (write)
         model.write_abandon(done_time);
-      else
-        model.abandon_read();
+      else if (!model.error_read(why))
+        fail(why);
       return;
     end
     if (write) begin
       model.write_end(done_time);
+      return;
     end
-    else if (!model.read_end(read_data, why)) begin
+    if (!model.read_end(read_data, done_time, why))
       fail(why);
+
+    // Count the words read since the core reset; a word captured before a core reset belongs to the drops before it
+    if (address[11:4] == 8'h01 && core_resets == resets_before) begin
+      read_sum[address[3:2]] += read_data;
+      if (exact)
+        exact_drop_reads++;
     end
   endtask
 
@@ -684,6 +802,94 @@
       apb_read_register(12'(12'h010 + 4 * l), value);
   endtask
 
+  task automatic read_drop_expect(int lane, bit [31:0] expected, string what);
+    bit [31:0] value;
+    apb_read_register(12'(12'h010 + 4 * lane), value);
+    if (value != expected)
+      fail($sformatf("%s: DROP_COUNT%0d read %0d, expected %0d", what, lane, value, expected));
+  endtask
+
+  // The words read since the core reset, those lost to an APB reset and the final count add up to the drops seen.
+  // What reads abandoned on a busy bridge lost must be one of the sums that the model allows; the check then takes
+  // it as known.
+  task automatic check_drop_totals();
+    bit [31:0] value;
+    bit [31:0] total;
+    bit [31:0] left;
+    string allowed;
+    bit found;
+    for (int l = 0; l < LANES; l++) begin
+      apb_read_register(12'(12'h010 + 4 * l), value);
+      total = read_sum[l] + model.lost_count[l];
+      left = 32'(port_drops[l]) - total;
+      $display("[%0.1f ns] %s: lane %0d, %0d drops seen, %0d read, %0d lost to APB resets, %0d to reads cut on a busy bridge, final count %0d",
+               $realtime, test_name, l, port_drops[l], read_sum[l] - value, model.lost_count[l], left, value);
+      if (model.lost_options[l].size() == 0) begin
+        if (left != 32'd0)
+          fail($sformatf("lane %0d: DROP_COUNT words read add up to %0d, with %0d lost, against %0d drops seen", l,
+                         read_sum[l], model.lost_count[l], port_drops[l]));
+        continue;
+      end
+      found = 1'b0;
+      allowed = "";
+      foreach (model.lost_options[l][o]) begin
+        if (model.lost_options[l][o] == left)
+          found = 1'b1;
+        if (o < 8)
+          allowed = $sformatf("%s %0d", allowed, model.lost_options[l][o]);
+      end
+      if (!found)
+        fail($sformatf("lane %0d: DROP_COUNT words read add up to %0d, with %0d lost on an idle bridge, against %0d drops seen; reads abandoned on a busy bridge can have lost only one of%s, not %0d",
+                       l, read_sum[l], model.lost_count[l], port_drops[l], allowed, left));
+      model.lost_count[l] += left;
+      model.lost_options[l].delete();
+    end
+  endtask
+
+  // Every descriptor on a queue with threshold 0 is dropped
+  task automatic drop_burst(int queue, int per_lane);
+    write_threshold(queue, 32'd0);
+    set_lanes(MODE_SCRIPT);
+    for (int n = 0; n < per_lane; n++)
+      for (int l = 0; l < LANES; l++)
+        script[l].push_back(make_descriptor(hash_in_bank((4 * n + l) % FLOW_BANKS), 9'(queue), random_length()));
+    drain();
+  endtask
+
+  // A lone descriptor on a threshold-0 queue is dropped exactly at the capture edge of a read on an idle bridge.
+  // The setup edge is two pclk cycles after the last pclk edge, and the clk edges are counted on from the last one
+  // seen, at the period seen between the last two.
+  task automatic drop_edge_read(int lane, int queue);
+    real setup_edge;
+    longint capture_rise;
+    longint accept_rise;
+    bit [31:0] held;
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    drain();
+    repeat (APB_IDLE_GAP + 1) @(negedge pclk);
+    held = model.primary().drop_count[lane];
+    setup_edge = pclk_rise_time + 2.0 * PCLK_PERIOD;
+    capture_rise = clk_rise_after(setup_edge) + CAPTURE_EDGE - 1;
+    accept_rise = capture_rise - CONTENTION_FREE_LATENCY;
+    wait_clk_rise(accept_rise - 1);
+    script[lane].push_back(make_descriptor(hash_in_bank(random_below(FLOW_BANKS)), 9'(queue), random_length()));
+    apb_transfer(1'b0, 12'(12'h010 + 4 * lane), 32'd0, value, error, aborted);
+    if (!last_read_exact)
+      fail("bench: the read on the drop edge did not find the bridge idle");
+    if (setup_clk_rises + CAPTURE_EDGE != capture_rise)
+      fail($sformatf("bench: the setup edge fell after clk edge %0d, so the capture edge is %0d, not the %0d predicted",
+                     setup_clk_rises, setup_clk_rises + CAPTURE_EDGE, capture_rise));
+    if (last_drop_rise[lane] != capture_rise)
+      fail($sformatf("bench: lane %0d dropped at clk edge %0d, not on the capture edge %0d", lane,
+                     last_drop_rise[lane], capture_rise));
+    if (error || value != held)
+      fail($sformatf("read capturing on a drop edge of lane %0d returned %0d (slverr %0d), expected %0d without that drop",
+                     lane, value, error, held));
+    read_drop_expect(lane, 32'd1, "read back to back after a capture on a drop edge");
+  endtask
+
   // Poll STATUS until the bridge stops answering with an error
   task automatic status_after_init();
     bit [31:0] read_data;
@@ -1096,6 +1302,9 @@
         wait_edges(30);
         apb_transfer(1'b0, 12'h004, 32'd0, read_data, error, aborted);
         apb_transfer(1'b1, 12'h000, 32'd5, read_data, error, aborted);
+        apb_transfer(1'b0, 12'h014, 32'd0, read_data, error, aborted);
+        if (!error)
+          fail("DROP_COUNT1 read during the core reset completed without apb_slverr");
         @(posedge rst_n);
         phase("access on the first pclk edge after rst_n rises");
         apb_transfer(1'b0, 12'h010, 32'd0, read_data, error, aborted, 0, 1'b0, 1'b1);
@@ -1161,6 +1370,72 @@
     wait_edges(300);
     drain();
     read_drop_counts();
+
+    // Program low thresholds again after each core reset, which sets them all to ones
+    for (int round = 0; round < 2; round++) begin
+      phase("traffic with drops on every lane");
+      tick_period = 0;
+      wait_edges(50);
+      program_thresholds(24, 16, 400, queues);
+      tick_period = 4;
+      build_flows(512, -1);
+      for (int f = 0; f < 256; f++)
+        flow_queue[f] = 9'(queues[f % queues.size()]);
+      set_lanes(MODE_UNIFORM);
+      wait_edges(300);
+      ack_window_reset(round == 1, 2 + round);
+    end
+    set_lanes(MODE_UNIFORM);
+    wait_edges(300);
+    drain();
+  endtask
+
+  // Core reset during a DROP_COUNT read in mid-traffic, placed against the capture edge. The acknowledge falls at
+  // the second clk edge after rst_n falls, so rst_n falling just after the clk edge two before the first one past
+  // the next pclk edge leaves that pclk edge inside the window, and just before it leaves none.
+  task automatic ack_window_reset(bit late, int lane);
+    longint capture_rise;
+    longint boundary_rise;
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    phase(late ? "core reset with a pclk edge inside the acknowledge window"
+               : "core reset with no pclk edge inside the acknowledge window");
+    wait_edges(100);
+    fork
+      apb_transfer(1'b0, 12'(12'h010 + 4 * lane), 32'd0, value, error, aborted);
+      begin
+        wait (apb_sel);
+        @(posedge pclk);
+        capture_rise = clk_rises + CAPTURE_EDGE;
+        boundary_rise = clk_rise_after($realtime + PCLK_PERIOD) - 2;
+        // Drop rst_n half a cycle after the boundary edge, or half a cycle before it
+        wait_clk_rise(late ? boundary_rise : boundary_rise - 1);
+        @(negedge clk);
+        rst_n = 1'b0;
+        core_change_time = $realtime;
+        lane_mode[lane] = MODE_IDLE;
+        offer_valid[lane] = 1'b0;
+        $display("[%0.1f ns] %s: capture at clk edge %0d, rst_n falls after clk edge %0d, the next pclk edge after clk edge %0d",
+                 $realtime, test_name, capture_rise, clk_rises, boundary_rise + 1);
+        wait_edges(20);
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+    join
+    if (!last_read_exact || !model.exact_known)
+      fail("bench: the read before the core reset did not find the bridge idle");
+    else if (model.exact_value == 32'd0)
+      fail($sformatf("bench: lane %0d had no drop to capture before the core reset", lane));
+    if (late && (error || value != model.exact_value))
+      fail($sformatf("read across a core reset with a pclk edge in the acknowledge window returned %0d (slverr %0d), expected the captured %0d",
+                     value, error, model.exact_value));
+    if (!late && (!error || value != 32'd0))
+      fail($sformatf("read across a core reset with no pclk edge in the acknowledge window returned %0d (slverr %0d), expected 0 with slverr",
+                     value, error));
+    wait_core_ready();
+    status_after_init();
+    read_drop_expect(lane, 32'd0, "first DROP_COUNT read after the core reset");
   endtask
 
   task automatic test_reset_apb();
@@ -1224,6 +1499,84 @@
     read_drop_counts();
     if (model.primary().queue_drops[77] == 0)
       fail("no drop on queue 77 after its threshold was lowered");
+
+    phase("APB reset during DROP_COUNT reads of an idle bridge, on every lane at each point of the read");
+    drop_burst(333, 5);
+    for (int l = 0; l < LANES; l++)
+      apb_reset_read(l, RESET_BEFORE_SETUP, 0, 1'b0, "presetn fell on the pclk edge that drives the setup phase");
+    drop_burst(333, 3);
+    for (int l = 0; l < LANES; l++)
+      apb_reset_read(l, RESET_BEFORE_CAPTURE, 0, l % 2 == 1, "presetn fell after the setup edge, before the capture edge");
+    drop_burst(333, 4);
+    for (int l = 0; l < LANES; l++)
+      apb_reset_read(l, RESET_AT_CAPTURE, 0, l % 2 == 0, "presetn fell at the capture edge");
+    drop_burst(333, 2);
+    for (int l = 0; l < LANES; l++)
+      apb_reset_read(l, RESET_NONE, 1, 1'b0, "presetn fell just before the first access edge");
+    check_drop_totals();
+
+    phase("APB reset during DROP_COUNT reads of a busy bridge, on every lane");
+    drop_burst(333, 3);
+    for (int l = 0; l < LANES; l++)
+      busy_reset_read(l);
+    wait_edges(100);
+    check_drop_totals();
+  endtask
+
+  // A read cut by presetn on an idle bridge, then a DROP_COUNT read on the first pclk edge after presetn rises.
+  // The read loses the count at its capture edge unless presetn fell before the setup edge.
+  task automatic apb_reset_read(int lane, int plan, int reset_at, bit short_reset, string what);
+    bit [31:0] count;
+    bit [31:0] lost;
+    bit [31:0] expected;
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    count = model.primary().drop_count[lane];
+    if (count == 32'd0)
+      fail($sformatf("bench: no drop counted on lane %0d", lane));
+    repeat (APB_IDLE_GAP + 1) @(negedge pclk);
+    lost = model.lost_count[lane];
+    apb_transfer(1'b0, 12'(12'h010 + 4 * lane), 32'd0, value, error, aborted, reset_at, 1'b0, 1'b0, plan,
+                 short_reset);
+    if (!aborted || !last_read_exact)
+      fail($sformatf("bench: the DROP_COUNT%0d read was not cut on an idle bridge", lane));
+    if (short_reset)
+      phase($sformatf("%s, and rose again one clk edge later", what));
+    else
+      repeat (3) @(negedge pclk);
+    apb_transfer(1'b0, 12'(12'h010 + 4 * lane), 32'd0, value, error, aborted, 0, 1'b1, 1'b1);
+    expected = (plan == RESET_BEFORE_SETUP) ? count : 32'd0;
+    if (model.lost_count[lane] - lost != count - expected)
+      fail($sformatf("bench: the model lost %0d of lane %0d, not %0d", model.lost_count[lane] - lost, lane,
+                     count - expected));
+    if (error)
+      fail($sformatf("DROP_COUNT%0d read on the first pclk edge after the APB reset ended with apb_slverr", lane));
+    else if (value != expected)
+      fail($sformatf("%s: DROP_COUNT%0d read %0d after the APB reset, expected %0d", what, lane, value, expected));
+  endtask
+
+  // A DROP_COUNT read cut while the bridge is busy: once as the first access after an APB reset, cut at one of its
+  // access edges, and once right after another access, cut before its first access edge
+  task automatic busy_reset_read(int lane);
+    bit [31:0] value;
+    bit error;
+    bit aborted;
+    repeat (APB_IDLE_GAP + 1) @(negedge pclk);
+    presetn = 1'b0;
+    repeat (3) @(negedge pclk);
+    apb_transfer(1'b0, 12'(12'h010 + 4 * lane), 32'd0, value, error, aborted, 4 + lane, 1'b1);
+    if (!aborted || last_read_exact)
+      fail($sformatf("bench: the DROP_COUNT%0d read after the APB reset was not cut on a busy bridge", lane));
+    repeat (3) @(negedge pclk);
+    apb_transfer(1'b0, 12'h004, 32'd0, value, error, aborted, 0, 1'b1);
+    apb_transfer(1'b0, 12'(12'h010 + 4 * lane), 32'd0, value, error, aborted, 1);
+    if (!aborted || last_read_exact)
+      fail($sformatf("bench: the DROP_COUNT%0d read after STATUS was not cut on a busy bridge", lane));
+    repeat (3) @(negedge pclk);
+    apb_transfer(1'b0, 12'(12'h010 + 4 * lane), 32'd0, value, error, aborted, 0, 1'b1);
+    if (error)
+      fail($sformatf("DROP_COUNT%0d read on the first pclk edge after the APB reset ended with apb_slverr", lane));
   endtask
 
   task automatic test_apb();
@@ -1320,6 +1673,77 @@
     read_drop_counts();
     if (model.primary().epoch_advances < 5)
       fail("the epoch hardly advanced");
+    read_to_clear();
+  endtask
+
+  task automatic read_to_clear();
+    int queues [$];
+    bit [31:0] value;
+    bit [31:0] counts [LANES];
+    int found [LANES];
+    int lane;
+    phase("DROP_COUNT reads in mid-traffic on every lane, some back to back");
+    // Stop the ticks while the thresholds are written, so that no write can straddle an epoch advance
+    tick_period = 0;
+    wait_edges(50);
+    program_thresholds(24, 16, 400, queues);
+    apb_write_register(12'h000, 32'd16);
+    build_flows(512, -1);
+    for (int f = 0; f < 256; f++)
+      flow_queue[f] = 9'(queues[f % queues.size()]);
+    tick_period = 4;
+    fill_mode = 1;
+    exact_drop_reads = 0;
+    set_lanes(MODE_UNIFORM);
+    wait_edges(200);
+    for (int l = 0; l < LANES; l++)
+      found[l] = 0;
+    for (int i = 0; i < 24; i++) begin
+      lane = i % LANES;
+      wait_edges((i % 3 == 0) ? 20 : 120);
+      apb_read_register(12'(12'h010 + 4 * lane), value);
+      if (value != 32'd0)
+        found[lane]++;
+      if (i % 4 == 3)
+        apb_read_register(12'(12'h010 + 4 * lane), value);
+    end
+    drain();
+    check_drop_totals();
+    for (int l = 0; l < LANES; l++)
+      if (found[l] == 0)
+        fail($sformatf("no read in mid-traffic found a drop on lane %0d", l));
+    if (exact_drop_reads == 0)
+      fail("bench: no DROP_COUNT read in mid-traffic found the bridge idle");
+
+    phase("reads that capture on a drop edge, each followed by a read back to back");
+    tick_period = 0;
+    write_threshold(290, 32'd0);
+    set_lanes(MODE_SCRIPT);
+    for (int l = 0; l < LANES; l++)
+      drop_edge_read(l, 290);
+
+    phase("DROP_COUNT writes and reads of other registers leave the counts");
+    drop_burst(290, 6);
+    for (int l = 0; l < LANES; l++) begin
+      counts[l] = model.primary().drop_count[l];
+      if (counts[l] == 32'd0)
+        fail($sformatf("bench: no drop counted on lane %0d", l));
+      apb_write_register(12'(12'h010 + 4 * l), 32'hFFFFFFFF);
+      apb_write_register(12'(12'h010 + 4 * l), 32'd0);
+    end
+    apb_read_register(12'h000, value);
+    apb_read_register(12'h004, value);
+    apb_read_register(12'h008, value);
+    apb_read_register(12'h00C, value);
+    apb_read_register(12'h020, value);
+    apb_read_register(12'(12'h800 + 4 * 290), value);
+
+    phase("reads of the idle block with the back region's gate closed: N, then 0");
+    wait_edges(100);
+    for (int l = 0; l < LANES; l++) begin
+      read_drop_expect(l, counts[l], "first read of the idle block");
+      read_drop_expect(l, 32'd0, "second read of the idle block");
+    end
   endtask
 
   task automatic test_epoch();
@@ -1647,6 +2071,10 @@
     pclk_rises = 0;
     pclk_rise_time = 0.0;
     setup_pclk = -1;
+    clk_rises = 0;
+    clk_rise_time = 0.0;
+    clk_period_seen = 1.0;
+    setup_clk_rises = -1;
     core_release_pclk = -1;
     apb_release_pclk = -1;
     judging = 1'b0;
@@ -1666,6 +2094,11 @@
     port_decisions = 0;
     window_decisions = 0;
     ready_required = 1'b0;
+    apb_quiet_since = 0.0;
+    last_read_exact = 1'b0;
+    exact_drop_reads = 0;
+    core_resets = 0;
+    in_core_reset = 1'b0;
     hot_queue = -1;
     one_bank = 0;
     heavy_hash = 32'd0;
@@ -1688,6 +2121,9 @@
       accepted_total[l] = 0;
       ready_low_run[l] = 0;
       ready_low_longest[l] = 0;
+      port_drops[l] = 0;
+      read_sum[l] = 32'd0;
+      last_drop_rise[l] = -1;
     end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1754,6 +2190,7 @@
     phase("drain and final checks");
     drain();
     wait_edges(30);
+    check_drop_totals();
     $display("FIGURE model_timings_most %0d", model.most_timings);
     finish_bench();
   end
