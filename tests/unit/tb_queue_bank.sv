// Queue bank unit test

`timescale 1ns / 1ps

module tb_queue_bank;

    logic        clk;
    logic        rst;
    logic        op_grp;
    logic [3:0]  op_lanes;
    logic [3:0]  op_new_flow;
    logic [5:0]  op_word;
    logic        op_sweep;
    logic        op_thr;
    logic [25:0] op_thr_value;
    logic [3:0]  op_stamp;
    wire  [55:0] res_cur;
    wire  [13:0] res_prev;
    wire  [25:0] res_thr;
    wire         init_done;

    adm_queue_bank #(.BANK(0)) dut (
        .clk          (clk),
        .rst          (rst),
        .op_grp       (op_grp),
        .op_lanes     (op_lanes),
        .op_new_flow  (op_new_flow),
        .op_word      (op_word),
        .op_sweep     (op_sweep),
        .op_thr       (op_thr),
        .op_thr_value (op_thr_value),
        .op_stamp     (op_stamp),
        .res_cur      (res_cur),
        .res_prev     (res_prev),
        .res_thr      (res_thr),
        .init_done    (init_done)
    );

    // Reference state
    logic [63:0] model_mem [0:63];
    logic [5:0]  model_sweep;
    logic        expect_valid [0:2];
    logic [3:0]  expect_lanes [0:2];
    logic [55:0] expect_cur [0:2];
    logic [13:0] expect_prev [0:2];
    logic [25:0] expect_thr [0:2];
    int          errors;
    int          checks;
    int          cycle;

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Compare the result with the reference three samples after the operation
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && expect_valid[2]) begin
            if (!result_matches(expect_lanes[2], expect_cur[2], expect_prev[2], expect_thr[2])) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: lanes %b cur %h prev %0d thr %h, expected cur %h prev %0d thr %h",
                         cycle, expect_lanes[2], res_cur, res_prev, res_thr,
                         expect_cur[2], expect_prev[2], expect_thr[2]);
            end
            else begin
                checks = checks + 1;
            end
        end
        for (int stage = 2; stage > 0; stage--) begin
            expect_valid[stage] <= expect_valid[stage-1];
            expect_lanes[stage] <= expect_lanes[stage-1];
            expect_cur[stage] <= expect_cur[stage-1];
            expect_prev[stage] <= expect_prev[stage-1];
            expect_thr[stage] <= expect_thr[stage-1];
        end
        expect_valid[0] <= 1'b0;
    end

    // Check the lanes of the group, the previous count and the threshold
    function automatic logic result_matches(input logic [3:0] lanes, input logic [55:0] cur,
                                            input logic [13:0] prev, input logic [25:0] thr);
        logic good;
        good = (res_prev === prev) && (res_thr === thr);
        for (int lane = 0; lane < 4; lane++) begin
            if (lanes[lane] && res_cur[14*lane +: 14] !== cur[14*lane +: 14]) begin
                good = 1'b0;
            end
        end
        return good;
    endfunction

    function automatic logic [3:0] epoch_before(input logic [3:0] stamp);
        return (stamp == 4'd1) ? 4'd15 : stamp - 4'd1;
    endfunction

    // Roll a reference word to the stamp epoch
    function automatic logic [63:0] roll(input logic [63:0] word, input logic [3:0] stamp);
        logic [3:0] tag;
        tag = word[57:54];
        if (tag == epoch_before(stamp)) begin
            word[53:40] = word[39:26];
            word[39:26] = 14'd0;
        end
        else if (tag != stamp) begin
            word[53:40] = 14'd0;
            word[39:26] = 14'd0;
        end
        word[57:54] = stamp;
        return word;
    endfunction

    task automatic drive(input logic grp, input logic [3:0] lanes, input logic [3:0] new_flow, input int word,
                         input logic sweep, input logic thr, input logic [25:0] value, input int stamp);
        op_grp = grp;
        op_lanes = lanes;
        op_new_flow = new_flow;
        op_word = word[5:0];
        op_sweep = sweep;
        op_thr = thr;
        op_thr_value = value;
        op_stamp = stamp[3:0];
        @(negedge clk);
    endtask

    // Apply a group operation and predict each lane's count
    task automatic group(input int word, input logic [3:0] lanes, input logic [3:0] new_flow, input int stamp);
        logic [63:0] value;
        logic [55:0] cur;
        value = roll(model_mem[word], stamp[3:0]);
        for (int lane = 0; lane < 4; lane++) begin
            if (lanes[lane] && new_flow[lane] && value[39:26] != 14'h3FFF) begin
                value[39:26] = value[39:26] + 14'd1;
            end
            cur[14*lane +: 14] = value[39:26];
        end
        model_mem[word] = value;
        expect_valid[0] = 1'b1;
        expect_lanes[0] = lanes;
        expect_cur[0] = cur;
        expect_prev[0] = value[53:40];
        expect_thr[0] = value[25:0];
        drive(1'b1, lanes, new_flow, word, 1'b0, 1'b0, 26'($urandom), stamp);
    endtask

    // Apply a threshold write
    task automatic threshold(input int word, input logic [25:0] thr, input int stamp);
        logic [63:0] value;
        value = roll(model_mem[word], stamp[3:0]);
        value[25:0] = thr;
        model_mem[word] = value;
        drive(1'b0, 4'($urandom), 4'($urandom), word, 1'b0, 1'b1, thr, stamp);
    endtask

    // Apply a sweep visit to the next word of the pointer
    task automatic sweep(input int stamp);
        model_mem[model_sweep] = roll(model_mem[model_sweep], stamp[3:0]);
        model_sweep = model_sweep + 6'd1;
        drive(1'b0, 4'($urandom), 4'($urandom), $urandom, 1'b1, 1'b0, 26'($urandom), stamp);
    endtask

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            drive(1'b0, 4'($urandom), 4'($urandom), $urandom, 1'b0, 1'b0, 26'($urandom), $urandom);
        end
    endtask

    // Write a word directly into the memory and the reference while the bank is idle
    task automatic preload(input int word, input int tag, input int cur, input int prev, input int thr);
        logic [63:0] value;
        idle(3);
        value = {6'd0, tag[3:0], prev[13:0], cur[13:0], thr[25:0]};
        model_mem[word] = value;
        dut.u_sram.u_mem.mem[word] = value;
    endtask

    // Compare every word of the memory with the reference after the pipeline drains
    task automatic check_memory(input string step);
        int mismatches;
        idle(3);
        mismatches = 0;
        for (int word = 0; word < 64; word++) begin
            if (dut.u_sram.u_mem.mem[word] !== model_mem[word]) begin
                mismatches++;
                if (mismatches < 5) begin
                    $display("ERROR %s: word %0d holds %h, expected %h", step, word, dut.u_sram.u_mem.mem[word], model_mem[word]);
                end
            end
        end
        errors = errors + mismatches;
        $display("%-38s %s", step, (mismatches == 0) ? "ok" : "MISMATCH");
    endtask

    // Reset the bank and wait for initialization, counting its cycles
    task automatic reset_and_init(input int reset_cycles);
        int wait_cycles;
        rst = 1'b1;
        idle(reset_cycles);
        rst = 1'b0;
        for (int word = 0; word < 64; word++) begin
            model_mem[word] = {38'd0, 26'h3FFFFFF};
        end
        model_sweep = 6'd0;
        wait_cycles = 0;
        while (init_done !== 1'b1) begin
            idle(1);
            wait_cycles++;
            if (wait_cycles > 200) begin
                break;
            end
        end
        if (wait_cycles < 65 || wait_cycles > 67) begin
            errors++;
            $display("ERROR init_done after %0d cycles", wait_cycles);
        end
        check_memory("initialization writes empty words");
    endtask

    initial begin
        errors = 0;
        checks = 0;
        cycle = 0;
        rst = 1'b1;
        op_grp = 1'b0;
        op_lanes = 4'd0;
        op_new_flow = 4'd0;
        op_word = 6'd0;
        op_sweep = 1'b0;
        op_thr = 1'b0;
        op_thr_value = 26'd0;
        op_stamp = 4'd0;
        for (int stage = 0; stage < 3; stage++) begin
            expect_valid[stage] = 1'b0;
        end

        // Start from an unknown memory and reset
        repeat (3) @(negedge clk);
        if (init_done !== 1'b0) begin
            errors++;
            $display("ERROR init_done high during reset");
        end
        reset_and_init(4);

        // Count the first flow of an empty word, then more in the same epoch
        group(3, 4'b0001, 4'b0001, 1);
        idle(2);
        group(3, 4'b0011, 4'b0011, 1);
        idle(2);
        group(3, 4'b0100, 4'b0000, 1);
        check_memory("roll with the same epoch");

        // Move the count to previous in the next epoch
        group(3, 4'b0001, 4'b0000, 2);
        idle(1);
        group(3, 4'b0010, 4'b0010, 2);
        check_memory("roll from the epoch before");

        // Clear both counts after a gap of epochs
        group(3, 4'b1000, 4'b1000, 4);
        check_memory("roll from an older epoch");

        // Wrap from epoch 15 to 1 and check that 14 is too old for 1
        preload(10, 15, 100, 7, 5000);
        preload(11, 14, 100, 7, 5000);
        preload(12, 1, 100, 7, 5000);
        preload(13, 0, 100, 7, 5000);
        group(10, 4'b0001, 4'b0001, 1);
        group(11, 4'b0001, 4'b0001, 1);
        group(12, 4'b0001, 4'b0001, 15);
        group(13, 4'b0001, 4'b0001, 1);
        check_memory("epoch wrap, 15 before 1");

        // Merge four lanes and count each lane after those below it
        preload(20, 6, 40, 9, 12345);
        group(20, 4'b1111, 4'b1011, 6);
        group(20, 4'b0101, 4'b0100, 6);
        group(20, 4'b0010, 4'b1111, 6);
        group(20, 4'b1010, 4'b1010, 6);
        group(20, 4'b1111, 4'b1111, 6);
        group(20, 4'b1001, 4'b0001, 7);
        check_memory("merged group with prefix counts");

        // Saturate the current count at 16383
        preload(21, 6, 16381, 16383, 77);
        group(21, 4'b1111, 4'b1111, 6);
        group(21, 4'b1111, 4'b0111, 6);
        group(21, 4'b0011, 4'b0011, 7);
        check_memory("saturation at 16383");

        // Write thresholds, alone and between groups on one word
        threshold(30, 26'd1000, 2);
        idle(2);
        group(30, 4'b0001, 4'b0001, 2);
        threshold(30, 26'd2000, 2);
        group(30, 4'b0010, 4'b0010, 2);
        threshold(30, 26'd3000, 3);
        threshold(31, 26'h3FFFFFE, 3);
        group(30, 4'b0100, 4'b0100, 3);
        group(31, 4'b0100, 4'b0100, 3);
        check_memory("threshold writes");

        // Sweep every word in order, then sweep beside groups on the swept word
        preload(0, 5, 10, 20, 300);
        preload(1, 4, 10, 20, 300);
        preload(2, 3, 10, 20, 300);
        preload(3, 0, 10, 20, 300);
        for (int i = 0; i < 64; i++) begin
            sweep(5);
        end
        check_memory("sweep of every word");
        group(0, 4'b0001, 4'b0001, 6);
        sweep(6);
        group(0, 4'b0011, 4'b0011, 6);
        group(1, 4'b0001, 4'b0001, 7);
        sweep(7);
        group(1, 4'b0001, 4'b0001, 7);
        check_memory("sweep beside groups");

        // Run random traffic on a few words across the epoch wrap
        for (int i = 0; i < 20000; i++) begin
            int kind;
            int stamps [4];
            stamps = '{14, 15, 1, 2};
            kind = $urandom_range(0, 19);
            if (kind == 0) begin
                sweep(stamps[$urandom_range(0, 3)]);
            end
            else if (kind == 1) begin
                threshold($urandom_range(0, 3), 26'($urandom), stamps[$urandom_range(0, 3)]);
            end
            else if (kind == 2) begin
                idle(1);
            end
            else begin
                group($urandom_range(0, 3), 4'($urandom), 4'($urandom), stamps[$urandom_range(0, 3)]);
            end
        end
        check_memory("random traffic");

        // Reset in mid-traffic and check that every word starts empty
        group(40, 4'b1111, 4'b1111, 5);
        threshold(41, 26'd99, 5);
        sweep(5);
        rst = 1'b1;
        idle(1);
        expect_valid[1] = 1'b0;
        expect_valid[2] = 1'b0;
        if (init_done !== 1'b0) begin
            errors++;
            $display("ERROR reset did not clear init_done");
        end
        reset_and_init(2);
        group(40, 4'b0001, 4'b0001, 5);
        sweep(5);
        check_memory("reset in mid-traffic");

        $display("queue bank: %0d results checked, %0d errors", checks, errors);
        if (errors == 0 && checks > 1000) begin
            $display("PASS");
            $finish;
        end
        else begin
            $display("FAIL");
            $fatal(1, "queue bank unit test failed");
        end
    end

endmodule
