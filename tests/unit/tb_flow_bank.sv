// Flow bank unit test

`timescale 1ns / 1ps

module tb_flow_bank;

    logic        clk;
    logic        rst;
    logic        op_valid;
    logic        op_sweep;
    logic [6:0]  op_word;
    logic [1:0]  op_bucket;
    logic [8:0]  op_units;
    logic [3:0]  op_stamp;
    wire         res_valid;
    wire         res_new_flow;
    wire  [11:0] res_count;
    wire         init_done;

    adm_flow_bank #(.BANK(0)) dut (
        .clk          (clk),
        .rst          (rst),
        .op_valid     (op_valid),
        .op_sweep     (op_sweep),
        .op_word      (op_word),
        .op_bucket    (op_bucket),
        .op_units     (op_units),
        .op_stamp     (op_stamp),
        .res_valid    (res_valid),
        .res_new_flow (res_new_flow),
        .res_count    (res_count),
        .init_done    (init_done)
    );

    // Reference state
    logic [63:0] model_mem [0:127];
    logic [6:0]  model_sweep;
    logic [13:0] expect_pipe [0:2];
    int          errors;
    int          checks;
    int          cycle;

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Compare the result with the reference three samples after the operation
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (res_valid !== expect_pipe[2][13]) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: res_valid %b, expected %b", cycle, res_valid, expect_pipe[2][13]);
            end
            else if (res_valid && {res_new_flow, res_count} !== expect_pipe[2][12:0]) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: new_flow %b count %0d, expected new_flow %b count %0d",
                         cycle, res_new_flow, res_count, expect_pipe[2][12], expect_pipe[2][11:0]);
            end
            else if (res_valid) begin
                checks = checks + 1;
            end
        end
        expect_pipe[2] <= expect_pipe[1];
        expect_pipe[1] <= expect_pipe[0];
        expect_pipe[0] <= 14'd0;
    end

    // Apply one descriptor and predict its result
    task automatic descriptor(input int word, input int bucket, input int units, input int stamp);
        logic [3:0]  tag;
        logic [11:0] count;
        logic        new_flow;
        int          sum;
        tag = model_mem[word][16*bucket+12 +: 4];
        count = model_mem[word][16*bucket +: 12];
        if (tag == stamp[3:0]) begin
            sum = count + units;
            count = (sum > 4095) ? 12'd4095 : sum[11:0];
            new_flow = 1'b0;
        end
        else begin
            count = units[11:0];
            new_flow = 1'b1;
        end
        model_mem[word][16*bucket +: 16] = {stamp[3:0], count};
        op_valid = 1'b1;
        op_sweep = 1'b0;
        op_word = word[6:0];
        op_bucket = bucket[1:0];
        op_units = units[8:0];
        op_stamp = stamp[3:0];
        expect_pipe[0] = {1'b1, new_flow, count};
        @(negedge clk);
    endtask

    // Apply one sweep visit and predict the swept word
    task automatic sweep(input int stamp);
        for (int bucket = 0; bucket < 4; bucket++) begin
            if (model_mem[model_sweep][16*bucket+12 +: 4] != stamp[3:0]) begin
                model_mem[model_sweep][16*bucket +: 16] = 16'd0;
            end
        end
        model_sweep = model_sweep + 7'd1;
        op_valid = 1'b0;
        op_sweep = 1'b1;
        op_word = 7'($urandom);
        op_bucket = 2'($urandom);
        op_units = 9'($urandom);
        op_stamp = stamp[3:0];
        @(negedge clk);
    endtask

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            op_valid = 1'b0;
            op_sweep = 1'b0;
            op_word = 7'($urandom);
            op_bucket = 2'($urandom);
            op_units = 9'($urandom);
            op_stamp = 4'($urandom);
            @(negedge clk);
        end
    endtask

    // Compare every word of the memory with the reference after the pipeline drains
    task automatic check_memory(input string step);
        int mismatches;
        idle(3);
        mismatches = 0;
        for (int word = 0; word < 128; word++) begin
            if (dut.u_sram.u_mem.mem[word] !== model_mem[word]) begin
                mismatches++;
                if (mismatches < 5) begin
                    $display("ERROR %s: word %0d holds %h, expected %h", step, word, dut.u_sram.u_mem.mem[word], model_mem[word]);
                end
            end
        end
        errors = errors + mismatches;
        $display("%-34s %s", step, (mismatches == 0) ? "ok" : "MISMATCH");
    endtask

    // Reset the bank and wait for initialization, counting its cycles
    task automatic reset_and_init(input int reset_cycles);
        int wait_cycles;
        rst = 1'b1;
        idle(reset_cycles);
        rst = 1'b0;
        for (int word = 0; word < 128; word++) begin
            model_mem[word] = 64'd0;
        end
        model_sweep = 7'd0;
        wait_cycles = 0;
        while (init_done !== 1'b1) begin
            idle(1);
            wait_cycles++;
            if (wait_cycles > 200) begin
                break;
            end
        end
        if (wait_cycles < 129 || wait_cycles > 131) begin
            errors++;
            $display("ERROR init_done after %0d cycles", wait_cycles);
        end
        check_memory("initialization writes zeros");
    endtask

    // Fill one word with buckets of the given tags
    task automatic fill_word(input int word, input int tag0, input int tag1, input int tag2, input int tag3);
        descriptor(word, 0, 11, tag0);
        descriptor(word, 1, 22, tag1);
        descriptor(word, 2, 33, tag2);
        descriptor(word, 3, 44, tag3);
    endtask

    initial begin
        errors = 0;
        checks = 0;
        cycle = 0;
        rst = 1'b1;
        op_valid = 1'b0;
        op_sweep = 1'b0;
        op_word = 7'd0;
        op_bucket = 2'd0;
        op_units = 9'd0;
        op_stamp = 4'd0;
        expect_pipe[0] = 14'd0;
        expect_pipe[1] = 14'd0;
        expect_pipe[2] = 14'd0;

        // Start from an unknown memory and reset
        repeat (3) @(negedge clk);
        if (init_done !== 1'b0) begin
            errors++;
            $display("ERROR init_done high during reset");
        end
        reset_and_init(4);

        // Add to a new bucket, then to the same bucket in a later cycle
        descriptor(5, 2, 10, 1);
        idle(2);
        descriptor(5, 2, 20, 1);
        check_memory("new flow then increment");

        // Update one word on consecutive cycles through the forward path
        descriptor(9, 0, 1, 1);
        descriptor(9, 0, 2, 1);
        descriptor(9, 1, 3, 1);
        descriptor(9, 0, 4, 1);
        descriptor(9, 3, 5, 1);
        descriptor(9, 3, 6, 1);
        check_memory("back-to-back same word");

        // Alternate two words so that each reads the memory two cycles after its write
        for (int i = 0; i < 6; i++) begin
            descriptor(12 + (i % 2), i % 4, 7 + i, 1);
        end
        descriptor(12, 0, 100, 1);
        descriptor(12, 0, 100, 2);
        descriptor(13, 0, 100, 2);
        descriptor(12, 0, 100, 1);
        check_memory("alternating words");

        // Restart a bucket whose tag is from another epoch
        descriptor(20, 1, 50, 3);
        descriptor(20, 1, 60, 3);
        descriptor(20, 1, 70, 4);
        idle(1);
        descriptor(20, 1, 80, 3);
        idle(2);
        descriptor(20, 1, 5, 15);
        descriptor(20, 1, 5, 1);
        check_memory("aged-out bucket restarts");

        // Saturate at 4095 from both sides of the limit
        for (int i = 0; i < 15; i++) begin
            descriptor(30, 3, 256, 2);
        end
        descriptor(30, 3, 255, 2);
        descriptor(30, 3, 1, 2);
        descriptor(30, 3, 256, 2);
        idle(1);
        descriptor(30, 3, 256, 2);
        descriptor(31, 0, 256, 2);
        idle(2);
        for (int i = 0; i < 17; i++) begin
            descriptor(31, 0, 256, 2);
            idle(i % 3);
        end
        check_memory("saturation at 4095");

        // Sweep words 0 to 3 with mixed tags, then sweep the rest of the table
        fill_word(0, 1, 2, 3, 2);
        fill_word(1, 2, 2, 2, 2);
        fill_word(2, 5, 6, 7, 8);
        fill_word(3, 0, 2, 0, 1);
        sweep(2);
        sweep(2);
        sweep(2);
        sweep(2);
        check_memory("sweep empties other epochs");
        for (int i = 4; i < 128; i++) begin
            sweep(2);
        end
        check_memory("sweep of every word");

        // Interleave sweeps with descriptors on the swept word
        fill_word(0, 3, 3, 4, 4);
        fill_word(1, 3, 4, 3, 4);
        descriptor(0, 0, 9, 4);
        sweep(4);
        descriptor(0, 2, 9, 3);
        descriptor(1, 1, 1, 3);
        sweep(3);
        descriptor(1, 1, 1, 3);
        descriptor(1, 0, 1, 4);
        check_memory("sweep beside descriptors");

        // Run random traffic on a few words, including sweeps
        for (int i = 0; i < 20000; i++) begin
            int kind;
            kind = $urandom_range(0, 9);
            if (kind == 0) begin
                sweep($urandom_range(1, 3));
            end
            else if (kind == 1) begin
                idle(1);
            end
            else begin
                descriptor($urandom_range(0, 3), $urandom_range(0, 3), ($urandom_range(0, 3) == 0) ? 256 : $urandom_range(1, 256), $urandom_range(1, 3));
            end
        end
        check_memory("random traffic");

        // Reset in mid-traffic and check that the table starts empty
        descriptor(40, 0, 100, 5);
        descriptor(41, 1, 100, 5);
        sweep(5);
        rst = 1'b1;
        idle(1);
        expect_pipe[1] = 14'd0;
        expect_pipe[2] = 14'd0;
        if (init_done !== 1'b0 || res_valid !== 1'b0) begin
            errors++;
            $display("ERROR reset did not clear init_done and res_valid");
        end
        reset_and_init(2);
        fill_word(0, 6, 7, 6, 7);
        sweep(6);
        descriptor(40, 0, 100, 5);
        check_memory("reset in mid-traffic");

        $display("flow bank: %0d results checked, %0d errors", checks, errors);
        if (errors == 0 && checks > 1000) begin
            $display("PASS");
            $finish;
        end
        else begin
            $display("FAIL");
            $fatal(1, "flow bank unit test failed");
        end
    end

endmodule
