// Queue crossbar, return crossbar and decision unit test

`timescale 1ns / 1ps

module tb_back_path;

    localparam FLOW_BANKS = 12;
    localparam CYCLES = 4000;

    logic clk;
    logic rst;
    int   errors;
    int   checks;

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Queue crossbar ports
    logic [FLOW_BANKS-1:0]    res_valid;
    logic [FLOW_BANKS-1:0]    res_new_flow;
    logic [FLOW_BANKS*12-1:0] res_count;
    logic [3:0]   sb_valid;
    logic [15:0]  sb_fbank;
    logic [11:0]  sb_qbank;
    logic [23:0]  sb_qword;
    logic [31:0]  sb_tag;
    logic [3:0]   sb_stamp;
    logic [7:0]   q_sweep;
    logic         q_thr_valid;
    logic [2:0]   q_thr_qbank;
    logic [5:0]   q_thr_qword;
    logic [25:0]  q_thr_value;
    wire  [7:0]   qop_grp;
    wire  [31:0]  qop_lanes;
    wire  [31:0]  qop_new_flow;
    wire  [47:0]  qop_word;
    wire  [7:0]   qop_sweep;
    wire  [7:0]   qop_thr;
    wire  [25:0]  qop_thr_value;
    wire  [3:0]   qop_stamp;
    wire  [3:0]   lq_valid;
    wire  [11:0]  lq_qbank;
    wire  [31:0]  lq_tag;
    wire  [3:0]   lq_new_flow;
    wire  [47:0]  lq_count;

    // Return crossbar ports, driven by the test, not by the queue crossbar
    logic [3:0]   rq_valid;
    logic [11:0]  rq_qbank;
    logic [31:0]  rq_tag;
    logic [3:0]   rq_new_flow;
    logic [47:0]  rq_count;
    logic [447:0] res_cur;
    logic [111:0] res_prev;
    logic [207:0] res_thr;
    wire  [3:0]   rt_valid;
    wire  [31:0]  rt_tag;
    wire  [3:0]   rt_new_flow;
    wire  [47:0]  rt_count;
    wire  [55:0]  rt_cur;
    wire  [55:0]  rt_prev;
    wire  [103:0] rt_thr;

    // Decision ports
    logic         in_valid;
    logic [7:0]   in_tag;
    logic         in_new_flow;
    logic [11:0]  in_count;
    logic [13:0]  in_cur;
    logic [13:0]  in_prev;
    logic [25:0]  in_thr;
    logic [3:0]   fill;
    wire          dec_valid_q;
    wire  [9:0]   dec_data_q;
    wire  [31:0]  drop_count;

    adm_xbar_queue #(.FLOW_BANKS(FLOW_BANKS)) u_xbar_queue (
        .clk (clk), .rst (rst),
        .res_valid (res_valid), .res_new_flow (res_new_flow), .res_count (res_count),
        .sb_valid (sb_valid), .sb_fbank (sb_fbank), .sb_qbank (sb_qbank), .sb_qword (sb_qword),
        .sb_tag (sb_tag), .sb_stamp (sb_stamp),
        .q_sweep (q_sweep), .q_thr_valid (q_thr_valid), .q_thr_qbank (q_thr_qbank),
        .q_thr_qword (q_thr_qword), .q_thr_value (q_thr_value),
        .qop_grp (qop_grp), .qop_lanes (qop_lanes), .qop_new_flow (qop_new_flow), .qop_word (qop_word),
        .qop_sweep (qop_sweep), .qop_thr (qop_thr), .qop_thr_value (qop_thr_value), .qop_stamp (qop_stamp),
        .lq_valid (lq_valid), .lq_qbank (lq_qbank), .lq_tag (lq_tag), .lq_new_flow (lq_new_flow),
        .lq_count (lq_count)
    );

    adm_xbar_return u_xbar_return (
        .clk (clk), .rst (rst),
        .lq_valid (rq_valid), .lq_qbank (rq_qbank), .lq_tag (rq_tag), .lq_new_flow (rq_new_flow),
        .lq_count (rq_count),
        .res_cur (res_cur), .res_prev (res_prev), .res_thr (res_thr),
        .rt_valid (rt_valid), .rt_tag (rt_tag), .rt_new_flow (rt_new_flow), .rt_count (rt_count),
        .rt_cur (rt_cur), .rt_prev (rt_prev), .rt_thr (rt_thr)
    );

    adm_decide u_decide (
        .clk (clk), .rst (rst),
        .in_valid (in_valid), .in_tag (in_tag), .in_new_flow (in_new_flow), .in_count (in_count),
        .in_cur (in_cur), .in_prev (in_prev), .in_thr (in_thr), .fill (fill),
        .dec_valid_q (dec_valid_q), .dec_data_q (dec_data_q), .drop_count (drop_count)
    );

    // Stimulus history, one entry per cycle
    logic [3:0]   hist_valid [0:CYCLES+8];
    logic [15:0]  hist_fbank [0:CYCLES+8];
    logic [11:0]  hist_qbank [0:CYCLES+8];
    logic [23:0]  hist_qword [0:CYCLES+8];
    logic [31:0]  hist_tag [0:CYCLES+8];
    logic [3:0]   hist_stamp [0:CYCLES+8];
    logic [7:0]   hist_sweep [0:CYCLES+8];
    logic         hist_thr_valid [0:CYCLES+8];
    logic [2:0]   hist_thr_qbank [0:CYCLES+8];
    logic [5:0]   hist_thr_qword [0:CYCLES+8];
    logic [25:0]  hist_thr_value [0:CYCLES+8];
    logic [3:0]   hist_new_flow [0:CYCLES+8];
    logic [47:0]  hist_count [0:CYCLES+8];
    logic [3:0]   hist_rq_valid [0:CYCLES+8];
    logic [11:0]  hist_rq_qbank [0:CYCLES+8];
    logic [31:0]  hist_rq_tag [0:CYCLES+8];
    logic [3:0]   hist_rq_new_flow [0:CYCLES+8];
    logic [47:0]  hist_rq_count [0:CYCLES+8];
    logic [447:0] hist_res_cur [0:CYCLES+8];
    logic [111:0] hist_res_prev [0:CYCLES+8];
    logic [207:0] hist_res_thr [0:CYCLES+8];
    logic         hist_drop [0:CYCLES+8];
    logic [9:0]   hist_decision [0:CYCLES+8];
    logic         hist_in_valid [0:CYCLES+8];

    function automatic void report(input logic bad, input string what, input int cycle);
        if (bad) begin
            errors++;
            if (errors < 10) begin
                $display("ERROR cycle %0d: %s", cycle, what);
            end
        end
        else begin
            checks++;
        end
    endfunction

    // Pick lanes on distinct flow banks; lanes on one queue bank name one queue
    task automatic make_lanes(input int cycle);
        int queues [4];
        int used_fbank;
        int used_qbank;
        hist_valid[cycle] = 4'($urandom);
        used_fbank = 0;
        used_qbank = 0;
        for (int lane = 0; lane < 4; lane++) begin
            int fbank;
            int queue;
            do begin
                fbank = $urandom_range(0, FLOW_BANKS - 1);
            end while (used_fbank[fbank]);
            used_fbank[fbank] = 1;
            queue = (lane > 0 && $urandom_range(0, 2) == 0) ? queues[$urandom_range(0, lane - 1)] : $urandom_range(0, 511);
            for (int other = 0; other < lane; other++) begin
                if ((queue[2:0] ^ queue[5:3] ^ queue[8:6]) == (queues[other][2:0] ^ queues[other][5:3] ^ queues[other][8:6])) begin
                    queue = queues[other];
                end
            end
            queues[lane] = queue;
            hist_fbank[cycle][lane*4 +: 4] = fbank[3:0];
            hist_qbank[cycle][lane*3 +: 3] = queue[2:0] ^ queue[5:3] ^ queue[8:6];
            hist_qword[cycle][lane*6 +: 6] = queue[8:3];
            if (hist_valid[cycle][lane]) begin
                used_qbank[queue[2:0] ^ queue[5:3] ^ queue[8:6]] = 1;
            end
        end
        hist_tag[cycle] = $urandom;
        hist_stamp[cycle] = 4'($urandom_range(1, 15));
        hist_new_flow[cycle] = 4'($urandom);
        hist_count[cycle] = {$urandom, $urandom};
        hist_thr_valid[cycle] = 1'b0;
        hist_thr_qbank[cycle] = 3'($urandom);
        hist_thr_qword[cycle] = 6'($urandom);
        hist_thr_value[cycle] = 26'($urandom);
        if ($urandom_range(0, 3) == 0 && !used_qbank[hist_thr_qbank[cycle]]) begin
            hist_thr_valid[cycle] = 1'b1;
            used_qbank[hist_thr_qbank[cycle]] = 1;
        end
        hist_sweep[cycle] = 8'($urandom) & ~used_qbank[7:0];
    endtask

    // Drive the queue crossbar: sideband of this cycle, bank results of two cycles ago
    task automatic drive_queue_crossbar(input int cycle);
        sb_valid = hist_valid[cycle];
        sb_fbank = hist_fbank[cycle];
        sb_qbank = hist_qbank[cycle];
        sb_qword = hist_qword[cycle];
        sb_tag = hist_tag[cycle];
        sb_stamp = hist_stamp[cycle];
        q_sweep = hist_sweep[cycle];
        q_thr_valid = hist_thr_valid[cycle];
        q_thr_qbank = hist_thr_qbank[cycle];
        q_thr_qword = hist_thr_qword[cycle];
        q_thr_value = hist_thr_value[cycle];
        res_valid = FLOW_BANKS'($urandom);
        res_new_flow = FLOW_BANKS'($urandom);
        for (int bank = 0; bank < FLOW_BANKS; bank++) begin
            res_count[bank*12 +: 12] = 12'($urandom);
        end
        if (cycle >= 2) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (hist_valid[cycle-2][lane]) begin
                    res_new_flow[hist_fbank[cycle-2][lane*4 +: 4]] = hist_new_flow[cycle-2][lane];
                    res_count[hist_fbank[cycle-2][lane*4 +: 4]*12 +: 12] = hist_count[cycle-2][lane*12 +: 12];
                    res_valid[hist_fbank[cycle-2][lane*4 +: 4]] = 1'b1;
                end
            end
        end
    endtask

    // Check the queue bank operations and lane sideband of four cycles ago
    task automatic check_queue_crossbar(input int cycle);
        int source;
        source = cycle - 4;
        for (int bank = 0; bank < 8; bank++) begin
            logic [3:0] lanes;
            logic [5:0] word;
            lanes = 4'd0;
            word = 6'd0;
            for (int lane = 0; lane < 4; lane++) begin
                if (hist_valid[source][lane] && hist_qbank[source][lane*3 +: 3] == bank) begin
                    lanes[lane] = 1'b1;
                    word = hist_qword[source][lane*6 +: 6];
                end
            end
            if (hist_thr_valid[source] && hist_thr_qbank[source] == bank) begin
                word = hist_thr_qword[source];
            end
            report(qop_grp[bank] !== (lanes != 0), $sformatf("qop_grp[%0d]", bank), cycle);
            report(qop_lanes[bank*4 +: 4] !== lanes, $sformatf("qop_lanes[%0d]", bank), cycle);
            report((qop_new_flow[bank*4 +: 4] & lanes) !== (hist_new_flow[source] & lanes), $sformatf("qop_new_flow[%0d]", bank), cycle);
            if (lanes != 0 || (hist_thr_valid[source] && hist_thr_qbank[source] == bank)) begin
                report(qop_word[bank*6 +: 6] !== word, $sformatf("qop_word[%0d]", bank), cycle);
            end
            report(qop_sweep[bank] !== hist_sweep[source][bank], $sformatf("qop_sweep[%0d]", bank), cycle);
            report(qop_thr[bank] !== (hist_thr_valid[source] && hist_thr_qbank[source] == bank), $sformatf("qop_thr[%0d]", bank), cycle);
        end
        if (hist_thr_valid[source]) begin
            report(qop_thr_value !== hist_thr_value[source], "qop_thr_value", cycle);
        end
        report(qop_stamp !== hist_stamp[source], "qop_stamp", cycle);
        report(lq_valid !== hist_valid[source], "lq_valid", cycle);
        for (int lane = 0; lane < 4; lane++) begin
            if (hist_valid[source][lane]) begin
                report(lq_qbank[lane*3 +: 3] !== hist_qbank[source][lane*3 +: 3], "lq_qbank", cycle);
                report(lq_tag[lane*8 +: 8] !== hist_tag[source][lane*8 +: 8], "lq_tag", cycle);
                report(lq_new_flow[lane] !== hist_new_flow[source][lane], "lq_new_flow", cycle);
                report(lq_count[lane*12 +: 12] !== hist_count[source][lane*12 +: 12], "lq_count", cycle);
            end
        end
    endtask

    // Drive the return crossbar: sideband of this cycle, queue bank results of two cycles ago
    task automatic drive_return_crossbar(input int cycle);
        hist_rq_valid[cycle] = 4'($urandom);
        hist_rq_qbank[cycle] = 12'($urandom);
        hist_rq_tag[cycle] = $urandom;
        hist_rq_new_flow[cycle] = 4'($urandom);
        hist_rq_count[cycle] = {$urandom, $urandom};
        for (int word = 0; word < 14; word++) begin
            hist_res_cur[cycle][word*32 +: 32] = $urandom;
        end
        hist_res_prev[cycle] = {$urandom, $urandom, $urandom, $urandom};
        hist_res_thr[cycle] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        rq_valid = hist_rq_valid[cycle];
        rq_qbank = hist_rq_qbank[cycle];
        rq_tag = hist_rq_tag[cycle];
        rq_new_flow = hist_rq_new_flow[cycle];
        rq_count = hist_rq_count[cycle];
        res_cur = hist_res_cur[cycle];
        res_prev = hist_res_prev[cycle];
        res_thr = hist_res_thr[cycle];
    endtask

    // Check the lanes of three cycles ago against the bank results of one cycle ago
    task automatic check_return_crossbar(input int cycle);
        int source;
        int banks;
        source = cycle - 3;
        banks = cycle - 1;
        report(rt_valid !== hist_rq_valid[source], "rt_valid", cycle);
        for (int lane = 0; lane < 4; lane++) begin
            int bank;
            bank = hist_rq_qbank[source][lane*3 +: 3];
            if (hist_rq_valid[source][lane]) begin
                report(rt_tag[lane*8 +: 8] !== hist_rq_tag[source][lane*8 +: 8], "rt_tag", cycle);
                report(rt_new_flow[lane] !== hist_rq_new_flow[source][lane], "rt_new_flow", cycle);
                report(rt_count[lane*12 +: 12] !== hist_rq_count[source][lane*12 +: 12], "rt_count", cycle);
                report(rt_cur[lane*14 +: 14] !== hist_res_cur[banks][bank*56+lane*14 +: 14], "rt_cur", cycle);
                report(rt_prev[lane*14 +: 14] !== hist_res_prev[banks][bank*14 +: 14], "rt_prev", cycle);
                report(rt_thr[lane*26 +: 26] !== hist_res_thr[banks][bank*26 +: 26], "rt_thr", cycle);
            end
        end
    endtask

    // Drive the decision unit, with operands near the drop boundary half of the time
    task automatic drive_decide(input int cycle);
        longint share;
        longint limit;
        longint flows;
        in_valid = ($urandom_range(0, 3) != 0);
        in_tag = 8'($urandom);
        in_new_flow = 1'($urandom);
        in_count = 12'($urandom);
        in_cur = ($urandom_range(0, 3) == 0) ? 14'd0 : 14'($urandom_range(0, 16383));
        in_prev = ($urandom_range(0, 3) == 0) ? 14'd0 : 14'($urandom_range(0, 16383));
        fill = 4'($urandom);
        if ($urandom_range(0, 7) == 0) begin
            in_count = 12'hFFF;
            in_cur = 14'h3FFF;
            fill = 4'd15;
        end
        flows = (in_cur > in_prev) ? in_cur : in_prev;
        if (flows == 0) begin
            flows = 1;
        end
        share = in_count * flows * 16;
        in_thr = 26'($urandom);
        if ($urandom_range(0, 1) == 0) begin
            // Put the threshold within one step of the share
            limit = share / (16 - fill);
            in_thr = 26'((limit > 26'h3FFFFFF) ? 26'h3FFFFFF : limit + $urandom_range(0, 1) - (limit > 0 ? $urandom_range(0, 1) : 0));
        end
        limit = in_thr * (16 - fill);
        hist_in_valid[cycle] = in_valid;
        hist_drop[cycle] = share > limit;
        hist_decision[cycle] = {share > limit, in_new_flow, in_tag};
    endtask

    initial begin
        int expected_drops;
        int boundary_drops;
        int boundary_admits;
        errors = 0;
        checks = 0;
        expected_drops = 0;
        rst = 1'b1;
        for (int cycle = 0; cycle <= CYCLES + 8; cycle++) begin
            make_lanes(cycle);
        end
        sb_valid = 4'd0;
        q_sweep = 8'd0;
        q_thr_valid = 1'b0;
        rq_valid = 4'd0;
        in_valid = 1'b0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Run every unit with random traffic and check each at its latency
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            drive_queue_crossbar(cycle);
            drive_return_crossbar(cycle);
            drive_decide(cycle);
            @(negedge clk);
            if (cycle >= 4) begin
                check_queue_crossbar(cycle + 1);
            end
            if (cycle >= 3) begin
                check_return_crossbar(cycle + 1);
            end
            if (cycle >= 3) begin
                report(dec_valid_q !== hist_in_valid[cycle - 2], "dec_valid_q", cycle);
                if (hist_in_valid[cycle - 2]) begin
                    report(dec_data_q !== hist_decision[cycle - 2], $sformatf("dec_data_q %h, expected %h", dec_data_q, hist_decision[cycle - 2]), cycle);
                end
            end
            if (cycle >= 4 && hist_in_valid[cycle - 3] && hist_drop[cycle - 3]) begin
                expected_drops++;
            end
            if (cycle >= 4) begin
                report(drop_count !== expected_drops, $sformatf("drop_count %0d, expected %0d", drop_count, expected_drops), cycle);
            end
        end
        $display("queue crossbar, return crossbar, decision: %0d checks", checks);
        $display("drops counted                          %0d", drop_count);

        // Reset clears the valid outputs and the drop counter
        rst = 1'b1;
        @(negedge clk);
        report(qop_grp !== 8'd0 || lq_valid !== 4'd0 || rt_valid !== 4'd0 || dec_valid_q !== 1'b0 || drop_count !== 32'd0,
               "reset did not clear the outputs", CYCLES);

        $display("back path: %0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 10000 && expected_drops > 100) begin
            $display("PASS");
            $finish;
        end
        else begin
            $display("FAIL");
            $fatal(1, "back path unit test failed");
        end
    end

endmodule
