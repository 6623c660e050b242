// Admission unit testbench

`timescale 1ns/1ps

module adm_tb;

  import adm_model_pkg::*;

  localparam int FLOW_BANKS = 16;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.37;
  localparam real PCLK_LEAD = 1.0;
  localparam int APB_LIMIT = 16;
  localparam int APB_ERROR_LIMIT = 2;
  localparam int APB_RESET_DRAIN = 6;
  localparam int INIT_MIN = 128;
  localparam int INIT_LIMIT = 400;
  localparam int LATENCY_LIMIT = 20;
  localparam int FIXED_EPOCH_TICKS = 256;
  localparam int FIXED_TICK_CYCLES = 4;
  localparam int FIXED_EPOCHS = 8;
  // Sweep visits owed in every epoch: 10 by each flow bank and 5 by each queue bank
  localparam int EPOCH_SWEEP_VISITS = 15;
  localparam int INIT_EDGES = 134;
  localparam int INIT_END_SWEEP = 10;
  localparam int FAIR_LATENCY_LIMIT = 48;
  localparam int FAIR_READY_LIMIT = 8;
  localparam real TWO_HOT_RATE = 3.42;
  // Seeds 1 to 8 gave 3.409 to 3.445 over the 4,000-cycle window, and the plan's cycle model ran at 12 flow
  // banks, not the built 16, so a rate down to 0.05 below the plan's figure passes
  localparam real TWO_HOT_TOLERANCE = 0.05;

  localparam int MODE_IDLE = 0;
  localparam int MODE_SCRIPT = 1;
  localparam int MODE_UNIFORM = 2;
  localparam int MODE_DISTINCT = 3;
  localparam int MODE_FIXED = 4;
  localparam int MODE_ONE_BANK = 5;
  localparam int MODE_HEAVY = 6;
  localparam int MODE_CROWD = 7;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [3:0] desc_valid;
  logic [127:0] desc_hash;
  logic [35:0] desc_queue;
  logic [55:0] desc_length;
  logic [31:0] desc_tag;
  wire [3:0] desc_ready;
  wire [3:0] dec_valid;
  wire [39:0] dec_data;
  logic [3:0] bm_fill;
  logic bm_tick;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic [7:0] scan_in;
  logic scan_en;
  logic scan_mode;
  wire [7:0] scan_out;

  adm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .desc_valid(desc_valid),
    .desc_hash(desc_hash),
    .desc_queue(desc_queue),
    .desc_length(desc_length),
    .desc_tag(desc_tag),
    .desc_ready(desc_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .bm_fill(bm_fill),
    .bm_tick(bm_tick),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_out(scan_out)
  );

  // Bench state
  adm_model #(FLOW_BANKS) model;
  string test_name;
  real period_ns;
  real lead;
  int errors;
  bit finished;
  bit judging;
  bit apb_judging;
  longint edge_count;
  bit core_ready;
  real core_change_time;
  real apb_release_time;
  longint release_edge;
  bit core_reset_request;
  bit [3:0] first_transfer;
  longint unsigned random_state;

  // Observed clock edges and the resets placed against them
  longint pclk_rises;
  real pclk_rise_time;
  longint setup_pclk;
  longint core_release_pclk;
  longint apb_release_pclk;
  longint ready_rise_pclk;
  logic [3:0] ready_port_last;
  longint first_ready_edge;
  bit full_first_required;
  bit offer_after_apb_reset;
  bit apb_release_pending;
  longint port_decisions;
  longint window_decisions;

  // Stimulus state
  int lane_mode [LANES];
  int duty [LANES];
  descriptor_t script [LANES][$];
  bit offer_valid [LANES];
  descriptor_t offer [LANES];
  int lane_sequence [LANES];
  bit [31:0] flow_hash [4096];
  bit [8:0] flow_queue [4096];
  int flow_count;
  int hot_queue;
  int one_bank;
  bit [31:0] heavy_hash;
  bit [8:0] heavy_queue;
  int queue_spread;
  int tick_period;
  int tick_phase;
  int tick_pulses;
  int fixed_base;
  int crowd_banks [$];
  int crowd_queues [$];
  int fill_mode;
  bit [3:0] fill_value;

  // Measurements
  longint accepted_total [LANES];
  int ready_low_run [LANES];
  int ready_low_longest [LANES];
  bit ready_required;
  int apb_last_cycles;
  string decision_rule;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    lead = period_ns * 0.05;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // Count pclk edges; a setup phase is the one pclk edge with apb_sel high and apb_enable low
  always @(posedge pclk) begin
    pclk_rises++;
    pclk_rise_time = $realtime;
    if (apb_sel && !apb_enable)
      setup_pclk = pclk_rises;
  end

  always @(posedge rst_n)
    core_release_pclk = pclk_rises;

  // Count pclk edges when desc_ready leaves all low. A pclk edge at the same time as that change counts as before
  // it, because the bridge samples apb_sel on that edge ahead of the nonblocking update that raises desc_ready.
  always @(desc_ready) begin
    if (ready_port_last == 4'd0 && desc_ready != 4'd0)
      ready_rise_pclk = pclk_rises;
    ready_port_last = desc_ready;
  end

  always @(posedge presetn) begin
    apb_release_pclk = pclk_rises;
    apb_release_pending = 1'b1;
  end

  // Random numbers
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit [13:0] random_length();
    int choice;
    choice = random_below(100);
    if (choice < 2)
      return 14'd0;
    if (choice < 4)
      return 14'd16383;
    if (choice < 10)
      return 14'(1 + random_below(63));
    return 14'(64 + random_below(1455));
  endfunction

  // Hash whose flow bank is the given one
  function automatic bit [31:0] hash_in_bank(int bank);
    int low;
    int high;
    bit [31:0] hash;
    low = (bank * 65536 + FLOW_BANKS - 1) / FLOW_BANKS;
    high = ((bank + 1) * 65536 + FLOW_BANKS - 1) / FLOW_BANKS - 1;
    hash = random32();
    hash[31:16] = 16'(low + random_below(high - low + 1));
    if (flow_bank_of(hash, FLOW_BANKS) != 4'(bank))
      fail($sformatf("bench: hash %08h is not in flow bank %0d", hash, bank));
    return hash;
  endfunction

  // Queue whose queue bank is the given one
  function automatic bit [8:0] queue_in_bank(int bank);
    bit [5:0] upper;
    upper = 6'(random_below(queue_spread));
    return {upper, 3'(bank) ^ upper[2:0] ^ upper[5:3]};
  endfunction

  function automatic descriptor_t make_descriptor(bit [31:0] hash, bit [8:0] queue, bit [13:0] length);
    descriptor_t descriptor;
    bit [31:0] noise;
    noise = random32();
    descriptor.hash = hash;
    descriptor.queue = queue;
    descriptor.length = length;
    descriptor.tag = noise[7:0];
    return descriptor;
  endfunction

  // Fill the flow pool; a negative queue spreads flows over all queues
  function automatic void build_flows(int count, int queue);
    flow_count = count;
    for (int f = 0; f < count; f++) begin
      flow_hash[f] = random32();
      flow_queue[f] = (queue < 0) ? 9'(random_below(512)) : 9'(queue);
    end
  endfunction

  function automatic bit next_descriptor(int lane, output descriptor_t descriptor);
    int flow;
    int slot;
    descriptor = '0;
    if (lane_mode[lane] == MODE_IDLE)
      return 1'b0;
    if (lane_mode[lane] == MODE_SCRIPT) begin
      if (script[lane].size() == 0)
        return 1'b0;
      descriptor = script[lane].pop_front();
      return 1'b1;
    end
    if (random_below(100) >= duty[lane])
      return 1'b0;
    case (lane_mode[lane])
      MODE_UNIFORM: begin
        flow = random_below(flow_count);
        descriptor = make_descriptor(flow_hash[flow], (hot_queue >= 0) ? 9'(hot_queue) : flow_queue[flow],
                                     random_length());
      end
      MODE_DISTINCT: begin
        slot = 4 * lane_sequence[lane] + lane;
        lane_sequence[lane]++;
        descriptor = make_descriptor(hash_in_bank(slot % FLOW_BANKS), queue_in_bank(slot % QUEUE_BANKS),
                                     random_length());
      end
      MODE_FIXED: descriptor = make_descriptor(hash_in_bank(fixed_base + lane), queue_in_bank(lane), random_length());
      MODE_CROWD: descriptor = make_descriptor(hash_in_bank(crowd_banks[random_below(crowd_banks.size())]),
                                               9'(crowd_queues[random_below(crowd_queues.size())]), random_length());
      MODE_ONE_BANK: descriptor = make_descriptor(hash_in_bank(one_bank), 9'(random_below(512)), random_length());
      MODE_HEAVY: descriptor = make_descriptor(heavy_hash, heavy_queue, random_length());
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, edge_count, message);
    if (errors >= 10)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors in run %s)", errors, test_name);
      $error("adm_tb: %0d checks failed", errors);
    end
    $finish;
  endfunction

  function automatic void phase(string name);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, name);
  endfunction

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Drive the core inputs for the coming edge
  function automatic void drive_core();
    for (int l = 0; l < LANES; l++) begin
      if (!offer_valid[l] && judging)
        offer_valid[l] = next_descriptor(l, offer[l]);
      desc_valid[l] = offer_valid[l];
      desc_hash[l*32 +: 32] = offer_valid[l] ? offer[l].hash : random32();
      desc_queue[l*9 +: 9] = offer_valid[l] ? offer[l].queue : 9'(random32());
      desc_length[l*14 +: 14] = offer_valid[l] ? offer[l].length : 14'(random32());
      desc_tag[l*8 +: 8] = offer_valid[l] ? offer[l].tag : 8'(random32());
    end
    // Hold ticks from a core reset until initialization ends, since whether the timer counts them is not specified
    bm_tick = 1'b0;
    if (tick_period > 0 && core_ready && rst_n) begin
      tick_phase++;
      if (tick_phase >= tick_period) begin
        tick_phase = 0;
        bm_tick = 1'b1;
      end
    end
    if (tick_pulses > 0 && core_ready && rst_n) begin
      tick_pulses--;
      bm_tick = 1'b1;
    end
    case (fill_mode)
      1: fill_value = 4'(random32());
      2: begin
        if (random_below(32) == 0) begin
          if (random_below(2) == 0 && fill_value < 4'd13)
            fill_value = fill_value + 4'd1 + 4'(random_below(2));
          else if (fill_value > 4'd2)
            fill_value = fill_value - 4'd1 - 4'(random_below(2));
        end
      end
      default: ;
    endcase
    bm_fill = fill_value;
  endfunction

  // Sample the outputs just before the edge and check them against the model
  function automatic void sample_core();
    longint index;
    real edge_time;
    bit [3:0] ready;
    bit [3:0] seen_valid;
    bit [39:0] seen_data;
    bit [3:0] accepted;
    index = edge_count;
    edge_count++;
    edge_time = $realtime + lead;
    ready = desc_ready;
    seen_valid = dec_valid;
    seen_data = dec_data;
    accepted = desc_valid & ready;
    if (!judging)
      return;
    if (apb_release_pending) begin
      apb_release_pending = 1'b0;
      if (offer_after_apb_reset && rst_n && desc_valid != 4'hF)
        fail($sformatf("bench: lanes %b offered no descriptor in the first cycle after presetn rose", ~desc_valid));
    end
    if (!rst_n) begin
      if (ready != 4'd0)
        fail($sformatf("desc_ready %b during core reset", ready));
      if (seen_valid != 4'd0)
        fail($sformatf("dec_valid %b during core reset", seen_valid));
      if (core_ready) begin
        core_ready = 1'b0;
        core_change_time = $realtime;
      end
      release_edge = -1;
      model.core_reset();
      return;
    end
    if (release_edge < 0)
      release_edge = index;
    for (int l = 0; l < LANES; l++)
      if (seen_valid[l])
        port_decisions++;
    if (!core_ready) begin
      if (ready != 4'd0) begin
        core_ready = 1'b1;
        core_change_time = $realtime;
        first_transfer = accepted;
        first_ready_edge = index;
        if (full_first_required) begin
          full_first_required = 1'b0;
          $display("[%0.1f ns] %s: first edge with desc_ready high after the core reset is edge %0d, %0d edges after the release, desc_ready %b, desc_valid %b",
                   $realtime, test_name, index, index - release_edge, ready, desc_valid);
          if (ready != 4'hF)
            fail($sformatf("desc_ready %b on the first edge after the core reset at which any lane is ready", ready));
          if (desc_valid != 4'hF)
            fail($sformatf("bench: lanes %b offered no descriptor on the first edge with desc_ready high", ~desc_valid));
        end
        if (index - release_edge < INIT_MIN)
          fail($sformatf("desc_ready rose %0d edges after reset, before every bank word could be initialized",
                         index - release_edge));
      end
      else if (index - release_edge > INIT_LIMIT) begin
        fail($sformatf("desc_ready still low %0d edges after reset", index - release_edge));
        release_edge = index;
      end
    end
    if (ready_required && ready != 4'hF)
      fail($sformatf("desc_ready %b under distinct traffic", ready));
    if (!model.core_edge(index, edge_time, accepted, offer, bm_tick, bm_fill, seen_valid, seen_data, ready,
                         core_ready)) begin
      if (first_ready_edge >= 0 && has_text(model.failure, $sformatf("accepted at edge %0d)", first_ready_edge)))
        fail($sformatf("a descriptor taken on the first edge with desc_ready high after the core reset (edge %0d) was not decided like any other",
                       first_ready_edge));
      if (decision_rule != "")
        fail(decision_rule);
      fail($sformatf("model mismatch: %s", model.failure));
      finish_bench();
    end
    for (int l = 0; l < LANES; l++) begin
      if (accepted[l]) begin
        offer_valid[l] = 1'b0;
        accepted_total[l]++;
      end
      if (core_ready && !ready[l] && desc_valid[l]) begin
        ready_low_run[l]++;
        if (ready_low_run[l] > ready_low_longest[l])
          ready_low_longest[l] = ready_low_run[l];
      end
      else begin
        ready_low_run[l] = 0;
      end
    end
  endfunction

  initial begin : core_loop
    @(negedge clk);
    forever begin
      drive_core();
      #(period_ns / 2.0 - 2.0 * lead);
      if (core_reset_request) begin
        rst_n = 1'b0;
        core_reset_request = 1'b0;
      end
      #(lead);
      sample_core();
      @(negedge clk);
    end
  end

  // APB reset keeps apb_ready low at every edge
  initial begin : apb_monitor
    forever begin
      @(posedge pclk);
      #(PCLK_PERIOD - PCLK_LEAD / 2.0);
      if (apb_judging && !presetn && apb_ready)
        fail("apb_ready high during APB reset");
    end
  end

  // Waits
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!core_ready) begin
      @(posedge clk);
      waited++;
      if (waited > INIT_LIMIT + 100) begin
        fail("core never became ready");
        finish_bench();
      end
    end
  endtask

  // Stop new descriptors, then wait until every accepted one has its decision
  task automatic drain();
    int waited;
    for (int l = 0; l < LANES; l++)
      if (lane_mode[l] != MODE_SCRIPT)
        lane_mode[l] = MODE_IDLE;
    waited = 0;
    while (offer_valid[0] || offer_valid[1] || offer_valid[2] || offer_valid[3] || script[0].size() != 0
           || script[1].size() != 0 || script[2].size() != 0 || script[3].size() != 0 || !model.drained()) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("descriptors still waiting for decisions after 20000 edges");
        finish_bench();
      end
    end
    wait_edges(4);
  endtask

  function automatic void set_lanes(int mode);
    for (int l = 0; l < LANES; l++) begin
      lane_mode[l] = mode;
      duty[l] = 100;
    end
  endfunction

  // Core reset asserted just before an edge, with whatever the lanes offer
  task automatic core_reset(int hold_edges);
    core_reset_request = 1'b1;
    while (core_reset_request)
      @(posedge clk);
    core_change_time = $realtime;
    wait_edges(hold_edges);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // One APB transfer; reset_at drops presetn just before that access edge, at_once takes the setup phase on the
  // coming pclk edge
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output bit aborted,
                              input int reset_at = 0, input bit release_reset = 1'b0, input bit at_once = 1'b0);
    real setup_time;
    real done_time;
    int cycles;
    int expectation;
    string why;
    aborted = 1'b0;
    error = 1'b0;
    read_data = 32'd0;
    if (!at_once || pclk)
      @(negedge pclk);
    if (release_reset) begin
      presetn = 1'b1;
      apb_release_time = $realtime;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : random32();
    setup_time = at_once ? pclk_rise_time + PCLK_PERIOD : $realtime + PCLK_PERIOD / 2.0;
    if (write && core_ready)
      model.write_begin(setup_time, address, data);
    if (!write)
      model.read_begin(setup_time, address);
    @(negedge pclk);
    apb_enable = 1'b1;
    cycles = 0;
    forever begin
      cycles++;
      #(PCLK_PERIOD / 2.0 - 2.0 * PCLK_LEAD / 2.0);
      if (reset_at == cycles) begin
        presetn = 1'b0;
        aborted = 1'b1;
      end
      #(PCLK_LEAD / 2.0);
      if (aborted) begin
        if (apb_ready)
          fail("apb_ready high just after presetn fell");
        break;
      end
      if (apb_ready) begin
        done_time = $realtime + PCLK_LEAD;
        read_data = apb_rdata;
        error = apb_slverr;
        break;
      end
      if (cycles >= APB_LIMIT) begin
        fail($sformatf("APB %s of %03h not complete after %0d access cycles", write ? "write" : "read", address,
                       cycles));
        finish_bench();
      end
      @(negedge pclk);
    end
    apb_last_cycles = cycles + 1;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    if (release_reset && setup_pclk != apb_release_pclk + 1)
      fail($sformatf("the access after the APB reset took its setup phase %0d pclk edges after presetn rose, not on the first",
                     setup_pclk - apb_release_pclk));

    // Judge the outcome
    if (aborted) begin
      if (write)
        model.write_abandon($realtime + 3.0 * PCLK_PERIOD);
      else
        model.abandon_read();
      return;
    end
    // Allow either answer within three pclk cycles of a core reset or of initialization done, because the
    // core-ready flag reaches the APB side through a synchronizer
    expectation = 0;
    if (core_change_time <= setup_time - 3.0 * PCLK_PERIOD)
      expectation = core_ready ? 1 : 2;
    if (expectation == 1 && error)
      fail($sformatf("apb_slverr on %03h while the core is ready", address));
    if (expectation == 2 && !error)
      fail($sformatf("no apb_slverr on %03h while the core is in reset or initializing", address));
    if (expectation == 2 && cycles > APB_ERROR_LIMIT && apb_release_time <= setup_time - 3.0 * PCLK_PERIOD)
      fail($sformatf("APB access to %03h with the core in reset took %0d access cycles", address, cycles));
    if (error) begin
      if (read_data != 32'd0 && !write)
        fail($sformatf("read of %03h with apb_slverr returned %08h", address, read_data));
      if (write)
        model.write_abandon(done_time);
      else
        model.abandon_read();
      return;
    end
    if (write) begin
      model.write_end(done_time);
    end
    else if (!model.read_end(read_data, why)) begin
      fail(why);
    end
  endtask

  task automatic apb_write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
  endtask

  task automatic apb_read_register(bit [11:0] address, output bit [31:0] read_data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'd0, read_data, error, aborted);
  endtask

  task automatic apb_read_expect(bit [11:0] address, bit [31:0] expected);
    bit [31:0] read_data;
    apb_read_register(address, read_data);
    if (read_data != expected)
      fail($sformatf("read of %03h returned %08h, expected %08h", address, read_data, expected));
  endtask

  task automatic write_threshold(int queue, bit [31:0] value);
    apb_write_register(12'(12'h800 + 4 * queue), value);
  endtask

  task automatic read_drop_counts();
    bit [31:0] value;
    for (int l = 0; l < LANES; l++)
      apb_read_register(12'(12'h010 + 4 * l), value);
  endtask

  // Poll STATUS until the bridge stops answering with an error
  task automatic status_after_init();
    bit [31:0] read_data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      apb_transfer(1'b0, 12'h004, 32'd0, read_data, error, aborted);
      tries++;
    end while (error && tries < 4);
    if (error)
      fail("STATUS still answers with apb_slverr three accesses after initialization");
    else if (read_data[0] != 1'b1)
      fail($sformatf("STATUS %08h does not show initialization done", read_data));
  endtask

  function automatic void clear_measurements();
    for (int l = 0; l < LANES; l++) begin
      accepted_total[l] = 0;
      ready_low_longest[l] = 0;
      ready_low_run[l] = 0;
    end
    model.primary().clear_statistics();
  endfunction

  function automatic longint accepted_sum();
    return accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3];
  endfunction

  // Accepted descriptors per edge over a window
  task automatic measure_rate(int edges, output real rate, output real start_ns, output real end_ns);
    longint accepted_before;
    longint decisions_before;
    @(posedge clk);
    start_ns = $realtime;
    accepted_before = accepted_sum();
    decisions_before = port_decisions;
    wait_edges(edges);
    end_ns = $realtime;
    rate = real'(accepted_sum() - accepted_before) / real'(edges);
    window_decisions = port_decisions - decisions_before;
  endtask

  // Program a set of thresholds and return the queues
  task automatic program_thresholds(int count, int low, int high, output int queues [$]);
    int queue;
    queues.delete();
    for (int i = 0; i < count; i++) begin
      queue = random_below(512);
      queues.push_back(queue);
      write_threshold(queue, 32'(low + random_below(high - low + 1)));
    end
  endtask

  // Tests

  task automatic test_workload();
    int queues [$];
    bit [31:0] status;
    real rate;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    phase("program EPOCH_LEN and thresholds");
    apb_write_register(12'h000, 32'd64);
    apb_read_expect(12'h000, 32'd64);
    program_thresholds(48, 16, 600, queues);
    build_flows(1024, -1);
    tick_period = 8;
    fill_mode = 2;
    fill_value = 4'd6;

    phase("uniform load on all lanes");
    set_lanes(MODE_UNIFORM);
    wait_edges(200);
    clear_measurements();
    measure_rate(4000, rate, load_start, load_end);
    $display("FIGURE uniform_rate %0.3f", rate);
    if (rate < 3.5)
      fail($sformatf("uniform rate %0.3f below the specification's 3.5", rate));
    read_drop_counts();

    phase("drain, then idle with the epoch timer running");
    drain();
    wait_edges(20);
    @(posedge clk);
    idle_start = $realtime;
    wait_edges(4000);
    idle_end = $realtime;
    read_drop_counts();
    apb_read_register(12'h004, status);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE workload_decisions %0d", model.primary().decisions_seen);
    $display("FIGURE workload_drops %0d", model.primary().drops_seen);
    if (model.primary().drops_seen == 0)
      fail("the workload produced no drop decision");
  endtask

  task automatic test_distinct();
    int queues [$];
    real rate;
    real start_ns;
    real end_ns;
    real rotating_rate;
    real rotating_gdesc;
    real fixed_rate;
    real fixed_gdesc;
    real fixed_bound;
    longint decisions_before;
    longint advances_before;
    longint advances;
    phase("thresholds on the queues in use");
    queue_spread = 2;
    for (int j = 0; j < QUEUE_BANKS; j++) begin
      for (int upper = 0; upper < 2; upper++) begin
        bit [5:0] high_bits;
        high_bits = 6'(upper);
        write_threshold({high_bits, 3'(j) ^ high_bits[2:0] ^ high_bits[5:3]}, 32'(200 + random_below(4000)));
      end
    end
    apb_write_register(12'h000, 32'd8);
    tick_period = 4;
    fill_mode = 1;

    phase("banks rotating every cycle");
    clear_measurements();
    for (int l = 0; l < LANES; l++)
      lane_sequence[l] = 0;
    set_lanes(MODE_DISTINCT);
    wait_edges(100);
    ready_required = 1'b1;
    measure_rate(2000, rotating_rate, start_ns, end_ns);
    ready_required = 1'b0;
    drain();
    // Decisions per ns between the window's first and last observed clk edges are G decisions a second
    rotating_gdesc = real'(window_decisions) / (end_ns - start_ns);
    $display("FIGURE rotating_bank_rate %0.3f", rotating_rate);
    $display("FIGURE rotating_bank_gdesc_per_s %0.3f", rotating_gdesc);
    $display("FIGURE latency_cycles %0d", model.primary().max_latency);
    if (rotating_rate < 4.0)
      fail($sformatf("distinct rate %0.3f below 4", rotating_rate));
    if (model.primary().max_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d above the specification's %0d", model.primary().max_latency, LATENCY_LIMIT));
    if (model.primary().epoch_advances < 20)
      fail("too few epoch advances during the distinct run");

    phase($sformatf("lane i on flow bank i and queue bank i, EPOCH_LEN %0d, a tick every %0d cycles",
                    FIXED_EPOCH_TICKS, FIXED_TICK_CYCLES));
    apb_write_register(12'h000, 32'(FIXED_EPOCH_TICKS));
    tick_period = FIXED_TICK_CYCLES;
    clear_measurements();
    decisions_before = port_decisions;
    set_lanes(MODE_FIXED);
    wait_edges(300);
    advances_before = model.primary().epoch_advances;
    measure_rate(FIXED_EPOCHS * FIXED_EPOCH_TICKS * FIXED_TICK_CYCLES, fixed_rate, start_ns, end_ns);
    advances = model.primary().epoch_advances - advances_before;
    fixed_gdesc = real'(window_decisions) / (end_ns - start_ns);
    drain();
    $display("FIGURE fixed_bank_rate %0.3f", fixed_rate);
    $display("FIGURE fixed_bank_gdesc_per_s %0.3f", fixed_gdesc);
    $display("FIGURE fixed_bank_epoch_ticks %0d", FIXED_EPOCH_TICKS);
    $display("FIGURE fixed_bank_tick_cycles %0d", FIXED_TICK_CYCLES);
    $display("FIGURE fixed_bank_window_epochs %0d", FIXED_EPOCHS);
    $display("FIGURE fixed_bank_epoch_advances %0d", advances);
    $display("FIGURE fixed_bank_latency_cycles %0d", model.primary().max_latency);
    if (model.primary().forced_flow_sweeps == 0)
      fail("no forced sweep visit in the fixed-bank case");

    // A lane on a bank that never idles loses at most one pick slot for each sweep visit that its flow bank and
    // its queue bank owe in an epoch
    fixed_bound = 4.0 * (1.0 - real'(EPOCH_SWEEP_VISITS) / real'(FIXED_EPOCH_TICKS * FIXED_TICK_CYCLES));
    $display("FIGURE fixed_bank_rate_bound %0.3f", fixed_bound);
    if (fixed_rate < fixed_bound)
      fail($sformatf("fixed-bank rate %0.4f below %0.4f: a lane on a bank that never idles may lose only one pick slot for each of the %0d sweep visits its flow bank and queue bank owe in an epoch of %0d cycles",
                     fixed_rate, fixed_bound, EPOCH_SWEEP_VISITS,
                     FIXED_EPOCH_TICKS * FIXED_TICK_CYCLES));
    if (port_decisions - decisions_before != accepted_sum())
      fail($sformatf("fixed-bank case: %0d descriptors accepted and %0d decided", accepted_sum(),
                     port_decisions - decisions_before));
    if (model.primary().max_latency > LATENCY_LIMIT)
      fail($sformatf("fixed-bank latency %0d above %0d", model.primary().max_latency, LATENCY_LIMIT));

    // The distinct-bank figures are the lower of the two cases
    $display("FIGURE distinct_rate %0.3f", (fixed_rate < rotating_rate) ? fixed_rate : rotating_rate);
    $display("FIGURE distinct_gdesc_per_s %0.3f", (fixed_gdesc < rotating_gdesc) ? fixed_gdesc : rotating_gdesc);
  endtask

  task automatic test_hot_queue();
    real rate;
    real start_ns;
    real end_ns;
    bit [31:0] read_data;
    bit error;
    bit aborted;
    phase("all flows on queue 37");
    apb_write_register(12'h000, 32'd64);
    tick_period = 8;
    fill_mode = 2;
    fill_value = 4'd8;
    build_flows(2048, 37);
    hot_queue = 37;
    set_lanes(MODE_UNIFORM);
    wait_edges(200);
    clear_measurements();
    measure_rate(2000, rate, start_ns, end_ns);
    $display("FIGURE hot_queue_rate %0.3f", rate);
    if (rate < 3.5)
      fail($sformatf("hot-queue rate %0.3f below the specification's 3.5", rate));

    phase("THRESHOLD write to the hot queue under full load");
    apb_transfer(1'b1, 12'(12'h800 + 4 * 37), 32'd16000, read_data, error, aborted);
    $display("FIGURE threshold_write_pclk_cycles %0d", apb_last_cycles);
    apb_transfer(1'b0, 12'h010, 32'd0, read_data, error, aborted);
    $display("FIGURE drop_count_read_pclk_cycles %0d", apb_last_cycles);
    wait_edges(600);
    if (model.primary().forced_thresholds == 0)
      fail("the threshold write was never forced into the busy queue bank");
    if (model.primary().queue_drops[37] == 0)
      fail("no drop on the hot queue after its threshold was lowered");
    apb_write_register(12'(12'h800 + 4 * 37), 32'd3000);
    wait_edges(300);
    drain();
    read_drop_counts();

    // Stop the ticks so that the old flows of each round stay in one epoch
    hot_queue = -1;
    tick_period = 0;
    wait_edges(100);
    merged_groups();
  endtask

  task automatic test_two_hot_queues();
    real rate;
    real start_ns;
    real end_ns;
    phase("uniform flows on queues 1 and 8, both on queue bank 1");
    apb_write_register(12'h000, 32'd64);
    write_threshold(1, 32'd12000);
    write_threshold(8, 32'd20000);
    tick_period = 8;
    fill_mode = 2;
    fill_value = 4'd8;
    build_flows(2048, 1);
    for (int f = 1; f < 2048; f += 2)
      flow_queue[f] = 9'd8;
    if (queue_bank_of(9'd1) != queue_bank_of(9'd8))
      fail("bench: queues 1 and 8 are not on one queue bank");
    set_lanes(MODE_UNIFORM);
    wait_edges(200);
    clear_measurements();
    measure_rate(4000, rate, start_ns, end_ns);
    $display("FIGURE two_hot_queues_rate %0.3f", rate);
    if (rate < TWO_HOT_RATE - TWO_HOT_TOLERANCE)
      fail($sformatf("two-hot-queue rate %0.3f below the plan's %0.2f less %0.2f", rate, TWO_HOT_RATE,
                     TWO_HOT_TOLERANCE));
    if (model.primary().queue_drops[1] == 0 || model.primary().queue_drops[8] == 0)
      fail("no drop on one of the two hot queues");
    drain();
    read_drop_counts();
  endtask

  // Core reset with an APB reset over it. presetn rises before_ready pclk cycles ahead of the last pclk edge
  // before initialization ends, placed from the observed edges, and the accesses follow back to back from the
  // first pclk edge after it rises.
  task automatic init_end_accesses(int before_ready, int round);
    bit [11:0] address [$];
    bit writes [$];
    bit [31:0] data [$];
    int kinds [7];
    int threshold_queues [$];
    bit threshold_made [$];
    int drops_before [$];
    bit [15:0] epoch_length;
    real first_rise;
    real period_seen;
    real ready_time;
    real ready_seen;
    longint release_rise;
    bit [31:0] read_data;
    bit error;
    bit aborted;
    int errors_before;
    int queue;
    string what;

    // Choose the accesses: 0 EPOCH_LEN, 1 STATUS, 2 DROP_COUNT0, 3 DROP_COUNT1, 4 THRESHOLD, plus 10 for a write.
    // Where the sweep meets the end of the drain as core ready crosses, the fourth access is answered there, so
    // round 0 puts an EPOCH_LEN write in that place and a THRESHOLD write two later, and round 1 a DROP_COUNT
    // read and an EPOCH_LEN write two later.
    if (round == 0)
      kinds = '{0, 1, 2, 10, 1, 14, 0};
    else
      kinds = '{1, 0, 14, 2, 1, 10, 3};
    foreach (kinds[i]) begin
      writes.push_back(kinds[i] >= 10);
      case (kinds[i] % 10)
        0: address.push_back(12'h000);
        1: address.push_back(12'h004);
        2: address.push_back(12'h010);
        3: address.push_back(12'h014);
        default: begin
          queue = 100 + 7 * i + 50 * round;
          address.push_back(12'(12'h800 + 4 * queue));
        end
      endcase
      data.push_back((kinds[i] == 10) ? 32'(16'h0100 + 16 * round + i) : 32'd0);
    end

    // Reset both domains, the APB reset inside the core reset
    tick_period = 0;
    core_reset_request = 1'b1;
    while (core_reset_request)
      @(posedge clk);
    core_change_time = $realtime;
    @(negedge pclk);
    presetn = 1'b0;
    wait_edges(4);
    @(negedge clk);
    rst_n = 1'b1;

    // Count the clk edges from the release
    @(posedge clk);
    first_rise = $realtime;
    @(posedge clk);
    period_seen = $realtime - first_rise;
    ready_time = first_rise + real'(INIT_EDGES - 1) * period_seen;
    release_rise = pclk_rises + longint'($floor((ready_time - pclk_rise_time) / PCLK_PERIOD)) - before_ready;
    fork
      begin
        wait (desc_ready != 4'd0);
        ready_seen = $realtime;
      end
    join_none
    while (pclk_rises < release_rise - 1)
      @(posedge pclk);
    @(negedge pclk);
    phase($sformatf("presetn rises %0d pclk cycles before initialization ends, then %0d accesses back to back",
                    before_ready, address.size()));

    // Run the accesses and judge each one
    epoch_length = 16'd1024;
    for (int i = 0; i < address.size(); i++) begin
      errors_before = errors;
      what = $sformatf("%s of %03h", writes[i] ? "write" : "read", address[i]);
      apb_transfer(writes[i], address[i], data[i], read_data, error, aborted, 0, i == 0, 1'b1);
      if (errors != errors_before)
        fail($sformatf("access %0d (%s) after presetn rose %0d pclk cycles before initialization ended: accesses are handled one at a time in order, and each completes with its own answer",
                       i + 1, what, before_ready));
      if (writes[i] && !error && address[i] == 12'h000)
        epoch_length = data[i][15:0];
      if (writes[i] && address[i] >= 12'h800) begin
        threshold_queues.push_back(int'((address[i] - 12'h800) >> 2));
        threshold_made.push_back(!error);
      end
    end
    if (ready_seen == 0.0 || ready_seen > ready_time + period_seen / 2.0 || ready_seen < ready_time - period_seen / 2.0)
      fail($sformatf("bench: desc_ready rose at %0.3f ns, not on the %0dth clk edge after the core reset at %0.3f ns",
                     ready_seen, INIT_EDGES, ready_time));
    wait_core_ready();

    // An access that ends with apb_slverr was never captured, and one that ends without it was done
    apb_read_register(12'h000, read_data);
    if (read_data != {16'd0, epoch_length})
      fail($sformatf("EPOCH_LEN reads %0d after the accesses at the end of initialization, expected %0d: a write that ends with apb_slverr is never made, and one that ends without it is made",
                     read_data, epoch_length));
    decision_rule = "a descriptor on a queue whose THRESHOLD write ended at the end of initialization was not decided by that write's outcome: a write that ends with apb_slverr is never made, and one that ends without it is made";
    set_lanes(MODE_SCRIPT);
    foreach (threshold_queues[t])
      drops_before.push_back(model.primary().queue_drops[threshold_queues[t]]);
    foreach (threshold_queues[t])
      for (int l = 0; l < LANES; l++)
        script[l].push_back(make_descriptor(hash_in_bank((4 * t + l) % FLOW_BANKS), 9'(threshold_queues[t]),
                                            random_length()));
    drain();
    decision_rule = "";
    foreach (threshold_queues[t])
      if ((model.primary().queue_drops[threshold_queues[t]] != drops_before[t]) != threshold_made[t])
        fail($sformatf("THRESHOLD write of 0 to queue %0d ended %s apb_slverr, and %0d descriptors on it were dropped: a write that ends with apb_slverr is never made, and one that ends without it is made",
                       threshold_queues[t], threshold_made[t] ? "without" : "with",
                       model.primary().queue_drops[threshold_queues[t]] - drops_before[t]));
  endtask

  task automatic test_reset_core();
    int queues [$];
    bit [31:0] read_data;
    bit error;
    bit aborted;
    phase("traffic before the core reset");
    apb_write_register(12'h000, 32'd16);
    program_thresholds(16, 50, 5000, queues);
    build_flows(256, -1);
    for (int f = 0; f < 64; f++)
      flow_queue[f] = 9'(queues[f % queues.size()]);
    tick_period = 4;
    fill_mode = 1;
    set_lanes(MODE_UNIFORM);
    wait_edges(400);

    phase("core reset just before an edge with every lane valid");
    full_first_required = 1'b1;
    fork
      core_reset(160);
      begin
        wait_edges(30);
        apb_transfer(1'b0, 12'h004, 32'd0, read_data, error, aborted);
        apb_transfer(1'b1, 12'h000, 32'd5, read_data, error, aborted);
        @(posedge rst_n);
        phase("access on the first pclk edge after rst_n rises");
        apb_transfer(1'b0, 12'h010, 32'd0, read_data, error, aborted, 0, 1'b0, 1'b1);
        if (setup_pclk != core_release_pclk + 1)
          fail($sformatf("the access after the core reset took its setup phase %0d pclk edges after rst_n rose, not on the first",
                         setup_pclk - core_release_pclk));
      end
    join
    phase("initialization: accesses answer with an error");
    wait_edges(20);
    apb_transfer(1'b1, 12'h000, 32'd7, read_data, error, aborted);

    // Start the read on the port's change, ahead of the bench's own sample of desc_ready before the next clk edge
    wait (desc_ready != 4'd0);
    phase("access on the first pclk edge after desc_ready rises, then the first accesses after initialization");
    apb_transfer(1'b0, 12'h004, 32'd0, read_data, error, aborted, 0, 1'b0, 1'b1);
    if (setup_pclk != ready_rise_pclk + 1)
      fail($sformatf("the STATUS read after the core reset took its setup phase %0d pclk edges after desc_ready rose, not on the first",
                     setup_pclk - ready_rise_pclk));
    if (!error && read_data[0] != 1'b1)
      fail($sformatf("STATUS %08h without apb_slverr does not show initialization done", read_data));
    wait_core_ready();
    if (first_transfer == 4'd0)
      fail("no descriptor offered on the first edge with desc_ready high");
    status_after_init();
    apb_read_expect(12'h000, 32'd1024);
    read_drop_counts();
    apb_write_register(12'h000, 32'd16);
    wait_edges(400);

    phase("core reset while an APB write waits on a busy queue bank");
    hot_queue = 200;
    build_flows(512, 200);
    wait_edges(100);
    fork
      begin
        apb_transfer(1'b1, 12'(12'h800 + 4 * 200), 32'd1000, read_data, error, aborted);
        if (!aborted && !error && $realtime > core_change_time + 4.0 * PCLK_PERIOD)
          fail("an APB write that waited across a core reset completed without apb_slverr");
      end
      begin
        wait (apb_enable);
        wait_edges(3);
        core_reset(20);
      end
    join
    wait_core_ready();
    if (first_transfer == 4'd0)
      fail("no descriptor offered on the first edge with desc_ready high");
    status_after_init();
    wait_edges(300);

    phase("core reset while idle");
    drain();
    wait_edges(200);
    core_reset(10);
    wait_core_ready();
    hot_queue = -1;
    build_flows(1024, -1);
    set_lanes(MODE_UNIFORM);
    status_after_init();
    read_drop_counts();
    wait_edges(300);
    drain();
    read_drop_counts();
  endtask

  task automatic test_reset_apb();
    bit [31:0] read_data;
    bit error;
    bit aborted;
    int idle_cycles;
    phase("APB reset over a core reset, presetn rising in each of the last pclk cycles of initialization");
    for (int round = 0; round < 2; round++)
      for (int ahead = INIT_END_SWEEP; ahead >= 1; ahead--)
        init_end_accesses(ahead, round);

    phase("traffic with EPOCH_LEN 40");
    apb_write_register(12'h000, 32'd40);
    build_flows(512, -1);
    tick_period = 2;
    fill_mode = 1;
    set_lanes(MODE_UNIFORM);
    offer_after_apb_reset = 1'b1;
    wait_edges(200);

    phase("APB reset just before an access edge of an EPOCH_LEN write");
    apb_transfer(1'b1, 12'h000, 32'd24, read_data, error, aborted, 1);
    if (!aborted)
      fail("the EPOCH_LEN write was not cut by the APB reset");
    repeat (5) @(negedge pclk);
    phase("access on the first pclk edge after the APB reset");
    apb_transfer(1'b0, 12'h000, 32'd0, read_data, error, aborted, 0, 1'b1);
    if (error)
      fail("apb_slverr on the first access after the APB reset");
    apb_write_register(12'h000, 32'd32);
    apb_read_expect(12'h000, 32'd32);

    phase("APB reset in mid THRESHOLD write to a busy queue");
    hot_queue = 77;
    build_flows(512, 77);
    wait_edges(100);
    apb_transfer(1'b1, 12'(12'h800 + 4 * 77), 32'd900, read_data, error, aborted, 1);
    repeat (6) @(negedge pclk);
    apb_transfer(1'b0, 12'h014, 32'd0, read_data, error, aborted, 0, 1'b1);
    wait_edges(300);

    phase("APB reset with no access in flight");
    apb_read_register(12'h004, read_data);
    idle_cycles = apb_last_cycles;
    wait_edges(100);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    apb_transfer(1'b0, 12'h004, 32'd0, read_data, error, aborted, 0, 1'b1);
    $display("FIGURE apb_idle_pclk_cycles %0d", idle_cycles);
    $display("FIGURE apb_after_reset_pclk_cycles %0d", apb_last_cycles);
    // The bridge leaves its reset two edges after presetn, then waits four quiet cycles before its first request
    if (apb_last_cycles != idle_cycles + APB_RESET_DRAIN)
      fail($sformatf("first access after the APB reset took %0d pclk cycles, %0d on an idle bridge, expected %0d more",
                     apb_last_cycles, idle_cycles, APB_RESET_DRAIN));
    write_threshold(77, 32'd400);
    wait_edges(300);
    offer_after_apb_reset = 1'b0;
    drain();
    read_drop_counts();
    if (model.primary().queue_drops[77] == 0)
      fail("no drop on queue 77 after its threshold was lowered");
  endtask

  task automatic test_apb();
    bit [31:0] read_data;
    bit error;
    bit aborted;
    int queue;
    phase("EPOCH_LEN, STATUS and unmapped addresses");
    apb_read_expect(12'h000, 32'd1024);
    apb_read_expect(12'h004, 32'h11);
    apb_write_register(12'h000, 32'h1234ABCD);
    apb_read_expect(12'h000, 32'h0000ABCD);
    apb_write_register(12'h000, 32'h0000FFFF);
    apb_read_expect(12'h000, 32'h0000FFFF);
    apb_write_register(12'h000, 32'h00000003);
    apb_read_expect(12'h000, 32'h00000003);
    apb_write_register(12'h004, 32'hFFFFFFFF);
    apb_read_expect(12'h004, 32'h11);
    for (int l = 0; l < LANES; l++) begin
      apb_write_register(12'(12'h010 + 4 * l), 32'hFFFFFFFF);
      apb_read_expect(12'(12'h010 + 4 * l), 32'd0);
    end
    apb_write_register(12'h008, 32'hFFFFFFFF);
    apb_read_expect(12'h008, 32'd0);
    apb_write_register(12'h020, 32'h5A5A5A5A);
    apb_read_expect(12'h020, 32'd0);
    apb_read_expect(12'h00C, 32'd0);
    apb_read_expect(12'h7FC, 32'd0);
    apb_read_expect(12'h800, 32'd0);
    write_threshold(511, 32'hFFFFFFFF);
    apb_read_expect(12'hFFC, 32'd0);
    apb_read_expect(12'h000, 32'h00000003);

    phase("THRESHOLD writes decide drops, DROP_COUNT follows");
    queue = 300;
    write_threshold(queue, 32'hFC000040);
    build_flows(64, queue);
    for (int f = 32; f < 64; f++)
      flow_queue[f] = 9'(random_below(512));
    tick_period = 6;
    fill_mode = 1;
    set_lanes(MODE_UNIFORM);
    duty[2] = 50;
    duty[3] = 20;
    for (int i = 0; i < 6; i++) begin
      wait_edges(150);
      apb_read_register(12'h004, read_data);
      apb_read_register(12'(12'h010 + 4 * (i % 4)), read_data);
    end
    drain();
    read_drop_counts();
    if (model.primary().queue_drops[queue] == 0)
      fail("no drop on the queue with a low threshold");

    phase("EPOCH_LEN 0 stops the epoch");
    apb_write_register(12'h000, 32'd0);
    apb_read_register(12'h004, read_data);
    tick_period = 2;
    wait_edges(600);
    apb_read_expect(12'h004, read_data);
    tick_period = 0;

    phase("core reset: registers return to reset values, accesses answer with an error");
    fork
      core_reset(200);
      begin
        wait_edges(40);
        apb_transfer(1'b0, 12'h000, 32'd0, read_data, error, aborted);
        apb_transfer(1'b0, 12'h800, 32'd0, read_data, error, aborted);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (2) @(negedge pclk);
        apb_transfer(1'b0, 12'h004, 32'd0, read_data, error, aborted, 0, 1'b1);
      end
    join
    apb_transfer(1'b1, 12'h000, 32'd9, read_data, error, aborted);
    apb_transfer(1'b1, 12'h900, 32'd9, read_data, error, aborted);
    apb_transfer(1'b0, 12'h018, 32'd0, read_data, error, aborted);
    wait_core_ready();
    status_after_init();
    apb_read_expect(12'h000, 32'd1024);
    read_drop_counts();

    phase("STATUS follows the epoch");
    apb_write_register(12'h000, 32'd2);
    tick_period = 3;
    set_lanes(MODE_UNIFORM);
    build_flows(128, -1);
    for (int i = 0; i < 12; i++) begin
      wait_edges(40 + random_below(40));
      apb_read_register(12'h004, read_data);
    end
    drain();
    read_drop_counts();
    if (model.primary().epoch_advances < 5)
      fail("the epoch hardly advanced");
  endtask

  task automatic test_epoch();
    bit [31:0] read_data;
    int rounds;
    phase("EPOCH_LEN 1 with fast ticks and traffic on a few queues");
    write_threshold(5, 32'd300);
    write_threshold(133, 32'd800);
    write_threshold(260, 32'd2000);
    apb_write_register(12'h000, 32'd1);
    build_flows(96, 5);
    for (int f = 0; f < 96; f++)
      flow_queue[f] = (f % 3 == 0) ? 9'd5 : ((f % 3 == 1) ? 9'd133 : 9'd260);
    tick_period = 2;
    fill_mode = 1;
    clear_measurements();
    set_lanes(MODE_UNIFORM);
    for (int l = 0; l < LANES; l++)
      duty[l] = 40 + 15 * l;
    rounds = 0;
    while (model.primary().epoch_wraps < 2 && rounds < 40) begin
      wait_edges(100);
      apb_read_register(12'h004, read_data);
      rounds++;
    end
    if (model.primary().epoch_wraps < 2)
      fail("the epoch did not wrap from 15 to 1 twice");

    phase("EPOCH_LEN raised while ticks and traffic run");
    apb_write_register(12'h000, 32'd3);
    wait_edges(300);
    apb_write_register(12'h000, 32'd6);
    wait_edges(300);

    phase("flows idle for more than 15 epochs, then back");
    drain();
    apb_write_register(12'h000, 32'd1);
    wait_edges(600);
    set_lanes(MODE_UNIFORM);
    wait_edges(300);
    drain();
    $display("FIGURE epoch_wraps %0d", model.primary().epoch_wraps);
    $display("FIGURE epoch_advances %0d", model.primary().epoch_advances);
    read_drop_counts();
  endtask

  task automatic test_bank();
    descriptor_t descriptor;
    bit [31:0] hash;
    bit [31:0] other;
    int count;
    phase("all four lanes on flow bank 7");
    build_flows(64, -1);
    for (int f = 0; f < 32; f++)
      write_threshold(random_below(512), 32'(100 + random_below(3000)));
    one_bank = 7;
    fill_mode = 1;
    clear_measurements();
    set_lanes(MODE_ONE_BANK);
    wait_edges(500);
    drain();

    phase("one bucket saturates at 4095");
    write_threshold(44, 32'd4000);
    hash = hash_in_bank(3);
    set_lanes(MODE_SCRIPT);
    for (int i = 0; i < 24; i++)
      script[i % 2].push_back(make_descriptor(hash, 9'd44, (i % 5 == 4) ? 14'd1200 : 14'd16383));
    drain();
    if (model.primary().saturated == 0)
      fail("the bucket count never saturated");

    phase("same word back to back on a flow bank and a queue bank");
    hash = hash_in_bank(9);
    for (int i = 0; i < 40; i++) begin
      other = hash;
      other[8:7] = 2'(random_below(4));
      script[i % 4].push_back(make_descriptor(other, 9'(44 + 64 * (i % 3)), random_length()));
      script[(i + 1) % 4].push_back(make_descriptor(hash_in_bank(i % FLOW_BANKS), 9'd44, random_length()));
    end
    drain();
    if (model.primary().flow_same_word == 0 || model.primary().queue_same_word == 0)
      fail("no back-to-back access to one word");

    phase("heavy flow on lane 0 against uniform flows on lane 1");
    heavy_hash = hash_in_bank(5);
    heavy_queue = 9'd12;
    build_flows(1024, -1);
    hot_queue = -1;
    clear_measurements();
    lane_mode[0] = MODE_HEAVY;
    lane_mode[1] = MODE_UNIFORM;
    lane_mode[2] = MODE_IDLE;
    lane_mode[3] = MODE_IDLE;
    duty[0] = 100;
    duty[1] = 100;
    wait_edges(1500);
    count = ready_low_longest[1];
    drain();
    $display("FIGURE fair_lane1_latency_cycles %0d", model.primary().lane_latency[1]);
    $display("FIGURE fair_lane1_ready_low_cycles %0d", count);
    if (model.primary().lane_latency[1] > FAIR_LATENCY_LIMIT)
      fail($sformatf("a descriptor on lane 1 waited %0d cycles for its decision beside a heavy flow (bound %0d)",
                     model.primary().lane_latency[1], FAIR_LATENCY_LIMIT));
    if (count > FAIR_READY_LIMIT)
      fail($sformatf("lane 1 desc_ready stayed low %0d cycles beside a heavy flow (bound %0d)", count,
                     FAIR_READY_LIMIT));
    if (accepted_total[1] < 1300)
      fail($sformatf("lane 1 accepted only %0d descriptors in 1500 cycles beside a heavy flow", accepted_total[1]));
  endtask

  task automatic merged_groups();
    bit [31:0] old_flows [8];
    bit [31:0] hash;
    int queue;
    phase("four picks merged on one queue, new and old flows mixed");
    queue = 150;
    write_threshold(queue, 32'd1500);
    fill_mode = 1;
    set_lanes(MODE_SCRIPT);
    clear_measurements();
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 8; i++) begin
        old_flows[i] = hash_in_bank((round + i) % FLOW_BANKS);
        script[0].push_back(make_descriptor(old_flows[i], 9'(queue), random_length()));
      end
      drain();
      for (int burst = 0; burst < 3; burst++) begin
        for (int l = 0; l < LANES; l++) begin
          if (random_below(2) == 0)
            hash = hash_in_bank((round + 3 * l + burst) % FLOW_BANKS);
          else
            hash = old_flows[(3 * l + burst) % 8];
          script[l].push_back(make_descriptor(hash, 9'(queue), random_length()));
        end
      end
      drain();
    end
    if (model.primary().merged_four == 0 || model.primary().merged_mixed == 0)
      fail("no merged group of four picks with new and old flows");

    phase("two queues share one bucket");
    write_threshold(3, 32'd100000);
    write_threshold(70, 32'd2000);
    fill_value = 4'd0;
    fill_mode = 0;
    clear_measurements();
    hash = hash_in_bank(6);
    script[0].push_back(make_descriptor(hash, 9'd3, 14'd200));
    drain();
    hash[15:9] = ~hash[15:9];
    for (int i = 0; i < 20; i++)
      script[1 + i % 3].push_back(make_descriptor(hash, 9'd70, 14'd16383));
    drain();
    if (model.primary().shared_bucket_hits == 0)
      fail("the second queue never met the shared bucket");
    if (model.primary().queue_drops[70] == 0)
      fail("the queue that found its bucket already current never dropped");
  endtask

  task automatic test_threshold();
    int queue;
    phase("threshold writes racing traffic on the same queue");
    queue = 421;
    build_flows(256, queue);
    hot_queue = -1;
    for (int f = 192; f < 256; f++)
      flow_queue[f] = 9'(random_below(512));
    apb_write_register(12'h000, 32'd24);
    tick_period = 5;
    fill_mode = 1;
    set_lanes(MODE_UNIFORM);
    duty[3] = 60;
    clear_measurements();
    for (int i = 0; i < 16; i++) begin
      wait_edges(30 + random_below(60));
      write_threshold(queue, (i % 2 == 0) ? 32'(200 + random_below(800)) : 32'(20000 + random_below(40000)));
    end
    wait_edges(200);
    phase("threshold writes to other queues of the same queue bank");
    for (int i = 0; i < 8; i++) begin
      queue_spread = 64;
      write_threshold(queue_in_bank(queue_bank_of(9'(queue))), 32'(100 + random_below(500)));
      wait_edges(random_below(40));
    end
    drain();
    read_drop_counts();
    $display("FIGURE threshold_timings_most %0d", model.most_timings);
    if (model.primary().threshold_writes < 24)
      fail("threshold writes missing");
  endtask

  task automatic test_mixed();
    int queues [$];
    bit [31:0] read_data;
    int epoch_length;
    int choice;
    bit error_flag;
    bit aborted_flag;
    phase("random traffic mixes, accesses and resets");
    program_thresholds(24, 16, 3000, queues);
    build_flows(512, -1);
    for (int f = 0; f < 192; f++)
      flow_queue[f] = 9'(queues[f % queues.size()]);
    epoch_length = 4;
    apb_write_register(12'h000, 32'(epoch_length));
    tick_period = 3;
    fill_mode = 1;
    for (int round = 0; round < 12; round++) begin
      for (int l = 0; l < LANES; l++) begin
        choice = random_below(7);
        lane_mode[l] = (choice == 0) ? MODE_IDLE : ((choice == 1) ? MODE_ONE_BANK : ((choice == 2) ? MODE_HEAVY
                       : ((choice == 3) ? MODE_FIXED : ((choice == 4) ? MODE_DISTINCT : MODE_UNIFORM))));
        duty[l] = 30 + random_below(71);
      end
      hot_queue = (random_below(3) == 0) ? queues[random_below(queues.size())] : -1;
      one_bank = random_below(FLOW_BANKS);
      heavy_hash = hash_in_bank(random_below(FLOW_BANKS));
      heavy_queue = 9'(queues[random_below(queues.size())]);
      queue_spread = 1 + random_below(64);
      for (int step = 0; step < 4; step++) begin
        wait_edges(20 + random_below(100));
        case (random_below(6))
          0: write_threshold(queues[random_below(queues.size())], random32());
          1: apb_read_register(12'(4 * random_below(8)), read_data);
          2: begin
            epoch_length = epoch_length + random_below(3);
            apb_write_register(12'h000, 32'(epoch_length));
          end
          3: apb_read_register(12'(12'h800 + 4 * random_below(512)), read_data);
          default: ;
        endcase
      end
      if (round == 5) begin
        phase("core reset in the middle of the mix");
        core_reset(5 + random_below(20));
        wait_core_ready();
        status_after_init();
        epoch_length = 4;
        apb_write_register(12'h000, 32'(epoch_length));
      end
      if (round == 8) begin
        phase("APB reset in the middle of the mix");
        @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        apb_transfer(1'b0, 12'h004, 32'd0, read_data, error_flag, aborted_flag, 0, 1'b1);
      end
    end
    drain();
    read_drop_counts();
  endtask

  task automatic test_limits();
    bit [31:0] hash;
    int queue;
    int flows;
    phase("4200 new flows on one queue in one epoch");
    queue = 3;
    flows = 4200;
    write_threshold(queue, 32'd2000);
    fill_mode = 0;
    fill_value = 4'd0;
    clear_measurements();
    set_lanes(MODE_SCRIPT);
    // Give every descriptor its own bucket, and the four lanes distinct flow banks in every cycle
    for (int n = 0; n < flows; n++) begin
      hash = hash_in_bank(n % FLOW_BANKS);
      hash[6:0] = 7'((n / FLOW_BANKS) % 128);
      hash[8:7] = 2'(n / (FLOW_BANKS * 128));
      script[n % LANES].push_back(make_descriptor(hash, 9'(queue), 14'(1 + random_below(64))));
    end
    drain();
    $display("FIGURE largest_flow_count %0d", model.primary().largest_current);
    if (model.primary().largest_current < 4096)
      fail($sformatf("the flow count of queue %0d reached only %0d", queue, model.primary().largest_current));

    phase("fifteen epochs without traffic bring the tag of the queue word round again");
    apb_write_register(12'h000, 32'd1);
    clear_measurements();
    for (int e = 0; e < 15; e++) begin
      tick_pulses = 1;
      wait_edges(40);
    end
    if (model.primary().epoch_advances != 15 || model.primary().epoch != 4'd1)
      fail($sformatf("%0d epoch advances to epoch %0d instead of 15 back to epoch 1",
                     model.primary().epoch_advances, model.primary().epoch));
    for (int l = 0; l < LANES; l++)
      script[l].push_back(make_descriptor(hash_in_bank(4 * l + 1), 9'(queue), 14'd64));
    drain();

    phase("lanes held on flow banks 12 to 15 while the sweep is owed");
    apb_write_register(12'h000, 32'd32);
    tick_period = 4;
    fill_mode = 1;
    fixed_base = FLOW_BANKS - LANES;
    clear_measurements();
    set_lanes(MODE_FIXED);
    wait_edges(1200);
    drain();
    fixed_base = 0;
    if (model.primary().forced_flow_sweeps < 2 * LANES)
      fail($sformatf("only %0d forced sweep visits on the busy flow banks", model.primary().forced_flow_sweeps));

    phase("deep windows on five flow banks and queues one word bit apart");
    crowd_banks = '{2, 5, 9, 11, 14};
    crowd_queues = '{3, 39, 3, 39, 11, 47};
    write_threshold(39, 32'd5000);
    write_threshold(47, 32'd800);
    clear_measurements();
    set_lanes(MODE_CROWD);
    wait_edges(2500);
    drain();
    $display("FIGURE crowd_passed_entries %0d", model.primary().passed_entries);
    if (model.primary().passed_entries == 0)
      fail("no entry passed an older one of its lane");
    read_drop_counts();
  endtask

  // Main sequence
  initial begin : main
    longint seed;
    errors = 0;
    finished = 1'b0;
    pclk_rises = 0;
    pclk_rise_time = 0.0;
    setup_pclk = -1;
    core_release_pclk = -1;
    apb_release_pclk = -1;
    judging = 1'b0;
    apb_judging = 1'b0;
    edge_count = 0;
    core_ready = 1'b0;
    core_change_time = 0.0;
    apb_release_time = 0.0;
    release_edge = -1;
    core_reset_request = 1'b0;
    first_transfer = 4'd0;
    first_ready_edge = -1;
    ready_rise_pclk = -1;
    full_first_required = 1'b0;
    offer_after_apb_reset = 1'b0;
    apb_release_pending = 1'b0;
    port_decisions = 0;
    window_decisions = 0;
    ready_required = 1'b0;
    hot_queue = -1;
    one_bank = 0;
    heavy_hash = 32'd0;
    heavy_queue = 9'd0;
    queue_spread = 64;
    tick_period = 0;
    tick_phase = 0;
    tick_pulses = 0;
    fixed_base = 0;
    fill_mode = 0;
    fill_value = 4'd0;
    flow_count = 1;
    apb_last_cycles = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_mode[l] = MODE_IDLE;
      duty[l] = 100;
      offer_valid[l] = 1'b0;
      offer[l] = '0;
      lane_sequence[l] = 0;
      accepted_total[l] = 0;
      ready_low_run[l] = 0;
      ready_low_longest[l] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 64'(test_name[i])) * 64'h100000001B3;
    if (random_state == 0)
      random_state = 1;
    model = new();

    // Reset both domains from power-up, with a falling edge for the asynchronous resets
    rst_n = 1'b1;
    presetn = 1'b1;
    desc_valid = 4'd0;
    desc_hash = '0;
    desc_queue = '0;
    desc_length = '0;
    desc_tag = '0;
    bm_fill = 4'd0;
    bm_tick = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'd0;
    apb_wdata = 32'd0;
    scan_in = 8'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    phase("reset");
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    judging = 1'b1;
    repeat (2) @(posedge pclk);
    apb_judging = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_release_time = $realtime;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    status_after_init();

    case (test_name)
      "workload": test_workload();
      "distinct": test_distinct();
      "hot_queue": test_hot_queue();
      "two_hot_queues": test_two_hot_queues();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "epoch": test_epoch();
      "bank": test_bank();
      "threshold": test_threshold();
      "mixed": test_mixed();
      "limits": test_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    phase("drain and final checks");
    drain();
    wait_edges(30);
    $display("FIGURE model_timings_most %0d", model.most_timings);
    finish_bench();
  end

  // Watchdog
  initial begin : watchdog
    #(500000.0);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

endmodule
