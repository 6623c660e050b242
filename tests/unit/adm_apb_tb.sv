// APB register bridge unit test

`timescale 1ns/1ps

module adm_apb_tb;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst = 1'b1;
    reg prst = 1'b1;

    reg        apb_sel = 1'b0;
    reg        apb_enable = 1'b0;
    reg        apb_write = 1'b0;
    reg [11:0] apb_addr = 12'd0;
    reg [31:0] apb_wdata = 32'd0;
    reg        core_ready = 1'b0;
    reg [3:0]  epoch = 4'd7;
    reg        thr_issued = 1'b0;

    wire [15:0] epoch_len;
    wire        thr_req;
    wire [2:0]  thr_qbank;
    wire [5:0]  thr_qword;
    wire [25:0] thr_value;
    wire [31:0] apb_rdata;
    wire        apb_ready_q;
    wire        apb_slverr;

    adm_apb dut (
        .pclk_apb(pclk), .prst(prst), .clk(clk), .rst(rst),
        .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
        .apb_wdata(apb_wdata),
        .core_ready(core_ready), .epoch(epoch),
        .drop_count0(32'h0000_0011), .drop_count1(32'h2200_0022), .drop_count2(32'h3300_0033),
        .drop_count3(32'hFFFF_FFFF),
        .epoch_len(epoch_len), .thr_req(thr_req), .thr_qbank(thr_qbank), .thr_qword(thr_qword),
        .thr_value(thr_value), .thr_issued(thr_issued),
        .apb_rdata(apb_rdata), .apb_ready_q(apb_ready_q), .apb_slverr(apb_slverr)
    );

    // Clocks with no common period
    real pclk_half = 5.15;

    always #0.5 clk = ~clk;
    always #(pclk_half) pclk = ~pclk;

    integer errors = 0;
    integer checks = 0;

    task automatic check(input condition, input [8*48-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                if (errors <= 20) $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // Issue stand-in: takes a threshold write within 0 to 9 cycles unless held
    reg     issue_hold = 1'b0;
    integer issue_delay = 0;
    integer issued_count = 0;
    reg [2:0]  issued_qbank;
    reg [5:0]  issued_qword;
    reg [25:0] issued_value;

    always @(posedge clk) begin
        if (rst) begin
            thr_issued <= 1'b0;
            issue_delay <= 0;
        end else if (thr_req && !thr_issued && !issue_hold) begin
            if (issue_delay == 0) begin
                thr_issued <= 1'b1;
            end else begin
                issue_delay <= issue_delay - 1;
            end
        end else begin
            thr_issued <= 1'b0;
            issue_delay <= $urandom_range(0, 9);
        end
    end

    always @(posedge clk) begin
        if (!rst && thr_req && thr_issued) begin
            issued_count = issued_count + 1;
            issued_qbank = thr_qbank;
            issued_qword = thr_qword;
            issued_value = thr_value;
        end
    end

    // One APB transfer
    reg [31:0] got_data;
    reg        got_error;
    integer    got_waits;

    task automatic access(input write, input [11:0] addr, input [31:0] data);
        begin
            @(posedge pclk);
            #0.2;
            apb_sel = 1'b1;
            apb_enable = 1'b0;
            apb_write = write;
            apb_addr = addr;
            apb_wdata = data;
            @(posedge pclk);
            #0.2;
            apb_enable = 1'b1;
            got_waits = 0;
            @(negedge pclk);
            while (!apb_ready_q && got_waits < 200) begin
                got_waits = got_waits + 1;
                @(negedge pclk);
            end
            check(apb_ready_q, "transfer completes");
            got_data = apb_rdata;
            got_error = apb_slverr;
            @(posedge pclk);
            #0.2;
            apb_sel = 1'b0;
            apb_enable = 1'b0;
        end
    endtask

    task automatic read_expect(input [11:0] addr, input [31:0] want, input [8*48-1:0] what);
        begin
            access(1'b0, addr, 32'd0);
            check(!got_error, what);
            check(got_data == want, what);
            if (got_data != want) $display("  read %03h gave %08h, expected %08h", addr, got_data, want);
        end
    endtask

    // Threshold address of a queue and its bank and word
    function [11:0] threshold_addr(input [8:0] queue);
        threshold_addr = 12'h800 + {1'b0, queue, 2'b00};
    endfunction

    task automatic core_reset_cycle;
        begin
            rst = 1'b1;
            core_ready = 1'b0;
            repeat (3) @(posedge clk);
            #0.1;
            rst = 1'b0;
        end
    endtask

    integer n;
    integer count_before;
    integer offset;

    initial begin
        $display("apb: both domains in reset");
        repeat (4) @(posedge pclk);
        #0.2;
        prst = 1'b0;

        // Core in reset: an access completes at once with an error
        $display("apb: access while the core is in reset");
        access(1'b0, 12'h000, 32'd0);
        check(got_error, "slverr while the core is in reset");
        check(got_data == 32'd0, "read data zero with slverr");
        check(got_waits == 0, "no wait state while the core is in reset");
        access(1'b1, 12'h000, 32'd5);
        check(got_error, "write slverr while the core is in reset");

        // Core out of reset and initialized
        #0.3;
        rst = 1'b0;
        repeat (130) @(posedge clk);
        #0.1;
        core_ready = 1'b1;
        repeat (3) @(posedge pclk);

        $display("apb: registers");
        read_expect(12'h000, 32'd1024, "EPOCH_LEN reset value");
        read_expect(12'h004, 32'h0000_0071, "STATUS");
        read_expect(12'h010, 32'h0000_0011, "DROP_COUNT0");
        read_expect(12'h014, 32'h2200_0022, "DROP_COUNT1");
        read_expect(12'h018, 32'h3300_0033, "DROP_COUNT2");
        read_expect(12'h01C, 32'hFFFF_FFFF, "DROP_COUNT3");
        access(1'b1, 12'h000, 32'hABCD_1234);
        check(!got_error, "EPOCH_LEN write");
        check(epoch_len == 16'h1234, "epoch_len output");
        read_expect(12'h000, 32'h0000_1234, "EPOCH_LEN read back");
        access(1'b1, 12'h004, 32'hFFFF_FFFF);
        check(!got_error, "write to STATUS is ignored without error");
        access(1'b1, 12'h010, 32'h0);
        read_expect(12'h010, 32'h0000_0011, "DROP_COUNT0 is read only");
        access(1'b1, 12'h100, 32'h55);
        check(!got_error, "write to a free address");
        read_expect(12'h100, 32'd0, "free address reads zero");
        read_expect(12'h000, 32'h0000_1234, "EPOCH_LEN kept");

        // Threshold writes reach issue with their bank and word
        $display("apb: threshold writes");
        for (n = 0; n < 40; n = n + 1) begin
            count_before = issued_count;
            offset = (n * 37 + 5) % 512;
            access(1'b1, threshold_addr(offset), 32'hFC00_0000 | (n * 1103));
            check(!got_error, "threshold write");
            check(issued_count == count_before + 1, "threshold write issued once");
            check(issued_qword == offset[8:3], "threshold queue word");
            check(issued_qbank == (offset[2:0] ^ offset[5:3] ^ offset[8:6]), "threshold queue bank");
            check(issued_value == ((n * 1103) & 26'h3FF_FFFF), "threshold value");
        end
        read_expect(threshold_addr(9'd37), 32'd0, "threshold reads zero");

        // Core reset while a threshold write waits for issue
        $display("apb: core reset in the middle of an access");
        issue_hold = 1'b1;
        fork
            access(1'b1, threshold_addr(9'd300), 32'd77);
            begin
                repeat (40) @(posedge clk);
                core_reset_cycle();
            end
        join
        check(got_error, "access cut by a core reset ends with slverr");
        issue_hold = 1'b0;
        check(epoch_len == 16'd1024, "core reset restores EPOCH_LEN");

        // Access in the first cycle after the core reset ends
        access(1'b0, 12'h014, 32'd0);
        check(got_error, "access during initialization ends with slverr");
        repeat (130) @(posedge clk);
        #0.1;
        core_ready = 1'b1;
        access(1'b0, 12'h014, 32'd0);
        check(!got_error ? got_data == 32'h2200_0022 : got_data == 32'd0, "first access after initialization");
        read_expect(12'h014, 32'h2200_0022, "DROP_COUNT1 after core reset");

        // APB reset at many points of an access, then an access at once
        // The reset lasts two APB clock edges, the least that the reset synchronizer gives.
        $display("apb: APB reset in the middle of an access");
        for (offset = 0; offset < 60; offset = offset + 1) begin
            count_before = issued_count;
            fork
                begin
                    if (offset % 2 == 0) access(1'b0, 12'h018, 32'd0);
                    else access(1'b1, threshold_addr(offset[8:0]), offset);
                end
                begin
                    repeat (offset) @(posedge clk);
                    #0.05;
                    prst = 1'b1;
                end
            join_any
            disable fork;
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            repeat (2) @(posedge pclk);
            #0.2;
            prst = 1'b0;
            read_expect(12'h01C, 32'hFFFF_FFFF, "first access after an APB reset");
            read_expect(12'h000, 32'd1024, "core registers kept over an APB reset");
            check(issued_count <= count_before + 1, "threshold write issued at most once");
        end

        // APB reset while a threshold write waits longer than issue ever takes
        $display("apb: APB reset while a threshold write waits");
        for (offset = 0; offset < 8; offset = offset + 1) begin
            issue_hold = 1'b1;
            count_before = issued_count;
            fork
                access(1'b1, threshold_addr(9'd100), 32'd1234);
                begin
                    wait (thr_req);
                    repeat (3 + offset) @(posedge clk);
                    #0.05;
                    prst = 1'b1;
                end
            join_any
            disable fork;
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            repeat (2) @(posedge pclk);
            #0.2;
            prst = 1'b0;
            fork
                read_expect(12'h01C, 32'hFFFF_FFFF, "read while an old threshold write finishes");
                begin
                    repeat (30 + offset * 15) @(posedge clk);
                    issue_hold = 1'b0;
                end
            join
            if (issued_count != count_before + 1) $display("  issued %0d before %0d", issued_count, count_before);
            check(issued_count == count_before + 1, "old threshold write issued once");
            read_expect(12'h018, 32'h3300_0033, "next read after the old write");
        end

        // APB clock near the core clock: the old acknowledge is still on its way
        $display("apb: APB reset with a fast APB clock");
        pclk_half = 0.65;
        repeat (4) @(posedge pclk);
        for (offset = 0; offset < 40; offset = offset + 1) begin
            fork
                access(1'b0, 12'h000, 32'd0);
                begin
                    repeat (offset / 2) @(posedge clk);
                    repeat (offset % 2) @(negedge clk);
                    #0.05;
                    prst = 1'b1;
                end
            join_any
            disable fork;
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            repeat (2) @(posedge pclk);
            #0.2;
            prst = 1'b0;
            read_expect(12'h01C, 32'hFFFF_FFFF, "fast clock: first access after an APB reset");
        end
        pclk_half = 5.15;
        repeat (4) @(posedge pclk);

        // Back-to-back transfers
        $display("apb: back-to-back transfers");
        for (n = 0; n < 50; n = n + 1) begin
            access(1'b1, 12'h000, n);
            read_expect(12'h000, n, "back-to-back write then read");
        end

        $display("apb: %0d checks", checks);
        if (errors == 0) begin
            $display("PASS adm_apb");
        end else begin
            $display("FAIL adm_apb: %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
