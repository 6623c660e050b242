// Admission unit reference model

`timescale 1ns/1ps

package adm_model_pkg;

  localparam int LANES = 4;
  localparam int QUEUE_BANKS = 8;
  localparam int FLOW_WORDS = 128;
  localparam int QUEUE_WORDS = 64;
  localparam int WINDOW = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int THRESHOLD_FORCE = 8;
  localparam int SWEEP_FORCE = 64;
  localparam int FLOW_SWEEP_QUOTA = 10;
  localparam int QUEUE_SWEEP_QUOTA = 5;
  localparam int ISSUE_TO_DECISION = 12;
  localparam int FILL_AGE = 5;
  localparam int COUNT_MAX = 4095;
  localparam int FLOWS_MAX = 16383;
  localparam int HISTORY = 64;

  typedef struct packed {
    bit [31:0] hash;
    bit [8:0] queue;
    bit [13:0] length;
    bit [7:0] tag;
  } descriptor_t;

  typedef struct packed {
    bit [3:0] fbank;
    bit [6:0] fword;
    bit [1:0] bucket;
    bit [8:0] units;
    bit [2:0] qbank;
    bit [5:0] qword;
    bit [8:0] queue;
    bit [7:0] tag;
    longint accept_edge;
  } entry_t;

  typedef struct packed {
    longint sample_edge;
    longint accept_edge;
    bit [8:0] queue;
    bit [7:0] tag;
    bit new_flow;
    bit [11:0] count;
    bit [13:0] current;
    bit [13:0] previous;
    bit [25:0] threshold;
  } decision_t;

  // Index and unit functions

  function automatic bit [3:0] flow_bank_of(bit [31:0] hash, int flow_banks);
    bit [31:0] product;
    product = 32'(hash[31:16]) * 32'(flow_banks);
    return product[19:16];
  endfunction

  function automatic bit [8:0] units_of(bit [13:0] length);
    bit [14:0] rounded;
    if (length == 0)
      return 9'd1;
    rounded = 15'(length) + 15'd63;
    return 9'(rounded >> 6);
  endfunction

  function automatic bit [2:0] queue_bank_of(bit [8:0] queue);
    return queue[2:0] ^ queue[5:3] ^ queue[8:6];
  endfunction

  function automatic bit [3:0] next_epoch(bit [3:0] epoch);
    return (epoch == 4'd15) ? 4'd1 : epoch + 4'd1;
  endfunction

  function automatic bit [3:0] previous_epoch(bit [3:0] epoch);
    return (epoch == 4'd1) ? 4'd15 : epoch - 4'd1;
  endfunction

  function automatic entry_t entry_of(descriptor_t descriptor, int flow_banks, longint accept_edge);
    entry_t entry;
    entry.fbank = flow_bank_of(descriptor.hash, flow_banks);
    entry.fword = descriptor.hash[6:0];
    entry.bucket = descriptor.hash[8:7];
    entry.units = units_of(descriptor.length);
    entry.qbank = queue_bank_of(descriptor.queue);
    entry.qword = descriptor.queue[8:3];
    entry.queue = descriptor.queue;
    entry.tag = descriptor.tag;
    entry.accept_edge = accept_edge;
    return entry;
  endfunction

  // Queue word fields

  function automatic bit [63:0] queue_word(bit [25:0] threshold, bit [13:0] current, bit [13:0] previous,
                                           bit [3:0] epoch);
    return {6'd0, epoch, previous, current, threshold};
  endfunction

  // Roll a queue word to the stamp of the operation that touches it
  function automatic bit [63:0] roll(bit [63:0] word, bit [3:0] stamp);
    bit [3:0] tag;
    tag = word[57:54];
    if (tag == stamp)
      return word;
    if (tag == previous_epoch(stamp))
      word[53:40] = word[39:26];
    else
      word[53:40] = 14'd0;
    word[39:26] = 14'd0;
    word[57:54] = stamp;
    return word;
  endfunction

  function automatic bit drop_of(bit [11:0] count, bit [13:0] current, bit [13:0] previous, bit [25:0] threshold,
                                 bit [3:0] fill);
    longint flows;
    longint load;
    longint limit;
    flows = (current > previous) ? longint'(current) : longint'(previous);
    if (flows < 1)
      flows = 1;
    load = longint'(count) * flows * 16;
    limit = longint'(threshold) * (16 - longint'(fill));
    return load > limit;
  endfunction

  function automatic bit [9:0] decision_data(decision_t decision, bit [3:0] fill);
    return {drop_of(decision.count, decision.current, decision.previous, decision.threshold, fill),
            decision.new_flow, decision.tag};
  endfunction

  // One timing of the block: every register the outputs depend on
  class adm_state #(int FLOW_BANKS = 12);

    bit [63:0] flow_table [FLOW_BANKS][FLOW_WORDS];
    bit [63:0] queue_table [QUEUE_BANKS][QUEUE_WORDS];
    longint table_signature;

    entry_t fifo [LANES][$];
    bit input_valid [LANES];
    entry_t input_entry [LANES];
    bit [1:0] rotation;

    bit [3:0] epoch;
    bit [15:0] tick_count;
    bit tick_q;
    bit [15:0] epoch_length;

    int flow_owed [FLOW_BANKS];
    int flow_starve [FLOW_BANKS];
    bit [6:0] flow_pointer [FLOW_BANKS];
    int queue_owed [QUEUE_BANKS];
    int queue_starve [QUEUE_BANKS];
    bit [5:0] queue_pointer [QUEUE_BANKS];

    bit threshold_pending;
    int threshold_wait;
    bit [2:0] threshold_qbank;
    bit [5:0] threshold_qword;
    bit [25:0] threshold_value;

    // open APB write: applied in this timing, and when its effect was complete
    bit write_applied;
    bit write_complete;
    real write_complete_time;

    decision_t pending [LANES][$];
    bit [31:0] drop_count [LANES];

    // desc_ready expected at the next edge
    bit ready_next [LANES];

    // coverage of the directed cases, not compared between timings
    longint max_latency;
    longint lane_latency [LANES];
    int decisions_seen;
    int drops_seen;
    int queue_drops [512];
    int queue_decisions [512];
    int merged_four;
    int merged_mixed;
    int saturated;
    int epoch_wraps;
    int epoch_advances;
    int forced_flow_sweeps;
    int forced_queue_sweeps;
    int forced_thresholds;
    int threshold_writes;
    int flow_same_word;
    int queue_same_word;
    int passed_entries;
    int shared_bucket_hits;
    int largest_current;
    int last_flow_word [FLOW_BANKS];
    int last_queue_word [QUEUE_BANKS];
    bit [8:0] bucket_queue [FLOW_BANKS][FLOW_WORDS][4];

    function new();
      reset();
    endfunction

    // Return to the state that initialization leaves
    function void reset();
      for (int b = 0; b < FLOW_BANKS; b++) begin
        for (int w = 0; w < FLOW_WORDS; w++)
          flow_table[b][w] = 64'd0;
        flow_owed[b] = 0;
        flow_starve[b] = 0;
        flow_pointer[b] = 7'd0;
        last_flow_word[b] = -1;
      end
      for (int j = 0; j < QUEUE_BANKS; j++) begin
        for (int w = 0; w < QUEUE_WORDS; w++)
          queue_table[j][w] = queue_word(26'h3FFFFFF, 14'd0, 14'd0, 4'd0);
        queue_owed[j] = 0;
        queue_starve[j] = 0;
        queue_pointer[j] = 6'd0;
        last_queue_word[j] = -1;
      end
      table_signature = 0;
      for (int l = 0; l < LANES; l++) begin
        fifo[l].delete();
        pending[l].delete();
        input_valid[l] = 1'b0;
        input_entry[l] = '0;
        drop_count[l] = 32'd0;
        ready_next[l] = 1'b1;
      end
      rotation = 2'd0;
      epoch = 4'd1;
      tick_count = 16'd0;
      tick_q = 1'b0;
      epoch_length = 16'd1024;
      threshold_pending = 1'b0;
      threshold_wait = 0;
      threshold_qbank = 3'd0;
      threshold_qword = 6'd0;
      threshold_value = 26'd0;
      write_applied = 1'b0;
      write_complete = 1'b0;
      write_complete_time = 0.0;
    endfunction

    function void clear_statistics();
      max_latency = 0;
      for (int l = 0; l < LANES; l++)
        lane_latency[l] = 0;
      decisions_seen = 0;
      drops_seen = 0;
      for (int q = 0; q < 512; q++) begin
        queue_drops[q] = 0;
        queue_decisions[q] = 0;
      end
      merged_four = 0;
      merged_mixed = 0;
      saturated = 0;
      epoch_wraps = 0;
      epoch_advances = 0;
      forced_flow_sweeps = 0;
      forced_queue_sweeps = 0;
      forced_thresholds = 0;
      threshold_writes = 0;
      flow_same_word = 0;
      queue_same_word = 0;
      passed_entries = 0;
      shared_bucket_hits = 0;
      largest_current = 0;
    endfunction

    function adm_state #(FLOW_BANKS) clone();
      adm_state #(FLOW_BANKS) copy;
      copy = new();
      copy.flow_table = flow_table;
      copy.queue_table = queue_table;
      copy.table_signature = table_signature;
      copy.fifo = fifo;
      copy.input_valid = input_valid;
      copy.input_entry = input_entry;
      copy.rotation = rotation;
      copy.epoch = epoch;
      copy.tick_count = tick_count;
      copy.tick_q = tick_q;
      copy.epoch_length = epoch_length;
      copy.flow_owed = flow_owed;
      copy.flow_starve = flow_starve;
      copy.flow_pointer = flow_pointer;
      copy.queue_owed = queue_owed;
      copy.queue_starve = queue_starve;
      copy.queue_pointer = queue_pointer;
      copy.threshold_pending = threshold_pending;
      copy.threshold_wait = threshold_wait;
      copy.threshold_qbank = threshold_qbank;
      copy.threshold_qword = threshold_qword;
      copy.threshold_value = threshold_value;
      copy.write_applied = write_applied;
      copy.write_complete = write_complete;
      copy.write_complete_time = write_complete_time;
      copy.pending = pending;
      copy.drop_count = drop_count;
      copy.ready_next = ready_next;
      copy.max_latency = max_latency;
      copy.lane_latency = lane_latency;
      copy.decisions_seen = decisions_seen;
      copy.drops_seen = drops_seen;
      copy.queue_drops = queue_drops;
      copy.queue_decisions = queue_decisions;
      copy.merged_four = merged_four;
      copy.merged_mixed = merged_mixed;
      copy.saturated = saturated;
      copy.epoch_wraps = epoch_wraps;
      copy.epoch_advances = epoch_advances;
      copy.forced_flow_sweeps = forced_flow_sweeps;
      copy.forced_queue_sweeps = forced_queue_sweeps;
      copy.forced_thresholds = forced_thresholds;
      copy.threshold_writes = threshold_writes;
      copy.flow_same_word = flow_same_word;
      copy.queue_same_word = queue_same_word;
      copy.passed_entries = passed_entries;
      copy.shared_bucket_hits = shared_bucket_hits;
      copy.largest_current = largest_current;
      copy.last_flow_word = last_flow_word;
      copy.last_queue_word = last_queue_word;
      copy.bucket_queue = bucket_queue;
      return copy;
    endfunction

    // Compare everything that decides later outputs
    function bit same_as(adm_state #(FLOW_BANKS) other);
      if (table_signature != other.table_signature)
        return 1'b0;
      if (rotation != other.rotation || epoch != other.epoch || tick_count != other.tick_count)
        return 1'b0;
      if (tick_q != other.tick_q || epoch_length != other.epoch_length)
        return 1'b0;
      if (threshold_pending != other.threshold_pending || write_applied != other.write_applied)
        return 1'b0;
      if (write_complete != other.write_complete)
        return 1'b0;
      if (threshold_pending) begin
        if (threshold_wait != other.threshold_wait || threshold_qbank != other.threshold_qbank)
          return 1'b0;
        if (threshold_qword != other.threshold_qword || threshold_value != other.threshold_value)
          return 1'b0;
      end
      for (int b = 0; b < FLOW_BANKS; b++) begin
        if (flow_owed[b] != other.flow_owed[b] || flow_starve[b] != other.flow_starve[b])
          return 1'b0;
        if (flow_pointer[b] != other.flow_pointer[b])
          return 1'b0;
      end
      for (int j = 0; j < QUEUE_BANKS; j++) begin
        if (queue_owed[j] != other.queue_owed[j] || queue_starve[j] != other.queue_starve[j])
          return 1'b0;
        if (queue_pointer[j] != other.queue_pointer[j])
          return 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (input_valid[l] != other.input_valid[l] || drop_count[l] != other.drop_count[l])
          return 1'b0;
        if (ready_next[l] != other.ready_next[l])
          return 1'b0;
        if (fifo[l].size() != other.fifo[l].size() || pending[l].size() != other.pending[l].size())
          return 1'b0;
        for (int p = 0; p < fifo[l].size(); p++)
          if (fifo[l][p] != other.fifo[l][p])
            return 1'b0;
        for (int p = 0; p < pending[l].size(); p++)
          if (pending[l][p] != other.pending[l][p])
            return 1'b0;
      end
      for (int b = 0; b < FLOW_BANKS; b++)
        for (int w = 0; w < FLOW_WORDS; w++)
          if (flow_table[b][w] != other.flow_table[b][w])
            return 1'b0;
      for (int j = 0; j < QUEUE_BANKS; j++)
        for (int w = 0; w < QUEUE_WORDS; w++)
          if (queue_table[j][w] != other.queue_table[j][w])
            return 1'b0;
      return 1'b1;
    endfunction

    // Keep the larger coverage counts when two timings merge
    function void absorb(adm_state #(FLOW_BANKS) other);
      if (other.max_latency > max_latency)
        max_latency = other.max_latency;
      for (int l = 0; l < LANES; l++)
        if (other.lane_latency[l] > lane_latency[l])
          lane_latency[l] = other.lane_latency[l];
    endfunction

    function longint mix(int index, bit [63:0] value);
      longint product;
      product = (longint'(value) ^ (longint'(index) << 40)) * 64'h9E3779B97F4A7C15;
      return product ^ (product >> 29);
    endfunction

    function void write_flow(int bank, int word, bit [63:0] value);
      table_signature += mix(bank * FLOW_WORDS + word, value) - mix(bank * FLOW_WORDS + word, flow_table[bank][word]);
      flow_table[bank][word] = value;
    endfunction

    function void write_queue(int bank, int word, bit [63:0] value);
      table_signature += mix(4096 + bank * QUEUE_WORDS + word, value)
                         - mix(4096 + bank * QUEUE_WORDS + word, queue_table[bank][word]);
      queue_table[bank][word] = value;
    endfunction

    // Descriptor accepted at the lane port
    function void accept(int lane, entry_t entry);
      input_valid[lane] = 1'b1;
      input_entry[lane] = entry;
    endfunction

    // Threshold write posted to issue by the APB bridge
    function void post_threshold(bit [8:0] queue, bit [25:0] value);
      threshold_pending = 1'b1;
      threshold_wait = 0;
      threshold_qbank = queue_bank_of(queue);
      threshold_qword = queue[8:3];
      threshold_value = value;
    endfunction

    // Compare the decisions due at this edge with the lane outputs
    function string check_decisions(longint edge_index, bit [3:0] seen_valid, bit [39:0] seen_data,
                                    bit [3:0] fill);
      string message;
      message = "";
      for (int l = 0; l < LANES; l++) begin
        bit expected;
        decision_t decision;
        bit [9:0] data;
        expected = 1'b0;
        if (pending[l].size() > 0) begin
          if (pending[l][0].sample_edge < edge_index)
            return $sformatf("lane %0d: decision for tag %02h due at edge %0d never checked", l,
                             pending[l][0].tag, pending[l][0].sample_edge);
          expected = (pending[l][0].sample_edge == edge_index);
        end
        if (expected != seen_valid[l]) begin
          if (expected)
            return $sformatf("lane %0d: expected decision (tag %02h, queue %0d, accepted at edge %0d), dec_valid low",
                             l, pending[l][0].tag, pending[l][0].queue, pending[l][0].accept_edge);
          return $sformatf("lane %0d: dec_valid high with data %03h, no decision expected", l,
                           seen_data[l*10 +: 10]);
        end
        if (expected) begin
          decision = pending[l].pop_front();
          data = decision_data(decision, fill);
          if (data != seen_data[l*10 +: 10])
            return $sformatf("lane %0d: expected {drop %0d, new_flow %0d, tag %02h}, seen {drop %0d, new_flow %0d, tag %02h} (queue %0d, count %0d, current %0d, previous %0d, threshold %0d, fill %0d, accepted at edge %0d)",
                             l, data[9], data[8], data[7:0], seen_data[l*10+9], seen_data[l*10+8],
                             seen_data[l*10 +: 8], decision.queue, decision.count, decision.current,
                             decision.previous, decision.threshold, fill, decision.accept_edge);
          if (data[9])
            drop_count[l] = drop_count[l] + 32'd1;
          decisions_seen++;
          queue_decisions[decision.queue]++;
          if (int'(decision.current) > largest_current)
            largest_current = int'(decision.current);
          if (data[9]) begin
            drops_seen++;
            queue_drops[decision.queue]++;
          end
          if (edge_index - decision.accept_edge > max_latency)
            max_latency = edge_index - decision.accept_edge;
          if (edge_index - decision.accept_edge > lane_latency[l])
            lane_latency[l] = edge_index - decision.accept_edge;
        end
      end
      return message;
    endfunction

    // Drop counter of a lane after the decision due at the next edge
    function bit [31:0] drop_count_ahead(int lane, longint edge_index, bit [3:0] fill);
      bit [9:0] data;
      if (pending[lane].size() > 0 && pending[lane][0].sample_edge == edge_index) begin
        data = decision_data(pending[lane][0], fill);
        if (data[9])
          return drop_count[lane] + 32'd1;
      end
      return drop_count[lane];
    endfunction

    // Compare desc_ready with the value predicted at the previous edge
    function string check_ready(bit [3:0] seen_ready);
      for (int l = 0; l < LANES; l++)
        if (seen_ready[l] != ready_next[l])
          return $sformatf("lane %0d: desc_ready %0d, expected %0d", l, seen_ready[l], ready_next[l]);
      return "";
    endfunction

    // Advance the registers by one clock edge
    function string step(longint edge_index, real edge_time, bit tick, bit [3:0] ready);
      bit flow_reserved [FLOW_BANKS];
      bit flow_forced [FLOW_BANKS];
      bit flow_used [FLOW_BANKS];
      bit flow_sweep [FLOW_BANKS];
      bit queue_reserved [QUEUE_BANKS];
      bit queue_forced [QUEUE_BANKS];
      bit queue_used [QUEUE_BANKS];
      bit [5:0] queue_used_word [QUEUE_BANKS];
      bit queue_sweep [QUEUE_BANKS];
      bit threshold_forced;
      bit threshold_issue;
      int pick [LANES];
      bit new_flow [LANES];
      bit [11:0] count [LANES];
      bit [13:0] current [LANES];
      bit [13:0] previous [LANES];
      bit [25:0] threshold [LANES];
      bit [3:0] stamp;
      bit any_window;
      bit owed_any;
      bit due;

      stamp = epoch;

      // Reserve slots for forced operations
      threshold_forced = threshold_pending && (threshold_wait >= THRESHOLD_FORCE);
      for (int b = 0; b < FLOW_BANKS; b++) begin
        flow_forced[b] = (flow_owed[b] > 0) && (flow_starve[b] >= SWEEP_FORCE);
        flow_reserved[b] = flow_forced[b];
        flow_used[b] = 1'b0;
        flow_sweep[b] = 1'b0;
      end
      for (int j = 0; j < QUEUE_BANKS; j++) begin
        queue_forced[j] = (queue_owed[j] > 0) && (queue_starve[j] >= SWEEP_FORCE);
        queue_reserved[j] = queue_forced[j] || (threshold_forced && threshold_qbank == j);
        queue_used[j] = 1'b0;
        queue_used_word[j] = 6'd0;
        queue_sweep[j] = 1'b0;
      end

      // Pick one entry per lane in rotating lane order
      any_window = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        int l;
        int depth;
        l = (int'(rotation) + i) % LANES;
        pick[l] = -1;
        depth = (fifo[l].size() < WINDOW) ? fifo[l].size() : WINDOW;
        if (depth > 0)
          any_window = 1'b1;
        for (int p = 0; p < depth; p++) begin
          entry_t entry;
          bit blocked;
          entry = fifo[l][p];
          blocked = 1'b0;
          for (int older = 0; older < p; older++)
            if (fifo[l][older].fbank == entry.fbank)
              blocked = 1'b1;
          if (flow_reserved[entry.fbank] || flow_used[entry.fbank])
            blocked = 1'b1;
          if (queue_reserved[entry.qbank])
            blocked = 1'b1;
          if (queue_used[entry.qbank] && queue_used_word[entry.qbank] != entry.qword)
            blocked = 1'b1;
          if (!blocked) begin
            pick[l] = p;
            flow_used[entry.fbank] = 1'b1;
            queue_used[entry.qbank] = 1'b1;
            queue_used_word[entry.qbank] = entry.qword;
            if (p > 0)
              passed_entries++;
            break;
          end
        end
      end

      // Fill the remaining slots with the threshold write and sweep visits
      threshold_issue = 1'b0;
      if (threshold_pending) begin
        if (threshold_forced)
          threshold_issue = 1'b1;
        else if (!queue_used[threshold_qbank] && !queue_forced[threshold_qbank])
          threshold_issue = 1'b1;
      end
      for (int b = 0; b < FLOW_BANKS; b++)
        if (flow_owed[b] > 0 && (flow_forced[b] || !flow_used[b]))
          flow_sweep[b] = 1'b1;
      for (int j = 0; j < QUEUE_BANKS; j++) begin
        if (queue_owed[j] > 0) begin
          if (queue_forced[j])
            queue_sweep[j] = !(threshold_forced && threshold_qbank == j);
          else
            queue_sweep[j] = !queue_used[j] && !(threshold_issue && threshold_qbank == j);
        end
      end

      // Flow banks: descriptor updates and sweep visits
      for (int l = 0; l < LANES; l++) begin
        if (pick[l] >= 0) begin
          entry_t entry;
          bit [63:0] word;
          bit [15:0] bucket;
          int sum;
          entry = fifo[l][pick[l]];
          word = flow_table[entry.fbank][entry.fword];
          bucket = word[16*entry.bucket +: 16];
          if (bucket[15:12] == stamp) begin
            new_flow[l] = 1'b0;
            sum = int'(bucket[11:0]) + int'(entry.units);
            if (sum >= COUNT_MAX) begin
              sum = COUNT_MAX;
              saturated++;
            end
            count[l] = 12'(sum);
            if (bucket_queue[entry.fbank][entry.fword][entry.bucket] != entry.queue)
              shared_bucket_hits++;
          end
          else begin
            new_flow[l] = 1'b1;
            count[l] = 12'(entry.units);
            bucket_queue[entry.fbank][entry.fword][entry.bucket] = entry.queue;
          end
          word[16*entry.bucket +: 16] = {stamp, count[l]};
          if (last_flow_word[entry.fbank] == int'(entry.fword))
            flow_same_word++;
          write_flow(entry.fbank, entry.fword, word);
        end
      end
      for (int b = 0; b < FLOW_BANKS; b++) begin
        int this_word;
        this_word = -1;
        for (int l = 0; l < LANES; l++)
          if (pick[l] >= 0 && fifo[l][pick[l]].fbank == b)
            this_word = fifo[l][pick[l]].fword;
        if (flow_sweep[b]) begin
          bit [63:0] word;
          word = flow_table[b][flow_pointer[b]];
          for (int k = 0; k < 4; k++)
            if (word[16*k+12 +: 4] != stamp)
              word[16*k +: 16] = 16'd0;
          write_flow(b, flow_pointer[b], word);
          this_word = flow_pointer[b];
          flow_pointer[b] = flow_pointer[b] + 7'd1;
          if (flow_forced[b])
            forced_flow_sweeps++;
        end
        last_flow_word[b] = this_word;
      end

      // Queue banks: merged group updates in lane order, threshold write, sweep visits
      for (int j = 0; j < QUEUE_BANKS; j++) begin
        int this_word;
        this_word = -1;
        if (queue_used[j]) begin
          bit [63:0] word;
          int running;
          int lanes_in_group;
          int new_in_group;
          word = roll(queue_table[j][queue_used_word[j]], stamp);
          running = int'(word[39:26]);
          lanes_in_group = 0;
          new_in_group = 0;
          for (int l = 0; l < LANES; l++) begin
            if (pick[l] >= 0 && fifo[l][pick[l]].qbank == j) begin
              if (new_flow[l]) begin
                running++;
                new_in_group++;
              end
              if (running > FLOWS_MAX)
                running = FLOWS_MAX;
              current[l] = 14'(running);
              previous[l] = word[53:40];
              threshold[l] = word[25:0];
              lanes_in_group++;
            end
          end
          if (lanes_in_group == 4)
            merged_four++;
          if (lanes_in_group > 1 && new_in_group > 0 && new_in_group < lanes_in_group)
            merged_mixed++;
          word[39:26] = 14'(running);
          this_word = queue_used_word[j];
          write_queue(j, queue_used_word[j], word);
        end
        if (threshold_issue && threshold_qbank == j) begin
          bit [63:0] word;
          word = roll(queue_table[j][threshold_qword], stamp);
          word[25:0] = threshold_value;
          this_word = threshold_qword;
          write_queue(j, threshold_qword, word);
        end
        if (queue_sweep[j]) begin
          this_word = queue_pointer[j];
          write_queue(j, queue_pointer[j], roll(queue_table[j][queue_pointer[j]], stamp));
          queue_pointer[j] = queue_pointer[j] + 6'd1;
          if (queue_forced[j])
            forced_queue_sweeps++;
        end
        if (this_word >= 0 && this_word == last_queue_word[j])
          queue_same_word++;
        last_queue_word[j] = this_word;
      end

      // Keep room for the input register and one more transfer, less the entry picked now
      for (int l = 0; l < LANES; l++) begin
        int held;
        held = fifo[l].size() + int'(input_valid[l]) + int'(ready[l]) - int'(pick[l] >= 0);
        ready_next[l] = (held < FIFO_DEPTH);
      end

      // Decisions leave a fixed number of edges after issue
      for (int l = 0; l < LANES; l++) begin
        if (pick[l] >= 0) begin
          decision_t decision;
          entry_t entry;
          entry = fifo[l][pick[l]];
          decision.sample_edge = edge_index + ISSUE_TO_DECISION;
          decision.accept_edge = entry.accept_edge;
          decision.queue = entry.queue;
          decision.tag = entry.tag;
          decision.new_flow = new_flow[l];
          decision.count = count[l];
          decision.current = current[l];
          decision.previous = previous[l];
          decision.threshold = threshold[l];
          pending[l].push_back(decision);
          fifo[l].delete(pick[l]);
        end
      end

      // Move accepted descriptors from the input registers into the FIFOs
      for (int l = 0; l < LANES; l++) begin
        if (input_valid[l]) begin
          fifo[l].push_back(input_entry[l]);
          input_valid[l] = 1'b0;
          if (fifo[l].size() > FIFO_DEPTH)
            return $sformatf("lane %0d accepted a descriptor (tag %02h, edge %0d) with %0d entries already queued",
                             l, input_entry[l].tag, input_entry[l].accept_edge, FIFO_DEPTH);
        end
      end

      // Count sweep starvation and threshold waiting
      owed_any = 1'b0;
      for (int b = 0; b < FLOW_BANKS; b++) begin
        if (flow_owed[b] > 0)
          owed_any = 1'b1;
        if (flow_sweep[b] || flow_owed[b] == 0)
          flow_starve[b] = 0;
        else if (flow_starve[b] < 255)
          flow_starve[b]++;
        if (flow_sweep[b])
          flow_owed[b]--;
      end
      for (int j = 0; j < QUEUE_BANKS; j++) begin
        if (queue_owed[j] > 0)
          owed_any = 1'b1;
        if (queue_sweep[j] || queue_owed[j] == 0)
          queue_starve[j] = 0;
        else if (queue_starve[j] < 255)
          queue_starve[j]++;
        if (queue_sweep[j])
          queue_owed[j]--;
      end
      if (threshold_issue) begin
        threshold_pending = 1'b0;
        threshold_wait = 0;
        threshold_writes++;
        if (threshold_forced)
          forced_thresholds++;
        if (write_applied && !write_complete) begin
          write_complete = 1'b1;
          write_complete_time = edge_time;
        end
      end
      else if (threshold_pending && threshold_wait < 255) begin
        threshold_wait++;
      end
      if (any_window)
        rotation = rotation + 2'd1;

      // Epoch timer
      due = (epoch_length != 16'd0) && (tick_count >= epoch_length);
      if (due && !owed_any) begin
        if (epoch == 4'd15)
          epoch_wraps++;
        epoch_advances++;
        epoch = next_epoch(epoch);
        tick_count = 16'd0;
        for (int b = 0; b < FLOW_BANKS; b++)
          flow_owed[b] = FLOW_SWEEP_QUOTA;
        for (int j = 0; j < QUEUE_BANKS; j++)
          queue_owed[j] = QUEUE_SWEEP_QUOTA;
      end
      else if (tick_q && !due) begin
        tick_count = tick_count + 16'd1;
      end
      tick_q = tick;
      return "";
    endfunction

  endclass

  // The set of timings that the free APB crossing allows, checked together against the ports.
  // A write to EPOCH_LEN or THRESHOLD may take effect at any core edge after its setup edge and before the edge at
  // which apb_ready is seen, so the model branches one timing per possible edge, drops every timing that an output
  // contradicts and merges timings that have become equal. Each decision must match a surviving timing, so once the
  // new threshold has been seen on a queue, every later decision on it must use it.
  class adm_model #(int FLOW_BANKS = 12);

    typedef adm_state #(FLOW_BANKS) state_t;

    state_t timings [$];
    bit [3:0] fill_history [HISTORY];
    string failure;
    int most_timings;

    // open write: 0 none, 1 EPOCH_LEN, 2 THRESHOLD
    int write_kind;
    real write_setup_time;
    bit write_done;
    real write_done_time;
    bit write_optional;
    real write_last_time;
    bit [8:0] write_queue;
    bit [31:0] write_data;

    // open read
    bit read_open;
    real read_setup_time;
    bit [11:0] read_address;
    bit [31:0] read_values [$];

    function new();
      state_t first;
      first = new();
      first.clear_statistics();
      timings.push_back(first);
      for (int h = 0; h < HISTORY; h++)
        fill_history[h] = 4'd0;
      failure = "";
      most_timings = 1;
      write_kind = 0;
      read_open = 1'b0;
    endfunction

    function state_t primary();
      return timings[0];
    endfunction

    // Core reset: one timing, back to the initialized state
    function void core_reset();
      while (timings.size() > 1)
        void'(timings.pop_back());
      timings[0].reset();
      write_kind = 0;
    endfunction

    function void note_value(bit [31:0] value);
      foreach (read_values[v])
        if (read_values[v] == value)
          return;
      if (read_values.size() < 512)
        read_values.push_back(value);
    endfunction

    // Register values a read could capture at this edge
    function void collect_read(longint edge_index);
      foreach (timings[t]) begin
        state_t s;
        s = timings[t];
        case (read_address)
          12'h000: note_value({16'd0, s.epoch_length});
          12'h004: note_value({24'd0, s.epoch, 4'd1});
          12'h010, 12'h014, 12'h018, 12'h01C: begin
            int lane;
            lane = (read_address - 12'h010) >> 2;
            note_value(s.drop_count[lane]);
            note_value(s.drop_count_ahead(lane, edge_index + 1,
                                          fill_history[(edge_index + 1 - FILL_AGE) % HISTORY]));
          end
          default: note_value(32'd0);
        endcase
      end
    endfunction

    // Apply the open write to one timing at this edge
    function void apply_write(state_t s, real edge_time);
      s.write_applied = 1'b1;
      if (write_kind == 1) begin
        s.epoch_length = write_data[15:0];
        s.write_complete = 1'b1;
        s.write_complete_time = edge_time;
      end
      else begin
        s.post_threshold(write_queue, write_data[25:0]);
        s.write_complete = 1'b0;
      end
    endfunction

    // One core clock edge: check the outputs, then advance every timing
    function bit core_edge(longint edge_index, real edge_time, bit [3:0] accepted, descriptor_t descriptor [LANES],
                           bit tick, bit [3:0] fill, bit [3:0] seen_valid, bit [39:0] seen_data,
                           bit [3:0] seen_ready, bit ready_known);
      state_t alive [$];
      string deaths [$];
      fill_history[edge_index % HISTORY] = fill;

      // Close a finished write: every timing must have completed it before the bridge acknowledged
      if (write_kind != 0 && write_done && write_done_time < edge_time) begin
        foreach (timings[t]) begin
          state_t s;
          s = timings[t];
          if (s.write_applied && s.write_complete && s.write_complete_time < write_done_time)
            alive.push_back(s);
          else
            deaths.push_back($sformatf("APB write to queue %0d or EPOCH_LEN not complete before apb_ready",
                                       write_queue));
        end
        timings = alive;
        alive.delete();
        foreach (timings[t]) begin
          timings[t].write_applied = 1'b0;
          timings[t].write_complete = 1'b0;
        end
        write_kind = 0;
        if (timings.size() == 0) begin
          failure = deaths[0];
          return 1'b0;
        end
      end

      // Check the decisions due at this edge
      foreach (timings[t]) begin
        string message;
        message = timings[t].check_decisions(edge_index, seen_valid, seen_data,
                                             fill_history[(edge_index - FILL_AGE) % HISTORY]);
        if (message == "" && ready_known)
          message = timings[t].check_ready(seen_ready);
        if (message == "")
          alive.push_back(timings[t]);
        else
          deaths.push_back(message);
      end
      timings = alive;
      alive.delete();

      // Step the survivors, then load the input registers with this edge's transfers
      foreach (timings[t]) begin
        string message;
        message = timings[t].step(edge_index, edge_time, tick, seen_ready);
        for (int l = 0; l < LANES; l++)
          if (accepted[l])
            timings[t].accept(l, entry_of(descriptor[l], FLOW_BANKS, edge_index));
        if (message == "")
          alive.push_back(timings[t]);
        else
          deaths.push_back(message);
      end
      timings = alive;
      alive.delete();

      if (timings.size() == 0) begin
        failure = (deaths.size() > 0) ? deaths[0] : "no timing left";
        for (int d = 1; d < deaths.size() && d < 4; d++)
          failure = $sformatf("%s\n  another timing: %s", failure, deaths[d]);
        return 1'b0;
      end

      // Branch for an open write that may take effect at this edge
      if (write_kind != 0 && edge_time > write_setup_time && !(write_done && edge_time >= write_done_time)
          && !(write_optional && edge_time > write_last_time)) begin
        int existing;
        existing = timings.size();
        for (int t = 0; t < existing; t++) begin
          if (!timings[t].write_applied) begin
            state_t branch;
            branch = timings[t].clone();
            apply_write(branch, edge_time);
            timings.push_back(branch);
          end
        end
      end
      if (write_kind != 0 && write_optional && edge_time > write_last_time) begin
        foreach (timings[t]) begin
          timings[t].write_applied = 1'b0;
          timings[t].write_complete = 1'b0;
        end
        write_kind = 0;
      end

      // Merge timings that have become equal
      for (int a = 0; a < timings.size(); a++) begin
        for (int b = timings.size() - 1; b > a; b--) begin
          if (timings[a].same_as(timings[b])) begin
            timings[a].absorb(timings[b]);
            timings.delete(b);
          end
        end
      end
      if (timings.size() > most_timings)
        most_timings = timings.size();

      if (read_open && edge_time > read_setup_time)
        collect_read(edge_index);
      return 1'b1;
    endfunction

    // APB write seen at the setup edge; only EPOCH_LEN and THRESHOLD change the core
    function void write_begin(real setup_time, bit [11:0] address, bit [31:0] data);
      write_kind = 0;
      if (address == 12'h000)
        write_kind = 1;
      else if (address >= 12'h800)
        write_kind = 2;
      write_setup_time = setup_time;
      write_done = 1'b0;
      write_optional = 1'b0;
      write_queue = 9'((address - 12'h800) >> 2);
      write_data = data;
      foreach (timings[t]) begin
        timings[t].write_applied = 1'b0;
        timings[t].write_complete = 1'b0;
      end
    endfunction

    function void write_end(real done_time);
      if (write_kind != 0) begin
        write_done = 1'b1;
        write_done_time = done_time;
      end
    endfunction

    // APB reset in mid-write: the write may or may not take effect up to a bound
    function void write_abandon(real last_time);
      if (write_kind != 0) begin
        write_optional = 1'b1;
        write_last_time = last_time;
      end
    endfunction

    function void read_begin(real setup_time, bit [11:0] address);
      read_open = 1'b1;
      read_setup_time = setup_time;
      read_address = address;
      read_values.delete();
    endfunction

    // Check read data against every value the register held during the access
    function bit read_end(bit [31:0] data, output string why);
      read_open = 1'b0;
      why = "";
      foreach (read_values[v])
        if (read_values[v] == data)
          return 1'b1;
      why = $sformatf("read of %03h returned %08h; the register held", read_address, data);
      foreach (read_values[v])
        if (v < 8)
          why = $sformatf("%s %08h", why, read_values[v]);
      if (read_values.size() == 0)
        why = $sformatf("%s nothing yet", why);
      return 1'b0;
    endfunction

    function void abandon_read();
      read_open = 1'b0;
    endfunction

    // Every accepted descriptor has had its decision
    function bit drained();
      foreach (timings[t]) begin
        for (int l = 0; l < LANES; l++)
          if (timings[t].fifo[l].size() != 0 || timings[t].pending[l].size() != 0 || timings[t].input_valid[l])
            return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
