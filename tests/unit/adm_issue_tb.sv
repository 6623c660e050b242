// Issue arbiter unit test

`timescale 1ns/1ps

module adm_issue_tb;

    parameter FLOW_BANKS = 12;

    reg clk = 1'b0;
    reg rst = 1'b1;

    reg  [15:0]  win_valid = 16'd0;
    reg  [63:0]  win_fbank = 64'd0;
    reg  [111:0] win_fword = 112'd0;
    reg  [31:0]  win_bucket = 32'd0;
    reg  [143:0] win_units = 144'd0;
    reg  [47:0]  win_qbank = 48'd0;
    reg  [95:0]  win_qword = 96'd0;
    reg  [127:0] win_tag = 128'd0;
    reg  [3:0]   epoch = 4'd1;
    reg          advance = 1'b0;
    reg          thr_req = 1'b0;
    reg  [2:0]   thr_qbank = 3'd0;
    reg  [5:0]   thr_qword = 6'd0;
    reg  [25:0]  thr_value = 26'd0;

    wire [3:0]            pop;
    wire [7:0]            pop_pos;
    wire                  sweep_owed_any;
    wire                  thr_issued;
    wire [3:0]            iss_valid;
    wire [15:0]           iss_fbank;
    wire [27:0]           iss_fword;
    wire [7:0]            iss_bucket;
    wire [35:0]           iss_units;
    wire [11:0]           iss_qbank;
    wire [23:0]           iss_qword;
    wire [31:0]           iss_tag;
    wire [3:0]            iss_stamp;
    wire [FLOW_BANKS-1:0] iss_fsweep;
    wire [7:0]            iss_qsweep;
    wire                  iss_thr_valid;
    wire [2:0]            iss_thr_qbank;
    wire [5:0]            iss_thr_qword;
    wire [25:0]           iss_thr_value;

    adm_issue #(.FLOW_BANKS(FLOW_BANKS)) dut (
        .clk(clk), .rst(rst),
        .win_valid(win_valid), .win_fbank(win_fbank), .win_fword(win_fword), .win_bucket(win_bucket),
        .win_units(win_units), .win_qbank(win_qbank), .win_qword(win_qword), .win_tag(win_tag),
        .pop(pop), .pop_pos(pop_pos),
        .epoch(epoch), .advance(advance), .sweep_owed_any(sweep_owed_any),
        .thr_req(thr_req), .thr_qbank(thr_qbank), .thr_qword(thr_qword), .thr_value(thr_value),
        .thr_issued(thr_issued),
        .iss_valid(iss_valid), .iss_fbank(iss_fbank), .iss_fword(iss_fword), .iss_bucket(iss_bucket),
        .iss_units(iss_units), .iss_qbank(iss_qbank), .iss_qword(iss_qword), .iss_tag(iss_tag),
        .iss_stamp(iss_stamp), .iss_fsweep(iss_fsweep), .iss_qsweep(iss_qsweep),
        .iss_thr_valid(iss_thr_valid), .iss_thr_qbank(iss_thr_qbank), .iss_thr_qword(iss_thr_qword),
        .iss_thr_value(iss_thr_value)
    );

    always #0.5 clk = ~clk;

    // Reference state
    integer m_rot;
    integer m_fowed [0:FLOW_BANKS-1];
    integer m_fstarve [0:FLOW_BANKS-1];
    integer m_qowed [0:7];
    integer m_qstarve [0:7];
    integer m_thr_wait;
    reg     m_last_thr;

    // Reference results of the current cycle
    integer e_pick [0:3];
    reg     e_fsweep [0:FLOW_BANKS-1];
    reg     e_qsweep [0:7];
    reg     e_thr;

    integer errors = 0;
    integer checks = 0;
    integer picks_seen = 0;
    integer merges_seen = 0;
    integer forced_flow_seen = 0;
    integer forced_queue_seen = 0;
    integer forced_thr_seen = 0;
    integer passes_seen = 0;
    integer collisions_seen = 0;

    function integer f_fbank(input integer c);
        f_fbank = win_fbank[c*4 +: 4];
    endfunction

    function integer f_qbank(input integer c);
        f_qbank = win_qbank[c*3 +: 3];
    endfunction

    function integer f_qword(input integer c);
        f_qword = win_qword[c*6 +: 6];
    endfunction

    // Apply the issue rules to the current inputs
    task automatic model_pick;
        reg fres [0:15];
        reg qres [0:7];
        reg fused [0:15];
        reg qused [0:7];
        integer qholder [0:7];
        reg thr_forced;
        reg thr_pending;
        integer k, lane, p, o, b, j;
        reg ok;
        begin
            thr_pending = thr_req && !m_last_thr;
            thr_forced = thr_pending && (m_thr_wait >= 8);
            for (b = 0; b < 16; b = b + 1) begin
                fres[b] = (b < FLOW_BANKS) ? ((m_fowed[b] > 0) && (m_fstarve[b] >= 64)) : 1'b0;
                fused[b] = 1'b0;
            end
            for (j = 0; j < 8; j = j + 1) begin
                qres[j] = ((m_qowed[j] > 0) && (m_qstarve[j] >= 64)) || (thr_forced && thr_qbank == j);
                qused[j] = 1'b0;
                qholder[j] = -1;
            end
            for (k = 0; k < 4; k = k + 1) begin
                lane = (m_rot + k) % 4;
                e_pick[lane] = -1;
                for (p = 0; p < 4 && e_pick[lane] < 0; p = p + 1) begin
                    ok = win_valid[lane*4+p];
                    if (fres[f_fbank(lane*4+p)] || fused[f_fbank(lane*4+p)]) ok = 1'b0;
                    if (qres[f_qbank(lane*4+p)]) ok = 1'b0;
                    if (qused[f_qbank(lane*4+p)] && qholder[f_qbank(lane*4+p)] != f_qword(lane*4+p)) ok = 1'b0;
                    for (o = 0; o < p; o = o + 1) begin
                        if (f_fbank(lane*4+o) == f_fbank(lane*4+p)) ok = 1'b0;
                    end
                    if (ok) begin
                        e_pick[lane] = p;
                        if (qused[f_qbank(lane*4+p)]) merges_seen = merges_seen + 1;
                        if (p > 0) passes_seen = passes_seen + 1;
                        fused[f_fbank(lane*4+p)] = 1'b1;
                        qused[f_qbank(lane*4+p)] = 1'b1;
                        qholder[f_qbank(lane*4+p)] = f_qword(lane*4+p);
                    end
                end
            end
            e_thr = thr_pending && (thr_forced || (!qused[thr_qbank] && !((m_qowed[thr_qbank] > 0) && (m_qstarve[thr_qbank] >= 64))));
            if (thr_forced) forced_thr_seen = forced_thr_seen + 1;
            if (thr_forced && (m_qowed[thr_qbank] > 0) && (m_qstarve[thr_qbank] >= 64)) collisions_seen = collisions_seen + 1;
            for (b = 0; b < FLOW_BANKS; b = b + 1) begin
                if (fres[b] && m_fowed[b] > 0) forced_flow_seen = forced_flow_seen + 1;
                e_fsweep[b] = (m_fowed[b] > 0) && (fres[b] || !fused[b]);
            end
            for (j = 0; j < 8; j = j + 1) begin
                if ((m_qowed[j] > 0) && (m_qstarve[j] >= 64)) begin
                    forced_queue_seen = forced_queue_seen + 1;
                    e_qsweep[j] = !(thr_forced && thr_qbank == j);
                end else begin
                    e_qsweep[j] = (m_qowed[j] > 0) && !qused[j] && !(e_thr && thr_qbank == j);
                end
            end
        end
    endtask

    task automatic check(input condition, input [8*48-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                if (errors <= 20) $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // Compare the pick with the reference before the edge
    task automatic compare_pick;
        integer lane, j, b;
        reg owed_any;
        begin
            model_pick();
            for (lane = 0; lane < 4; lane = lane + 1) begin
                check(pop[lane] == (e_pick[lane] >= 0), "pop");
                if (e_pick[lane] >= 0) begin
                    check(pop_pos[lane*2 +: 2] == e_pick[lane][1:0], "pop_pos");
                    picks_seen = picks_seen + 1;
                end
            end
            owed_any = 1'b0;
            for (b = 0; b < FLOW_BANKS; b = b + 1) owed_any = owed_any | (m_fowed[b] > 0);
            for (j = 0; j < 8; j = j + 1) owed_any = owed_any | (m_qowed[j] > 0);
            check(sweep_owed_any == owed_any, "sweep_owed_any");
        end
    endtask

    // Compare the issue register after the edge
    task automatic compare_issue(input [127:0] fbank_before, input [111:0] fword_before,
                                 input [143:0] units_before, input [127:0] tag_before,
                                 input [95:0] qword_before, input [3:0] epoch_before,
                                 input reg thr_before, input [2:0] thr_qbank_before, input [25:0] thr_value_before);
        integer lane, b, j, c;
        begin
            check(iss_stamp == epoch_before, "iss_stamp");
            for (lane = 0; lane < 4; lane = lane + 1) begin
                check(iss_valid[lane] == (e_pick[lane] >= 0), "iss_valid");
                if (e_pick[lane] >= 0) begin
                    c = lane * 4 + e_pick[lane];
                    check(iss_fbank[lane*4 +: 4] == fbank_before[c*4 +: 4], "iss_fbank");
                    check(iss_fword[lane*7 +: 7] == fword_before[c*7 +: 7], "iss_fword");
                    check(iss_units[lane*9 +: 9] == units_before[c*9 +: 9], "iss_units");
                    check(iss_tag[lane*8 +: 8] == tag_before[c*8 +: 8], "iss_tag");
                    check(iss_qword[lane*6 +: 6] == qword_before[c*6 +: 6], "iss_qword");
                end
            end
            for (b = 0; b < FLOW_BANKS; b = b + 1) check(iss_fsweep[b] == e_fsweep[b], "iss_fsweep");
            for (j = 0; j < 8; j = j + 1) check(iss_qsweep[j] == e_qsweep[j], "iss_qsweep");
            check(iss_thr_valid == e_thr, "iss_thr_valid");
            check(thr_issued == e_thr, "thr_issued");
            if (e_thr) begin
                check(iss_thr_qbank == thr_qbank_before, "iss_thr_qbank");
                check(iss_thr_value == thr_value_before, "iss_thr_value");
            end
        end
    endtask

    // Advance the reference state by one edge
    task automatic model_step;
        integer b, j;
        reg any;
        begin
            any = win_valid[0] | win_valid[4] | win_valid[8] | win_valid[12];
            for (b = 0; b < FLOW_BANKS; b = b + 1) begin
                if (advance) begin
                    m_fowed[b] = 10;
                    m_fstarve[b] = 0;
                end else if (e_fsweep[b]) begin
                    m_fowed[b] = m_fowed[b] - 1;
                    m_fstarve[b] = 0;
                end else if (m_fowed[b] > 0) begin
                    m_fstarve[b] = (m_fstarve[b] >= 64) ? 64 : m_fstarve[b] + 1;
                end else begin
                    m_fstarve[b] = 0;
                end
            end
            for (j = 0; j < 8; j = j + 1) begin
                if (advance) begin
                    m_qowed[j] = 5;
                    m_qstarve[j] = 0;
                end else if (e_qsweep[j]) begin
                    m_qowed[j] = m_qowed[j] - 1;
                    m_qstarve[j] = 0;
                end else if (m_qowed[j] > 0) begin
                    m_qstarve[j] = (m_qstarve[j] >= 64) ? 64 : m_qstarve[j] + 1;
                end else begin
                    m_qstarve[j] = 0;
                end
            end
            if (e_thr || !thr_req || m_last_thr) m_thr_wait = 0;
            else m_thr_wait = (m_thr_wait >= 8) ? 8 : m_thr_wait + 1;
            m_last_thr = e_thr;
            if (any) m_rot = (m_rot + 1) % 4;
        end
    endtask

    // Put one entry into a window slot
    task automatic set_entry(input integer lane, input integer p, input integer fbank, input integer queue, input integer tag);
        integer c;
        reg [8:0] q;
        begin
            c = lane * 4 + p;
            q = queue[8:0];
            win_valid[c] = 1'b1;
            win_fbank[c*4 +: 4] = fbank[3:0];
            win_qbank[c*3 +: 3] = q[2:0] ^ q[5:3] ^ q[8:6];
            win_qword[c*6 +: 6] = q[8:3];
            win_tag[c*8 +: 8] = tag[7:0];
            win_fword[c*7 +: 7] = tag[6:0];
            win_units[c*9 +: 9] = tag[8:0] + 9'd1;
            win_bucket[c*2 +: 2] = tag[1:0];
        end
    endtask

    task automatic clear_windows;
        begin
            win_valid = 16'd0;
        end
    endtask

    // Random windows with many collisions
    task automatic random_windows(input integer bank_span, input integer queue_span);
        integer lane, p, depth;
        begin
            clear_windows();
            for (lane = 0; lane < 4; lane = lane + 1) begin
                depth = $urandom_range(0, 4);
                if ($urandom_range(0, 3) != 0) depth = 4;
                for (p = 0; p < depth; p = p + 1) begin
                    set_entry(lane, p, $urandom_range(0, bank_span - 1), $urandom_range(0, queue_span - 1), $urandom_range(0, 255));
                end
            end
        end
    endtask

    // Run one edge with checks on both sides
    reg [127:0] fbank_before;
    reg [111:0] fword_before;
    reg [143:0] units_before;
    reg [127:0] tag_before;
    reg [95:0]  qword_before;
    reg [3:0]   epoch_before;
    reg         thr_before;
    reg [2:0]   thr_qbank_before;
    reg [25:0]  thr_value_before;

    // The bridge drops its request on the edge that sees thr_issued
    reg drop_request;

    task automatic cycle;
        begin
            #0.1;
            drop_request = thr_issued;
            compare_pick();
            fbank_before = {64'd0, win_fbank};
            fword_before = win_fword;
            units_before = win_units;
            tag_before = win_tag;
            qword_before = win_qword;
            epoch_before = epoch;
            thr_before = thr_req;
            thr_qbank_before = thr_qbank;
            thr_value_before = thr_value;
            @(posedge clk);
            model_step();
            #0.1;
            compare_issue(fbank_before, fword_before, units_before, tag_before, qword_before, epoch_before,
                          thr_before, thr_qbank_before, thr_value_before);
            if (drop_request) thr_req = 1'b0;
            advance = 1'b0;
        end
    endtask

    // Directed cases with hand-derived answers
    task automatic expect_pop(input [3:0] want_pop, input [7:0] want_pos, input [8*48-1:0] what);
        begin
            #0.1;
            check(pop == want_pop, what);
            check((pop_pos & {{2{want_pop[3]}}, {2{want_pop[2]}}, {2{want_pop[1]}}, {2{want_pop[0]}}}) == want_pos, what);
        end
    endtask

    integer i;
    integer b;
    integer n;

    initial begin
        m_rot = 0;
        m_thr_wait = 0;
        m_last_thr = 1'b0;
        for (b = 0; b < FLOW_BANKS; b = b + 1) begin
            m_fowed[b] = 0;
            m_fstarve[b] = 0;
        end
        for (b = 0; b < 8; b = b + 1) begin
            m_qowed[b] = 0;
            m_qstarve[b] = 0;
        end

        $display("issue: reset");
        repeat (3) @(posedge clk);
        #0.1;
        rst = 1'b0;

        // Rule a: lane 0 goes first after reset and takes flow bank 3
        $display("issue: directed rules");
        clear_windows();
        set_entry(0, 0, 3, 10, 1);
        set_entry(1, 0, 3, 20, 2);
        set_entry(1, 1, 4, 21, 3);
        expect_pop(4'b0011, 8'b00_00_01_00, "rule a: lane 1 passes to its second entry");
        cycle();

        // Rotation: lane 1 now goes first and keeps bank 3 from lane 0
        clear_windows();
        set_entry(0, 0, 3, 10, 1);
        set_entry(1, 0, 3, 20, 2);
        expect_pop(4'b0010, 8'b00_00_00_00, "rotation: lane 1 first");
        cycle();

        // Rule c: an entry may not pass an older one on its own flow bank
        clear_windows();
        set_entry(2, 0, 5, 30, 4);
        set_entry(3, 0, 5, 40, 5);
        set_entry(3, 1, 5, 41, 6);
        set_entry(3, 2, 6, 42, 7);
        expect_pop(4'b1100, 8'b10_00_00_00, "rule c: lane 3 skips two bank 5 entries");
        cycle();

        // Rule b: one queue bank, two queues, only the first lane in order
        // Queues 0 and 9 both fold to queue bank 0, with queue words 0 and 1.
        clear_windows();
        set_entry(3, 0, 1, 0, 8);
        set_entry(0, 0, 2, 9, 9);
        set_entry(0, 1, 7, 0, 10);
        expect_pop(4'b1001, 8'b00_00_00_01, "rule b: lane 0 takes its same-queue entry");
        cycle();

        // Merge: four lanes on one queue and four flow banks
        clear_windows();
        set_entry(0, 0, 0, 37, 11);
        set_entry(1, 0, 1, 37, 12);
        set_entry(2, 0, 2, 37, 13);
        set_entry(3, 0, 3, 37, 14);
        expect_pop(4'b1111, 8'b00_00_00_00, "merge: four picks on one queue");
        cycle();

        // Reservation: a threshold write that waits 8 cycles closes its queue bank
        $display("issue: threshold reservation");
        thr_req = 1'b1;
        thr_qbank = 3'd5;
        thr_qword = 6'd4;
        thr_value = 26'h123456;
        for (i = 0; i < 10; i = i + 1) begin
            clear_windows();
            set_entry(0, 0, i % 12, 5, 20 + i);
            cycle();
        end
        check(thr_req == 1'b0, "threshold write issued under load");
        clear_windows();
        cycle();

        // Reservation: a sweep starved for 64 cycles takes its bank from a pick
        $display("issue: sweep reservation");
        advance = 1'b1;
        cycle();
        for (n = 0; n < 200; n = n + 1) begin
            clear_windows();
            for (b = 0; b < 4; b = b + 1) set_entry(b, 0, b, b, n);
            for (b = 0; b < 4; b = b + 1) set_entry(b, 1, b + 4, b, n);
            for (b = 0; b < 4; b = b + 1) set_entry(b, 2, b + 8, b, n);
            cycle();
        end
        check(forced_flow_seen > 0, "flow sweep forced under load");
        clear_windows();
        while (sweep_owed_any) cycle();

        // A forced threshold write meets a forced sweep on its queue bank
        $display("issue: threshold against sweep");
        for (i = 50; i < 70; i = i + 1) begin
            advance = 1'b1;
            cycle();
            for (n = 0; n < 160; n = n + 1) begin
                clear_windows();
                for (b = 0; b < 4; b = b + 1) set_entry(b, 0, b, b, n);
                if (n == i) begin
                    thr_req = 1'b1;
                    thr_qbank = 3'd0;
                    thr_qword = 6'd0;
                    thr_value = n;
                end
                cycle();
            end
            clear_windows();
            while (sweep_owed_any || thr_req) cycle();
        end
        check(collisions_seen > 0, "forced threshold write met a forced sweep");

        // Random traffic against the reference
        $display("issue: random traffic");
        for (n = 0; n < 40000; n = n + 1) begin
            if (n % 4000 < 2000) random_windows(FLOW_BANKS, 16);
            else random_windows(4, 3);
            epoch = $urandom_range(1, 15);
            if (!sweep_owed_any && $urandom_range(0, 199) == 0) advance = 1'b1;
            if (!thr_req && $urandom_range(0, 29) == 0) begin
                thr_req = 1'b1;
                thr_qbank = $urandom_range(0, 7);
                thr_qword = $urandom_range(0, 63);
                thr_value = $urandom;
            end
            cycle();
        end

        $display("issue: %0d checks, %0d picks, %0d merged, %0d passing, forced flow %0d queue %0d threshold %0d both %0d",
                 checks, picks_seen, merges_seen, passes_seen, forced_flow_seen, forced_queue_seen, forced_thr_seen,
                 collisions_seen);
        if (forced_queue_seen == 0 || forced_thr_seen == 0 || merges_seen == 0 || passes_seen == 0) begin
            errors = errors + 1;
            $display("FAIL: a rule was never exercised");
        end
        if (errors == 0) begin
            $display("PASS adm_issue");
        end else begin
            $display("FAIL adm_issue: %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
