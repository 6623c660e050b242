// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int MAX_CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 8192;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [7:0] scan_in;
  logic scan_en;
  logic scan_mode;
  wire [7:0] scan_out;
  wire [3:0] desc_ready;
  wire [3:0] dec_valid;
  wire [39:0] dec_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  adm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .desc_valid(4'd0),
    .desc_hash(128'd0),
    .desc_queue(36'd0),
    .desc_length(56'd0),
    .desc_tag(32'd0),
    .desc_ready(desc_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .bm_fill(4'd0),
    .bm_tick(1'b0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_out(scan_out)
  );

  int chains;
  int length [MAX_CHAINS];
  bit parity [MAX_CHAINS];
  bit pattern [MAX_CHAINS][MAX_LENGTH + CHECKED_BITS];
  int checked [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  int unknowns [MAX_CHAINS];
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40];
  endfunction

  initial begin
    int cycles;
    int longest;
    int failed;
    bit expected;

    // Read each chain's length and inversion parity
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: no valid +chains");
      $fatal(1, "missing plusargs");
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("parity%0d=%%d", chain), value)
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no valid length or parity for chain %0d", chain);
        $fatal(1, "missing plusargs");
      end
      parity[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + CHECKED_BITS;
    $display("scan-sim: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", chains, longest, cycles,
             SHIFT_PERIOD);

    // Enter shift mode with the functional clock and resets idle
    pclk = 1'b0;
    presetn = 1'b1;
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'd0;
    for (int chain = 0; chain < chains; chain++)
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = random_bit();

    // Shift, sampling each output before the edge that moves it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ parity[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan-sim: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 0)
        $display("scan-sim: cycle %0d", cycle);
    end

    // Verdict per chain
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("scan-sim: chain %0d: %0d flops, parity %0d, %0d bits checked, %0d wrong, %0d unknown", chain,
               length[chain], parity[chain], checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] < CHECKED_BITS)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift their length with the expected parity", chains);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
