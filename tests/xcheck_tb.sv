// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_EDGES = 16;
  localparam int SETTLE_EDGES = 4;
  localparam int INIT_LIMIT = 400;
  localparam int TRAFFIC_EDGES = 200;
  localparam int APB_LIMIT = 40;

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

  bit core_judged;
  bit apb_judged;
  int core_samples;
  int apb_samples;
  int unknowns;
  int decisions;
  longint unsigned random_state = 64'h243f_6a88_85a3_08d3;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Sample the control outputs at every edge of their clock
  always @(posedge clk) begin
    if (core_judged) begin
      core_samples++;
      if ($isunknown(desc_ready) || $isunknown(dec_valid)) begin
        unknowns++;
        if (unknowns <= 10)
          $display("[%0.1f ns] xcheck: desc_ready %b dec_valid %b", $realtime, desc_ready, dec_valid);
      end
      decisions += $countones(dec_valid);
    end
  end

  always @(posedge pclk) begin
    if (apb_judged) begin
      apb_samples++;
      if ($isunknown(apb_ready) || $isunknown(apb_slverr)) begin
        unknowns++;
        if (unknowns <= 10)
          $display("[%0.1f ns] xcheck: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
      end
    end
  end

  // Time tick for the epoch timer
  initial begin
    bm_tick = 1'b0;
    forever begin
      repeat (7) @(negedge clk);
      bm_tick = 1'b1;
      @(negedge clk);
      bm_tick = 1'b0;
    end
  end

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output bit error);
    int cycles;
    bit apb_ready_sampled;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    cycles = 0;
    forever begin
      #(PCLK_PERIOD / 2.0 - 1.0);
      cycles++;
      apb_ready_sampled = apb_ready === 1'b1;
      read_data = apb_rdata;
      error = apb_slverr;
      @(posedge pclk);
      if (apb_ready_sampled || cycles >= APB_LIMIT)
        break;
      @(negedge pclk);
    end
    if (!apb_ready_sampled) begin
      $display("[%0.1f ns] xcheck: APB access to %03h not completed in %0d cycles", $realtime, address, APB_LIMIT);
      unknowns++;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  initial begin
    bit [31:0] read_data;
    bit error;
    int edges;

    // Start from X with both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    desc_valid = 4'd0;
    desc_hash = '0;
    desc_queue = '0;
    desc_length = '0;
    desc_tag = '0;
    bm_fill = 4'd3;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'd0;
    apb_wdata = 32'd0;
    scan_in = 8'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $display("[%0.1f ns] xcheck: both resets asserted", $realtime);

    // Judge each domain once its reset has seen a few edges
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge pclk);
        apb_judged = 1'b1;
      end
    join
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0.1f ns] xcheck: resets released", $realtime);

    // An access during initialization
    apb_access(1'b0, 12'h004, 32'd0, read_data, error);
    $display("[%0.1f ns] xcheck: STATUS read during initialization, slverr %b", $realtime, error);

    // Wait for initialization
    edges = 0;
    while (desc_ready !== 4'hf && edges < INIT_LIMIT) begin
      @(posedge clk);
      edges++;
    end
    if (desc_ready !== 4'hf) begin
      $display("[%0.1f ns] xcheck: desc_ready %b after %0d edges", $realtime, desc_ready, edges);
      unknowns++;
    end else begin
      $display("[%0.1f ns] xcheck: desc_ready high %0d edges after release", $realtime, edges);
    end

    // Registers and a short burst of descriptors, once the APB side sees the core ready
    repeat (4) @(posedge pclk);
    apb_access(1'b1, 12'h000, 32'd16, read_data, error);
    $display("[%0.1f ns] xcheck: EPOCH_LEN written, slverr %b", $realtime, error);
    apb_access(1'b1, 12'h800, 32'd300, read_data, error);
    apb_access(1'b0, 12'h000, 32'd0, read_data, error);
    $display("[%0.1f ns] xcheck: EPOCH_LEN reads %0d, slverr %b", $realtime, read_data, error);
    for (int edge_index = 0; edge_index < TRAFFIC_EDGES; edge_index++) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        if (desc_valid[lane] !== 1'b1 || desc_ready[lane] === 1'b1) begin
          desc_valid[lane] = random32() % 4 != 0;
          desc_hash[lane * 32 +: 32] = random32();
          desc_queue[lane * 9 +: 9] = 9'(random32());
          desc_length[lane * 14 +: 14] = 14'(random32());
          desc_tag[lane * 8 +: 8] = 8'(random32());
        end
      end
    end
    @(negedge clk);
    desc_valid = 4'd0;
    repeat (40) @(posedge clk);
    apb_access(1'b0, 12'h010, 32'd0, read_data, error);
    $display("[%0.1f ns] xcheck: %0d decisions, DROP_COUNT0 reads %0d", $realtime, decisions, read_data);
    if (decisions == 0) begin
      $display("xcheck: no decision left the block");
      unknowns++;
    end

    // Verdict
    $display("xcheck: %0d core samples, %0d APB samples, %0d misses", core_samples, apb_samples, unknowns);
    if (unknowns == 0 && core_samples > 0 && apb_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown control output or stuck access");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
