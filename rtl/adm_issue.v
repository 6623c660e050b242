// Issue arbiter

module adm_issue #(
    parameter FLOW_BANKS = 12
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [15:0]           win_valid,
    input  wire [63:0]           win_fbank,
    input  wire [111:0]          win_fword,
    input  wire [31:0]           win_bucket,
    input  wire [143:0]          win_units,
    input  wire [47:0]           win_qbank,
    input  wire [95:0]           win_qword,
    input  wire [127:0]          win_tag,
    output wire [3:0]            pop,
    output wire [7:0]            pop_pos,
    input  wire [3:0]            epoch,
    input  wire                  advance,
    output wire                  sweep_owed_any,
    input  wire                  thr_req,
    input  wire [2:0]            thr_qbank,
    input  wire [5:0]            thr_qword,
    input  wire [25:0]           thr_value,
    output wire                  thr_issued,
    output reg  [3:0]            iss_valid,
    output reg  [15:0]           iss_fbank,
    output reg  [27:0]           iss_fword,
    output reg  [7:0]            iss_bucket,
    output reg  [35:0]           iss_units,
    output reg  [11:0]           iss_qbank,
    output reg  [23:0]           iss_qword,
    output reg  [31:0]           iss_tag,
    output reg  [3:0]            iss_stamp,
    output reg  [FLOW_BANKS-1:0] iss_fsweep,
    output reg  [7:0]            iss_qsweep,
    output reg                   iss_thr_valid,
    output reg  [2:0]            iss_thr_qbank,
    output reg  [5:0]            iss_thr_qword,
    output reg  [25:0]           iss_thr_value
);

    localparam [3:0] FLOW_VISITS = 4'd10;
    localparam [2:0] QUEUE_VISITS = 3'd5;

    genvar g;
    genvar h;
    integer r;
    integer s;
    integer t;
    integer p;
    integer q;
    integer c;
    integer lane;
    integer other;

    // Registered reservations
    reg [FLOW_BANKS-1:0] flow_owed_nz;
    reg [FLOW_BANKS-1:0] flow_forced;
    reg [7:0]            queue_owed_nz;
    reg [7:0]            queue_forced;
    reg                  thr_forced;
    wire [7:0]           queue_forced_next;

    wire [7:0] thr_qbank_hot = 8'd1 << thr_qbank;

    reg [15:0] flow_reserved;

    always @* begin
        flow_reserved = 16'd0;
        flow_reserved[FLOW_BANKS-1:0] = flow_forced;
    end

    reg [7:0] queue_reserved;

    // Decode candidate banks
    wire [15:0] cand_fbank_hot [0:15];
    wire [7:0]  cand_qbank_hot [0:15];

    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_decode
            assign cand_fbank_hot[g] = 16'd1 << win_fbank[g*4 +: 4];
            assign cand_qbank_hot[g] = 8'd1 << win_qbank[g*3 +: 3];
        end
    endgenerate

    // Compare every pair of candidates on different lanes
    // A pair conflicts on one flow bank, or on one queue bank with different queues.
    wire [15:0] conflict [0:15];

    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_row
            for (h = 0; h < 16; h = h + 1) begin : gen_column
                if (g / 4 == h / 4) begin : gen_same_lane
                    assign conflict[g][h] = 1'b0;
                end else begin : gen_other_lane
                    wire same_fbank = (win_fbank[g*4 +: 4] == win_fbank[h*4 +: 4]);
                    wire same_qbank = (win_qbank[g*3 +: 3] == win_qbank[h*3 +: 3]);
                    wire same_qword = (win_qword[g*6 +: 6] == win_qword[h*6 +: 6]);
                    assign conflict[g][h] = same_fbank | (same_qbank & ~same_qword);
                end
            end
        end
    endgenerate

    // Keep flow order within a lane
    wire [15:0] older_same_fbank;

    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_order
            if (g % 4 == 0) begin : gen_oldest
                assign older_same_fbank[g] = 1'b0;
            end else if (g % 4 == 1) begin : gen_second
                assign older_same_fbank[g] = (win_fbank[g*4 +: 4] == win_fbank[(g-1)*4 +: 4]);
            end else if (g % 4 == 2) begin : gen_third
                assign older_same_fbank[g] = (win_fbank[g*4 +: 4] == win_fbank[(g-1)*4 +: 4])
                                           | (win_fbank[g*4 +: 4] == win_fbank[(g-2)*4 +: 4]);
            end else begin : gen_fourth
                assign older_same_fbank[g] = (win_fbank[g*4 +: 4] == win_fbank[(g-1)*4 +: 4])
                                           | (win_fbank[g*4 +: 4] == win_fbank[(g-2)*4 +: 4])
                                           | (win_fbank[g*4 +: 4] == win_fbank[(g-3)*4 +: 4]);
            end
        end
    endgenerate

    // Candidates free of reservations and older entries
    wire [15:0] free;

    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_free
            wire flow_blocked = |(cand_fbank_hot[g] & flow_reserved);
            wire queue_blocked = |(cand_qbank_hot[g] & queue_reserved);
            assign free[g] = win_valid[g] & ~flow_blocked & ~queue_blocked & ~older_same_fbank[g];
        end
    endgenerate

    // Pick in each of the four lane orders
    // Every order is built in parallel and the rotation register selects one
    // at the end, which keeps the rotation out of the lane-to-lane chain.
    reg [15:0] pick_in_order [0:3];
    reg [3:0]  open;

    always @* begin
        for (r = 0; r < 4; r = r + 1) begin
            pick_in_order[r] = 16'd0;
            for (s = 0; s < 4; s = s + 1) begin
                lane = (r + s) % 4;
                for (p = 0; p < 4; p = p + 1) begin
                    open[p] = free[lane*4+p];
                    for (t = 0; t < s; t = t + 1) begin
                        other = (r + t) % 4;
                        for (q = 0; q < 4; q = q + 1) begin
                            open[p] = open[p] & ~(pick_in_order[r][other*4+q] & conflict[lane*4+p][other*4+q]);
                        end
                    end
                end
                pick_in_order[r][lane*4+0] = open[0];
                pick_in_order[r][lane*4+1] = open[1] & ~open[0];
                pick_in_order[r][lane*4+2] = open[2] & ~open[1] & ~open[0];
                pick_in_order[r][lane*4+3] = open[3] & ~open[2] & ~open[1] & ~open[0];
            end
        end
    end

    // Select the order of this cycle
    reg [3:0] rotation;

    wire [15:0] pick = ({16{rotation[0]}} & pick_in_order[0])
                     | ({16{rotation[1]}} & pick_in_order[1])
                     | ({16{rotation[2]}} & pick_in_order[2])
                     | ({16{rotation[3]}} & pick_in_order[3]);

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_pop
            assign pop[g] = |pick[g*4 +: 4];
            assign pop_pos[g*2+1] = pick[g*4+2] | pick[g*4+3];
            assign pop_pos[g*2] = pick[g*4+1] | pick[g*4+3];
        end
    endgenerate

    // Rotate the first lane while any window holds an entry
    wire any_waiting = win_valid[0] | win_valid[4] | win_valid[8] | win_valid[12];

    always @(posedge clk) begin
        if (rst) begin
            rotation <= 4'b0001;
        end else if (any_waiting) begin
            rotation <= {rotation[2:0], rotation[3]};
        end
    end

    // Banks taken by picks
    reg [15:0] flow_used;
    reg [7:0]  queue_used;

    always @* begin
        flow_used = 16'd0;
        queue_used = 8'd0;
        for (c = 0; c < 16; c = c + 1) begin
            flow_used = flow_used | ({16{pick[c]}} & cand_fbank_hot[c]);
            queue_used = queue_used | ({8{pick[c]}} & cand_qbank_hot[c]);
        end
    end

    // Threshold write takes a free queue bank, or its reserved one
    // The bridge drops its request one edge after the issue edge, because it
    // sees the registered issue bit, so that cycle is not counted as pending.
    wire thr_pending = thr_req & ~iss_thr_valid;
    wire thr_bank_busy = |(thr_qbank_hot & (queue_used | queue_forced));
    wire thr_issue_now = thr_pending & (thr_forced | ~thr_bank_busy);

    assign thr_issued = iss_thr_valid;

    // Sweep visits fill the remaining slots
    // A forced bank was kept from every pick, so it always finds its slot. A
    // pending threshold write takes its bank from the sweep unless only the
    // sweep is forced there, which is known from registers alone.
    wire [7:0] thr_here = thr_pending ? thr_qbank_hot : 8'd0;
    wire [7:0] thr_first = thr_here & ({8{thr_forced}} | ~queue_forced);

    wire [FLOW_BANKS-1:0] flow_sweep = flow_owed_nz & ~flow_used[FLOW_BANKS-1:0];
    wire [7:0]            queue_sweep = queue_owed_nz & ~queue_used & ~thr_first;

    assign sweep_owed_any = |flow_owed_nz | |queue_owed_nz;

    // Flow bank sweep pace
    generate
        for (g = 0; g < FLOW_BANKS; g = g + 1) begin : gen_flow_pace
            reg [3:0] owed;
            reg [6:0] starve;

            // Prepare both outcomes so that the late sweep bit only selects
            wire [3:0] owed_less = owed - 4'd1;
            wire       owed_less_nz = |owed_less;
            wire [6:0] starve_more = starve + {6'd0, ~starve[6]};
            wire       visit = flow_sweep[g];

            always @(posedge clk) begin
                if (rst) begin
                    owed <= 4'd0;
                    starve <= 7'd0;
                    flow_owed_nz[g] <= 1'b0;
                    flow_forced[g] <= 1'b0;
                end else if (advance) begin
                    owed <= FLOW_VISITS;
                    starve <= 7'd0;
                    flow_owed_nz[g] <= 1'b1;
                    flow_forced[g] <= 1'b0;
                end else if (visit) begin
                    owed <= owed_less;
                    starve <= 7'd0;
                    flow_owed_nz[g] <= owed_less_nz;
                    flow_forced[g] <= 1'b0;
                end else if (flow_owed_nz[g]) begin
                    starve <= starve_more;
                    flow_forced[g] <= starve_more[6];
                end
            end
        end
    endgenerate

    // Queue bank sweep pace
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_queue_pace
            reg [2:0] owed;
            reg [6:0] starve;

            // Prepare both outcomes so that the late sweep bit only selects
            wire [2:0] owed_less = owed - 3'd1;
            wire       owed_less_nz = |owed_less;
            wire [6:0] starve_more = starve + {6'd0, ~starve[6]};
            wire       visit = queue_sweep[g];

            assign queue_forced_next[g] = ~advance & ~visit & queue_owed_nz[g] & starve_more[6];

            always @(posedge clk) begin
                if (rst) begin
                    owed <= 3'd0;
                    starve <= 7'd0;
                    queue_owed_nz[g] <= 1'b0;
                    queue_forced[g] <= 1'b0;
                end else if (advance) begin
                    owed <= QUEUE_VISITS;
                    starve <= 7'd0;
                    queue_owed_nz[g] <= 1'b1;
                    queue_forced[g] <= 1'b0;
                end else if (visit) begin
                    owed <= owed_less;
                    starve <= 7'd0;
                    queue_owed_nz[g] <= owed_less_nz;
                    queue_forced[g] <= 1'b0;
                end else if (queue_owed_nz[g]) begin
                    starve <= starve_more;
                    queue_forced[g] <= starve_more[6];
                end
            end
        end
    endgenerate

    // Threshold write wait
    reg  [3:0] thr_wait;
    wire       thr_wait_clear = thr_issue_now | ~thr_pending;
    wire [3:0] thr_wait_next = thr_wait_clear ? 4'd0 : thr_wait + {3'd0, ~thr_wait[3]};

    always @(posedge clk) begin
        if (rst) begin
            thr_wait <= 4'd0;
            thr_forced <= 1'b0;
        end else begin
            thr_wait <= thr_wait_next;
            thr_forced <= thr_wait_next[3];
        end
    end

    // Register the queue banks closed to picks
    // The request holds its bank while it waits, so the decode can be taken
    // one cycle early and kept off the pick path.
    always @(posedge clk) begin
        if (rst) begin
            queue_reserved <= 8'd0;
        end else begin
            queue_reserved <= queue_forced_next | (thr_wait_next[3] ? thr_qbank_hot : 8'd0);
        end
    end

    // Route the picked entries
    reg [15:0] chosen_fbank;
    reg [27:0] chosen_fword;
    reg [7:0]  chosen_bucket;
    reg [35:0] chosen_units;
    reg [11:0] chosen_qbank;
    reg [23:0] chosen_qword;
    reg [31:0] chosen_tag;

    always @* begin
        chosen_fbank = 16'd0;
        chosen_fword = 28'd0;
        chosen_bucket = 8'd0;
        chosen_units = 36'd0;
        chosen_qbank = 12'd0;
        chosen_qword = 24'd0;
        chosen_tag = 32'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (p = 0; p < 4; p = p + 1) begin
                c = lane * 4 + p;
                chosen_fbank[lane*4 +: 4] = chosen_fbank[lane*4 +: 4] | ({4{pick[c]}} & win_fbank[c*4 +: 4]);
                chosen_fword[lane*7 +: 7] = chosen_fword[lane*7 +: 7] | ({7{pick[c]}} & win_fword[c*7 +: 7]);
                chosen_bucket[lane*2 +: 2] = chosen_bucket[lane*2 +: 2] | ({2{pick[c]}} & win_bucket[c*2 +: 2]);
                chosen_units[lane*9 +: 9] = chosen_units[lane*9 +: 9] | ({9{pick[c]}} & win_units[c*9 +: 9]);
                chosen_qbank[lane*3 +: 3] = chosen_qbank[lane*3 +: 3] | ({3{pick[c]}} & win_qbank[c*3 +: 3]);
                chosen_qword[lane*6 +: 6] = chosen_qword[lane*6 +: 6] | ({6{pick[c]}} & win_qword[c*6 +: 6]);
                chosen_tag[lane*8 +: 8] = chosen_tag[lane*8 +: 8] | ({8{pick[c]}} & win_tag[c*8 +: 8]);
            end
        end
    end

    // Issue register
    always @(posedge clk) begin
        if (rst) begin
            iss_valid <= 4'd0;
            iss_fsweep <= {FLOW_BANKS{1'b0}};
            iss_qsweep <= 8'd0;
            iss_thr_valid <= 1'b0;
        end else begin
            iss_valid <= pop;
            iss_fsweep <= flow_sweep;
            iss_qsweep <= queue_sweep;
            iss_thr_valid <= thr_issue_now;
        end
    end

    always @(posedge clk) begin
        iss_stamp <= epoch;
        iss_fbank <= chosen_fbank;
        iss_fword <= chosen_fword;
        iss_bucket <= chosen_bucket;
        iss_units <= chosen_units;
        iss_qbank <= chosen_qbank;
        iss_qword <= chosen_qword;
        iss_tag <= chosen_tag;
    end

    always @(posedge clk) begin
        if (thr_issue_now) begin
            iss_thr_qbank <= thr_qbank;
            iss_thr_qword <= thr_qword;
            iss_thr_value <= thr_value;
        end
    end

endmodule
