// Descriptor lane unit test

`timescale 1ns/1ps

module adm_lane_tb;

    parameter FLOW_BANKS = 12;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg enable = 1'b0;

    reg        in_valid = 1'b0;
    reg [31:0] in_hash = 32'd0;
    reg [8:0]  in_queue = 9'd0;
    reg [13:0] in_length = 14'd0;
    reg [7:0]  in_tag = 8'd0;
    reg        pop = 1'b0;
    reg [1:0]  pop_pos = 2'd0;

    wire        ready_q;
    wire [3:0]  win_valid;
    wire [15:0] win_fbank;
    wire [27:0] win_fword;
    wire [7:0]  win_bucket;
    wire [35:0] win_units;
    wire [11:0] win_qbank;
    wire [23:0] win_qword;
    wire [31:0] win_tag;

    adm_lane #(.FLOW_BANKS(FLOW_BANKS)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_hash(in_hash), .in_queue(in_queue), .in_length(in_length), .in_tag(in_tag),
        .ready_q(ready_q), .enable(enable),
        .win_valid(win_valid), .win_fbank(win_fbank), .win_fword(win_fword), .win_bucket(win_bucket),
        .win_units(win_units), .win_qbank(win_qbank), .win_qword(win_qword), .win_tag(win_tag),
        .pop(pop), .pop_pos(pop_pos)
    );

    always #0.5 clk = ~clk;

    // Reference FIFO of expected entries {tag, qword, qbank, units, bucket, fword, fbank}
    reg [38:0] model [0:15];
    integer    model_count = 0;
    reg        staged_valid = 1'b0;
    reg [38:0] staged;

    integer errors = 0;
    integer checks = 0;
    integer accepted = 0;
    integer most = 0;

    task automatic check(input condition, input [8*40-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                if (errors <= 20) $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // Index functions written from the specification
    function [38:0] expected_entry(input [31:0] hash, input [8:0] queue, input [13:0] length, input [7:0] tag);
        reg [3:0] fbank;
        reg [8:0] units;
        reg [2:0] qbank;
        integer product;
        integer blocks;
        begin
            product = hash[31:16] * FLOW_BANKS;
            fbank = product / 65536;
            blocks = (length + 63) / 64;
            if (length == 0) blocks = 1;
            units = blocks;
            qbank = queue[2:0] ^ queue[5:3] ^ queue[8:6];
            expected_entry = {tag, queue[8:3], qbank, units, hash[8:7], hash[6:0], fbank};
        end
    endfunction

    // Compare the window with the reference
    task automatic compare_window;
        integer p;
        reg [38:0] e;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                check(win_valid[p] == (p < model_count), "window valid");
                if (p < model_count) begin
                    e = model[p];
                    check(win_fbank[p*4 +: 4] == e[3:0], "fbank");
                    check(win_fword[p*7 +: 7] == e[10:4], "fword");
                    check(win_bucket[p*2 +: 2] == e[12:11], "bucket");
                    check(win_units[p*9 +: 9] == e[21:13], "units");
                    check(win_qbank[p*3 +: 3] == e[24:22], "qbank");
                    check(win_qword[p*6 +: 6] == e[30:25], "qword");
                    check(win_tag[p*8 +: 8] == e[38:31], "tag");
                end
            end
        end
    endtask

    // Drive one cycle: offer a descriptor, maybe pick, then step the reference
    task automatic cycle(input offer, input take, input integer where);
        integer p;
        reg accept;
        begin
            in_valid = offer;
            in_hash = $urandom;
            in_queue = $urandom;
            case ($urandom_range(0, 5))
                0: in_length = 14'd0;
                1: in_length = 14'd16383;
                2: in_length = 14'd64;
                3: in_length = 14'd65;
                default: in_length = $urandom;
            endcase
            in_tag = $urandom;
            pop = take && (where < model_count) && (where < 4);
            pop_pos = where;
            #0.2;
            compare_window();
            accept = in_valid && ready_q;
            @(posedge clk);
            if (pop) begin
                for (p = where; p < model_count - 1; p = p + 1) model[p] = model[p+1];
                model_count = model_count - 1;
            end
            if (staged_valid) begin
                model[model_count] = staged;
                model_count = model_count + 1;
            end
            check(model_count <= 8, "no more than eight entries");
            if (model_count > most) most = model_count;
            staged_valid = accept;
            if (accept) begin
                staged = expected_entry(in_hash, in_queue, in_length, in_tag);
                accepted = accepted + 1;
            end
            #0.1;
            in_valid = 1'b0;
            pop = 1'b0;
        end
    endtask

    integer n;
    integer start;

    initial begin
        $display("lane: reset and initialization");
        repeat (3) @(posedge clk);
        #0.1;
        rst = 1'b0;
        repeat (5) cycle(1'b1, 1'b0, 0);
        check(accepted == 0, "no transfer before enable");
        check(ready_q == 1'b0, "ready low before enable");
        enable = 1'b1;
        @(posedge clk);
        #0.1;
        check(ready_q == 1'b1, "ready one edge after enable");

        // Sustain one descriptor per cycle while the oldest leaves each cycle
        $display("lane: sustained rate");
        start = accepted;
        for (n = 0; n < 1000; n = n + 1) cycle(1'b1, 1'b1, 0);
        $display("lane: %0d of 1000 offered descriptors accepted", accepted - start);
        check(accepted - start >= 999, "one descriptor per cycle");

        // Fill without picks: ready must fall before the FIFO overflows
        $display("lane: fill without picks");
        for (n = 0; n < 20; n = n + 1) cycle(1'b1, 1'b0, 0);
        check(model_count == 8, "FIFO holds eight entries");
        check(ready_q == 1'b0, "ready low when full");

        // Drain from every window position
        $display("lane: drain from any position");
        for (n = 0; n < 12; n = n + 1) cycle(1'b0, 1'b1, n % 4);
        check(ready_q == 1'b1, "ready back after drain");

        // Random offers and picks
        $display("lane: random traffic");
        for (n = 0; n < 50000; n = n + 1) begin
            cycle($urandom_range(0, 3) != 0, $urandom_range(0, 2) != 0, $urandom_range(0, 3));
        end
        $display("lane: %0d checks, %0d accepted, deepest %0d", checks, accepted, most);

        // Reset in the middle of traffic empties the lane
        $display("lane: reset in traffic");
        for (n = 0; n < 6; n = n + 1) cycle(1'b1, 1'b0, 0);
        rst = 1'b1;
        @(posedge clk);
        #0.1;
        rst = 1'b0;
        model_count = 0;
        staged_valid = 1'b0;
        check(win_valid == 4'd0, "window empty after reset");
        check(ready_q == 1'b0, "ready low right after reset");
        @(posedge clk);
        #0.1;
        check(ready_q == 1'b1, "ready returns after reset");

        if (errors == 0) begin
            $display("PASS adm_lane");
        end else begin
            $display("FAIL adm_lane: %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
