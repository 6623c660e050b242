// Port trace across a core reset

`timescale 1ns/1ps

module port_trace_tb;

  localparam real PCLK_PERIOD = 10.0;
  localparam int TRAFFIC_EDGES = 200;
  localparam int RESET_EDGES = 10;
  localparam int AFTER_EDGES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] desc_valid = '0;
  logic [127:0] desc_hash = '0;
  logic [35:0] desc_queue = '0;
  logic [55:0] desc_length = '0;
  logic [31:0] desc_tag = '0;
  wire [3:0] desc_ready;
  wire [3:0] dec_valid;
  wire [39:0] dec_data;
  logic [3:0] bm_fill = '0;
  logic bm_tick = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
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
    .scan_in(8'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_out(scan_out)
  );

  real period_ns;
  longint edge_count;
  bit offering;
  int sequence_number;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.37;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // Print every port of the core clock at each edge, sampled just before it
  always @(posedge clk) begin
    $display("edge %0d rst_n %b desc_ready %b dec_valid %b dec_data %010h apb_ready %b apb_slverr %b apb_rdata %08h",
             edge_count, rst_n, desc_ready, dec_valid, dec_data, apb_ready, apb_slverr, apb_rdata);
    edge_count++;
  end

  // Offer one descriptor of one flow on lane 0 each cycle, alternating queues 0 and 9 (queue bank 0, words 0 and 1)
  always @(negedge clk) begin
    desc_valid <= {3'd0, offering};
    desc_hash[31:0] <= 32'h1234_5678;
    desc_queue[8:0] <= sequence_number[0] ? 9'd9 : 9'd0;
    desc_length[13:0] <= 14'd16383;
    desc_tag[7:0] <= 8'(sequence_number);
  end

  always @(posedge clk) begin
    if (desc_valid[0] && desc_ready[0])
      sequence_number <= sequence_number + 1;
  end

  task automatic apb_write_word(bit [11:0] address, bit [31:0] data);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= 1'b1;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do @(posedge pclk); while (!apb_ready);
    if (apb_slverr)
      $display("apb write %03h answered with an error", address);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  initial begin
    // Start from a core and APB reset
    $display("trace: reset at start");
    repeat (10) @(posedge clk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait (desc_ready[0]);

    // Threshold of queue 9 at 1000, queue 0 left at its reset value
    $display("trace: threshold of queue 9 at 1000");
    apb_write_word(12'h800 + 12'(4 * 9), 32'd1000);

    $display("trace: traffic on queues 0 and 9");
    offering = 1'b1;
    repeat (TRAFFIC_EDGES) @(posedge clk);

    // Core reset falling just before an edge, with the lane still offering
    $display("trace: core reset at edge %0d", edge_count);
    @(negedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("trace: core reset released before edge %0d", edge_count);
    repeat (AFTER_EDGES) @(posedge clk);
    $display("trace: done");
    $finish;
  end

endmodule
