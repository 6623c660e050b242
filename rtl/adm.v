// Flow-aware admission unit

module adm #(
    parameter FLOW_BANKS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire [3:0]   desc_valid,
    input  wire [127:0] desc_hash,
    input  wire [35:0]  desc_queue,
    input  wire [55:0]  desc_length,
    input  wire [31:0]  desc_tag,
    output wire [3:0]   desc_ready,
    output wire [3:0]   dec_valid,
    output wire [39:0]  dec_data,
    input  wire [3:0]   bm_fill,
    input  wire         bm_tick,
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,
    // Chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire         scan_mode,
    output wire [7:0]   scan_out
);

    localparam QUEUE_BANKS = 8;
    localparam NORTH_FLOW_BANKS = FLOW_BANKS / 2;

    genvar i;

    assign scan_out = 8'd0;

    // Reset synchronizers and the APB clock
    wire core_rst_n;
    wire apb_rst_n;
    wire pclk_apb;

    adm_reset_sync u_reset_sync_core (
        .clk(clk),
        .rst_n_in(rst_n),
        .bypass(scan_mode),
        .rst_n_out(core_rst_n)
    );

    // Give each port edge its own copy so that the reset gate stays short
    wire west_rst_n;
    wire east_rst_n;

    adm_reset_sync u_reset_sync_west (
        .clk(clk),
        .rst_n_in(rst_n),
        .bypass(scan_mode),
        .rst_n_out(west_rst_n)
    );

    adm_reset_sync u_reset_sync_east (
        .clk(clk),
        .rst_n_in(rst_n),
        .bypass(scan_mode),
        .rst_n_out(east_rst_n)
    );

    adm_clock_mux u_clock_mux_apb (
        .clk0(pclk),
        .clk1(clk),
        .sel(scan_mode),
        .clk_out(pclk_apb)
    );

    adm_reset_sync u_reset_sync_apb (
        .clk(pclk_apb),
        .rst_n_in(presetn),
        .bypass(scan_mode),
        .rst_n_out(apb_rst_n)
    );

    wire prst = ~apb_rst_n;

    // Copy the core reset into each region
    reg rst_trunk;
    reg rst_front;
    reg rst_flow_north;
    reg rst_flow_south;
    reg rst_queue_north;
    reg rst_queue_south;
    reg rst_back;

    always @(posedge clk) begin
        rst_trunk <= ~core_rst_n;
        rst_front <= ~core_rst_n;
        rst_flow_north <= ~core_rst_n;
        rst_flow_south <= ~core_rst_n;
        rst_queue_north <= ~core_rst_n;
        rst_queue_south <= ~core_rst_n;
        rst_back <= ~core_rst_n;
    end

    // North edge input registers
    reg       tick_q;
    reg [3:0] fill_port_q;
    reg [3:0] fill_decide_q;

    always @(posedge clk) begin
        if (rst_trunk) begin
            tick_q <= 1'b0;
            fill_port_q <= 4'd0;
            fill_decide_q <= 4'd0;
        end else begin
            tick_q <= bm_tick;
            fill_port_q <= bm_fill;
            fill_decide_q <= fill_port_q;
        end
    end

    // Initialization of every bank
    wire [FLOW_BANKS-1:0]  flow_init_done;
    wire [QUEUE_BANKS-1:0] queue_init_done;
    reg                    init_done_all;
    reg  [1:0]             init_settled;

    always @(posedge clk) begin
        if (rst_trunk) begin
            init_done_all <= 1'b0;
            init_settled <= 2'd0;
        end else begin
            init_done_all <= (&flow_init_done) & (&queue_init_done);
            init_settled <= {init_settled[0], init_done_all};
        end
    end

    // Keep every gate open in reset, in initialization and for two edges after
    // it, so that the ready registers see the end of initialization.
    wire hold_open = ~core_rst_n | rst_trunk | ~init_settled[1];

    // Epoch timer
    wire [3:0]  epoch;
    wire        advance;
    wire        sweep_owed_any;
    wire [15:0] epoch_len;

    adm_epoch u_epoch (
        .clk(clk),
        .rst(rst_trunk),
        .tick(tick_q),
        .epoch_len(epoch_len),
        .sweep_owed_any(sweep_owed_any),
        .epoch(epoch),
        .advance(advance)
    );

    // Register bridge
    wire [31:0] drop_count [0:3];
    wire        thr_req;
    wire [2:0]  thr_qbank;
    wire [5:0]  thr_qword;
    wire [25:0] thr_value;
    wire        thr_issued;
    wire        apb_ready_q;

    adm_apb u_apb (
        .pclk_apb(pclk_apb),
        .prst(prst),
        .clk(clk),
        .rst(rst_trunk),
        .apb_sel(apb_sel),
        .apb_write(apb_write),
        .apb_addr(apb_addr),
        .apb_wdata(apb_wdata),
        .core_ready(init_done_all),
        .epoch(epoch),
        .drop_count0(drop_count[0]),
        .drop_count1(drop_count[1]),
        .drop_count2(drop_count[2]),
        .drop_count3(drop_count[3]),
        .epoch_len(epoch_len),
        .thr_req(thr_req),
        .thr_qbank(thr_qbank),
        .thr_qword(thr_qword),
        .thr_value(thr_value),
        .thr_issued(thr_issued),
        .apb_rdata(apb_rdata),
        .apb_ready_q(apb_ready_q),
        .apb_slverr(apb_slverr)
    );

    // Show ready only in the access phase
    assign apb_ready = apb_ready_q & apb_enable & apb_rst_n;

    // Region clocks
    wire clock_front;
    wire clock_flow_north;
    wire clock_flow_south;
    wire clock_queue_north;
    wire clock_queue_south;
    wire clock_back;
    wire enable_front;
    wire enable_flow_north;
    wire enable_flow_south;
    wire enable_queue_north;
    wire enable_queue_south;
    wire enable_back;

    adm_clock_gate u_gate_front (
        .clk(clk),
        .enable(enable_front),
        .test_enable(scan_en),
        .gclk(clock_front)
    );

    adm_clock_gate u_gate_flow_north (
        .clk(clk),
        .enable(enable_flow_north),
        .test_enable(scan_en),
        .gclk(clock_flow_north)
    );

    adm_clock_gate u_gate_flow_south (
        .clk(clk),
        .enable(enable_flow_south),
        .test_enable(scan_en),
        .gclk(clock_flow_south)
    );

    adm_clock_gate u_gate_queue_north (
        .clk(clk),
        .enable(enable_queue_north),
        .test_enable(scan_en),
        .gclk(clock_queue_north)
    );

    adm_clock_gate u_gate_queue_south (
        .clk(clk),
        .enable(enable_queue_south),
        .test_enable(scan_en),
        .gclk(clock_queue_south)
    );

    adm_clock_gate u_gate_back (
        .clk(clk),
        .enable(enable_back),
        .test_enable(scan_en),
        .gclk(clock_back)
    );

    // Lanes
    wire [3:0]   lane_ready;
    wire [15:0]  win_valid;
    wire [63:0]  win_fbank;
    wire [111:0] win_fword;
    wire [31:0]  win_bucket;
    wire [143:0] win_units;
    wire [47:0]  win_qbank;
    wire [95:0]  win_qword;
    wire [127:0] win_tag;
    wire [3:0]   pop;
    wire [7:0]   pop_pos;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_lane
            adm_lane #(
                .FLOW_BANKS(FLOW_BANKS)
            ) u_lane (
                .clk(clock_front),
                .rst(rst_front),
                .in_valid(desc_valid[i]),
                .in_hash(desc_hash[i*32 +: 32]),
                .in_queue(desc_queue[i*9 +: 9]),
                .in_length(desc_length[i*14 +: 14]),
                .in_tag(desc_tag[i*8 +: 8]),
                .ready_q(lane_ready[i]),
                .enable(init_done_all),
                .win_valid(win_valid[i*4 +: 4]),
                .win_fbank(win_fbank[i*16 +: 16]),
                .win_fword(win_fword[i*28 +: 28]),
                .win_bucket(win_bucket[i*8 +: 8]),
                .win_units(win_units[i*36 +: 36]),
                .win_qbank(win_qbank[i*12 +: 12]),
                .win_qword(win_qword[i*24 +: 24]),
                .win_tag(win_tag[i*32 +: 32]),
                .pop(pop[i]),
                .pop_pos(pop_pos[i*2 +: 2])
            );
        end
    endgenerate

    assign desc_ready = lane_ready & {4{west_rst_n}};

    // Issue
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

    adm_issue #(
        .FLOW_BANKS(FLOW_BANKS)
    ) u_issue (
        .clk(clock_front),
        .rst(rst_front),
        .win_valid(win_valid),
        .win_fbank(win_fbank),
        .win_fword(win_fword),
        .win_bucket(win_bucket),
        .win_units(win_units),
        .win_qbank(win_qbank),
        .win_qword(win_qword),
        .win_tag(win_tag),
        .pop(pop),
        .pop_pos(pop_pos),
        .epoch(epoch),
        .advance(advance),
        .sweep_owed_any(sweep_owed_any),
        .thr_req(thr_req),
        .thr_qbank(thr_qbank),
        .thr_qword(thr_qword),
        .thr_value(thr_value),
        .thr_issued(thr_issued),
        .iss_valid(iss_valid),
        .iss_fbank(iss_fbank),
        .iss_fword(iss_fword),
        .iss_bucket(iss_bucket),
        .iss_units(iss_units),
        .iss_qbank(iss_qbank),
        .iss_qword(iss_qword),
        .iss_tag(iss_tag),
        .iss_stamp(iss_stamp),
        .iss_fsweep(iss_fsweep),
        .iss_qsweep(iss_qsweep),
        .iss_thr_valid(iss_thr_valid),
        .iss_thr_qbank(iss_thr_qbank),
        .iss_thr_qword(iss_thr_qword),
        .iss_thr_value(iss_thr_value)
    );

    // Flow crossbar station
    wire [FLOW_BANKS-1:0]   fop_valid;
    wire [FLOW_BANKS-1:0]   fop_sweep;
    wire [FLOW_BANKS*7-1:0] fop_word;
    wire [FLOW_BANKS*2-1:0] fop_bucket;
    wire [FLOW_BANKS*9-1:0] fop_units;
    wire [3:0]              fop_stamp;
    wire [3:0]              sb_valid;
    wire [15:0]             sb_fbank;
    wire [11:0]             sb_qbank;
    wire [23:0]             sb_qword;
    wire [31:0]             sb_tag;
    wire [3:0]              sb_stamp;
    wire [7:0]              q_sweep;
    wire                    q_thr_valid;
    wire [2:0]              q_thr_qbank;
    wire [5:0]              q_thr_qword;
    wire [25:0]             q_thr_value;

    adm_xbar_flow #(
        .FLOW_BANKS(FLOW_BANKS)
    ) u_xbar_flow (
        .clk(clock_front),
        .rst(rst_front),
        .iss_valid(iss_valid),
        .iss_fbank(iss_fbank),
        .iss_fword(iss_fword),
        .iss_bucket(iss_bucket),
        .iss_units(iss_units),
        .iss_qbank(iss_qbank),
        .iss_qword(iss_qword),
        .iss_tag(iss_tag),
        .iss_stamp(iss_stamp),
        .iss_fsweep(iss_fsweep),
        .iss_qsweep(iss_qsweep),
        .iss_thr_valid(iss_thr_valid),
        .iss_thr_qbank(iss_thr_qbank),
        .iss_thr_qword(iss_thr_qword),
        .iss_thr_value(iss_thr_value),
        .fop_valid(fop_valid),
        .fop_sweep(fop_sweep),
        .fop_word(fop_word),
        .fop_bucket(fop_bucket),
        .fop_units(fop_units),
        .fop_stamp(fop_stamp),
        .sb_valid(sb_valid),
        .sb_fbank(sb_fbank),
        .sb_qbank(sb_qbank),
        .sb_qword(sb_qword),
        .sb_tag(sb_tag),
        .sb_stamp(sb_stamp),
        .q_sweep(q_sweep),
        .q_thr_valid(q_thr_valid),
        .q_thr_qbank(q_thr_qbank),
        .q_thr_qword(q_thr_qword),
        .q_thr_value(q_thr_value)
    );

    // Flow banks, the first half on the north row
    wire [FLOW_BANKS-1:0]    flow_res_valid;
    wire [FLOW_BANKS-1:0]    flow_res_new_flow;
    wire [FLOW_BANKS*12-1:0] flow_res_count;

    generate
        for (i = 0; i < FLOW_BANKS; i = i + 1) begin : gen_flow_bank
            wire bank_clock = (i < NORTH_FLOW_BANKS) ? clock_flow_north : clock_flow_south;
            wire bank_rst = (i < NORTH_FLOW_BANKS) ? rst_flow_north : rst_flow_south;

            adm_flow_bank #(
                .BANK(i)
            ) u_flow_bank (
                .clk(bank_clock),
                .rst(bank_rst),
                .op_valid(fop_valid[i]),
                .op_sweep(fop_sweep[i]),
                .op_word(fop_word[i*7 +: 7]),
                .op_bucket(fop_bucket[i*2 +: 2]),
                .op_units(fop_units[i*9 +: 9]),
                .op_stamp(fop_stamp),
                .res_valid(flow_res_valid[i]),
                .res_new_flow(flow_res_new_flow[i]),
                .res_count(flow_res_count[i*12 +: 12]),
                .init_done(flow_init_done[i])
            );
        end
    endgenerate

    // Queue crossbar
    wire [7:0]  qop_grp;
    wire [31:0] qop_lanes;
    wire [31:0] qop_new_flow;
    wire [47:0] qop_word;
    wire [7:0]  qop_sweep;
    wire [7:0]  qop_thr;
    wire [25:0] qop_thr_value;
    wire [3:0]  qop_stamp;
    wire [3:0]  lq_valid;
    wire [11:0] lq_qbank;
    wire [31:0] lq_tag;
    wire [3:0]  lq_new_flow;
    wire [47:0] lq_count;

    adm_xbar_queue #(
        .FLOW_BANKS(FLOW_BANKS)
    ) u_xbar_queue (
        .clk(clock_back),
        .rst(rst_back),
        .res_valid(flow_res_valid),
        .res_new_flow(flow_res_new_flow),
        .res_count(flow_res_count),
        .sb_valid(sb_valid),
        .sb_fbank(sb_fbank),
        .sb_qbank(sb_qbank),
        .sb_qword(sb_qword),
        .sb_tag(sb_tag),
        .sb_stamp(sb_stamp),
        .q_sweep(q_sweep),
        .q_thr_valid(q_thr_valid),
        .q_thr_qbank(q_thr_qbank),
        .q_thr_qword(q_thr_qword),
        .q_thr_value(q_thr_value),
        .qop_grp(qop_grp),
        .qop_lanes(qop_lanes),
        .qop_new_flow(qop_new_flow),
        .qop_word(qop_word),
        .qop_sweep(qop_sweep),
        .qop_thr(qop_thr),
        .qop_thr_value(qop_thr_value),
        .qop_stamp(qop_stamp),
        .lq_valid(lq_valid),
        .lq_qbank(lq_qbank),
        .lq_tag(lq_tag),
        .lq_new_flow(lq_new_flow),
        .lq_count(lq_count)
    );

    // Queue banks, 0 to 3 on the north row
    wire [QUEUE_BANKS*56-1:0] queue_res_cur;
    wire [QUEUE_BANKS*14-1:0] queue_res_prev;
    wire [QUEUE_BANKS*26-1:0] queue_res_thr;

    generate
        for (i = 0; i < QUEUE_BANKS; i = i + 1) begin : gen_queue_bank
            wire bank_clock = (i < QUEUE_BANKS / 2) ? clock_queue_north : clock_queue_south;
            wire bank_rst = (i < QUEUE_BANKS / 2) ? rst_queue_north : rst_queue_south;

            adm_queue_bank #(
                .BANK(i)
            ) u_queue_bank (
                .clk(bank_clock),
                .rst(bank_rst),
                .op_grp(qop_grp[i]),
                .op_lanes(qop_lanes[i*4 +: 4]),
                .op_new_flow(qop_new_flow[i*4 +: 4]),
                .op_word(qop_word[i*6 +: 6]),
                .op_sweep(qop_sweep[i]),
                .op_thr(qop_thr[i]),
                .op_thr_value(qop_thr_value),
                .op_stamp(qop_stamp),
                .res_cur(queue_res_cur[i*56 +: 56]),
                .res_prev(queue_res_prev[i*14 +: 14]),
                .res_thr(queue_res_thr[i*26 +: 26]),
                .init_done(queue_init_done[i])
            );
        end
    endgenerate

    // Return crossbar
    wire [3:0]   rt_valid;
    wire [31:0]  rt_tag;
    wire [3:0]   rt_new_flow;
    wire [47:0]  rt_count;
    wire [55:0]  rt_cur;
    wire [55:0]  rt_prev;
    wire [103:0] rt_thr;

    adm_xbar_return u_xbar_return (
        .clk(clock_back),
        .rst(rst_back),
        .lq_valid(lq_valid),
        .lq_qbank(lq_qbank),
        .lq_tag(lq_tag),
        .lq_new_flow(lq_new_flow),
        .lq_count(lq_count),
        .res_cur(queue_res_cur),
        .res_prev(queue_res_prev),
        .res_thr(queue_res_thr),
        .rt_valid(rt_valid),
        .rt_tag(rt_tag),
        .rt_new_flow(rt_new_flow),
        .rt_count(rt_count),
        .rt_cur(rt_cur),
        .rt_prev(rt_prev),
        .rt_thr(rt_thr)
    );

    // Decision units
    wire [3:0]  dec_valid_q;
    wire [39:0] dec_data_q;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_decide
            adm_decide u_decide (
                .clk(clock_back),
                .rst(rst_back),
                .in_valid(rt_valid[i]),
                .in_tag(rt_tag[i*8 +: 8]),
                .in_new_flow(rt_new_flow[i]),
                .in_count(rt_count[i*12 +: 12]),
                .in_cur(rt_cur[i*14 +: 14]),
                .in_prev(rt_prev[i*14 +: 14]),
                .in_thr(rt_thr[i*26 +: 26]),
                .fill(fill_decide_q),
                .dec_valid_q(dec_valid_q[i]),
                .dec_data_q(dec_data_q[i*10 +: 10]),
                .drop_count(drop_count[i])
            );
        end
    endgenerate

    assign dec_valid = dec_valid_q & {4{east_rst_n}};
    assign dec_data = dec_data_q;

    // Gate enables from the valid bits in and ahead of each region
    // A region stays open until the edge after its last valid bit, so that no
    // valid is left standing behind a closed gate.
    wire [3:0] accept = desc_valid & desc_ready;
    reg  [3:0] accepted_q;

    always @(posedge clk) begin
        if (rst_trunk) begin
            accepted_q <= 4'd0;
        end else begin
            accepted_q <= accept;
        end
    end

    wire window_busy = win_valid[0] | win_valid[4] | win_valid[8] | win_valid[12];
    wire issue_busy = (|iss_valid) | (|iss_fsweep) | (|iss_qsweep) | iss_thr_valid;
    wire station_busy = (|fop_valid) | (|sb_valid) | (|q_sweep) | q_thr_valid;

    assign enable_front = hold_open | (|desc_valid) | (|accepted_q) | window_busy | issue_busy | station_busy
                        | sweep_owed_any | advance | thr_req;

    // Open each flow bank row for the read, write and result edges after the station
    wire       flow_north_op = |fop_valid[NORTH_FLOW_BANKS-1:0];
    wire       flow_south_op = |fop_valid[FLOW_BANKS-1:NORTH_FLOW_BANKS];
    reg  [2:0] flow_north_recent;
    reg  [2:0] flow_south_recent;

    // Open each queue bank row the same way after the queue crossbar output
    wire       queue_north_op = |(qop_grp[3:0] | qop_sweep[3:0] | qop_thr[3:0]);
    wire       queue_south_op = |(qop_grp[7:4] | qop_sweep[7:4] | qop_thr[7:4]);
    reg  [2:0] queue_north_recent;
    reg  [2:0] queue_south_recent;

    // Keep the back region open up to the drop counter, which counts one edge
    // after the decision register
    wire        back_op = (|sb_valid) | (|q_sweep) | q_thr_valid;
    reg  [10:0] back_recent;

    always @(posedge clk) begin
        if (rst_trunk) begin
            flow_north_recent <= 3'd0;
            flow_south_recent <= 3'd0;
            queue_north_recent <= 3'd0;
            queue_south_recent <= 3'd0;
            back_recent <= 11'd0;
        end else begin
            flow_north_recent <= {flow_north_recent[1:0], flow_north_op};
            flow_south_recent <= {flow_south_recent[1:0], flow_south_op};
            queue_north_recent <= {queue_north_recent[1:0], queue_north_op};
            queue_south_recent <= {queue_south_recent[1:0], queue_south_op};
            back_recent <= {back_recent[9:0], back_op};
        end
    end

    assign enable_flow_north = hold_open | flow_north_op | (|flow_north_recent);
    assign enable_flow_south = hold_open | flow_south_op | (|flow_south_recent);
    assign enable_queue_north = hold_open | queue_north_op | (|queue_north_recent);
    assign enable_queue_south = hold_open | queue_south_op | (|queue_south_recent);
    assign enable_back = hold_open | back_op | (|back_recent);

endmodule
