// Queue bank

// The bank number is given by the instantiating level; the logic does not use it.
/* verilator lint_off UNUSEDPARAM */
module adm_queue_bank #(
    parameter BANK = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input             clk,
    input             rst,
    input             op_grp,
    input      [3:0]  op_lanes,
    input      [3:0]  op_new_flow,
    input      [5:0]  op_word,
    input             op_sweep,
    input             op_thr,
    input      [25:0] op_thr_value,
    input      [3:0]  op_stamp,
    output reg [55:0] res_cur,
    output reg [13:0] res_prev,
    output reg [25:0] res_thr,
    output reg        init_done
);

    // Initialization and sweep state
    reg        init_busy;
    reg  [5:0] init_word;
    reg  [5:0] sweep_word;

    // Read stage
    wire       read_op;
    wire [5:0] read_word;
    wire [3:0] counted;
    wire [3:0] stamp_before;

    // Write stage, loaded at the read edge
    reg        write_valid;
    reg  [5:0] write_word;
    reg        write_roll;
    reg        write_thr;
    reg [25:0] write_thr_value;
    reg  [3:0] write_stamp;
    reg  [3:0] write_stamp_before;
    reg [11:0] write_prefix;
    reg        forward_hit;
    reg [57:0] forward_data;

    // Memory ports, of which the top six bits are spare
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0] write_data;

    // Queue word fields
    wire [57:0] old_word;
    wire [25:0] old_thr;
    wire [13:0] old_cur;
    wire [13:0] old_prev;
    wire  [3:0] old_tag;
    wire        match_current;
    wire        match_before;
    wire [55:0] lane_cur;
    wire [13:0] new_prev;
    wire [25:0] new_thr;

    // Select the sweep word or the operation word
    assign read_op = (op_grp | op_sweep | op_thr) & ~init_busy;
    assign read_word = op_sweep ? sweep_word : op_word;

    // Count only new flows of lanes in the group
    assign counted = op_lanes & op_new_flow & {4{op_grp}};

    // Find the epoch before the stamp, 15 before 1
    assign stamp_before = (op_stamp == 4'd1) ? 4'd15 : op_stamp - 4'd1;

    // Step the initialization pointer through every word
    always @(posedge clk) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_word <= 6'd0;
            init_done <= 1'b0;
        end
        else begin
            if (init_busy) begin
                init_word <= init_word + 6'd1;
            end
            if (init_busy && init_word == 6'd63) begin
                init_busy <= 1'b0;
            end
            init_done <= ~init_busy;
        end
    end

    // Advance the sweep pointer after each visit
    always @(posedge clk) begin
        if (rst) begin
            sweep_word <= 6'd0;
        end
        else if (read_op && op_sweep) begin
            sweep_word <= sweep_word + 6'd1;
        end
    end

    // Load the write stage controls
    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            write_roll <= 1'b0;
            write_thr <= 1'b0;
            write_prefix <= 12'd0;
            forward_hit <= 1'b0;
        end
        else begin
            write_valid <= read_op | init_busy;
            write_roll <= read_op;
            write_thr <= (read_op & op_thr) | init_busy;
            write_prefix[2:0] <= read_op ? {2'd0, counted[0]} : 3'd0;
            write_prefix[5:3] <= read_op ? {2'd0, counted[0]} + {2'd0, counted[1]} : 3'd0;
            write_prefix[8:6] <= read_op ? {2'd0, counted[0]} + {2'd0, counted[1]} + {2'd0, counted[2]} : 3'd0;
            write_prefix[11:9] <= read_op ? {2'd0, counted[0]} + {2'd0, counted[1]} + {2'd0, counted[2]} + {2'd0, counted[3]} : 3'd0;
            forward_hit <= write_valid & (write_word == read_word);
        end
    end

    // Load the write stage data, with an empty word during initialization
    always @(posedge clk) begin
        write_word <= init_busy ? init_word : read_word;
        write_thr_value <= init_busy ? 26'h3FFFFFF : op_thr_value;
        write_stamp <= init_busy ? 4'd0 : op_stamp;
        write_stamp_before <= stamp_before;
        forward_data <= write_data[57:0];
    end

    // Forward the word written at the read edge, which the memory returns stale
    assign old_word = forward_hit ? forward_data : read_data[57:0];
    assign old_thr = old_word[25:0];
    assign old_cur = old_word[39:26];
    assign old_prev = old_word[53:40];
    assign old_tag = old_word[57:54];

    // Roll the counts to the stamp epoch
    assign match_current = write_roll & (old_tag == write_stamp);
    assign match_before = write_roll & (old_tag == write_stamp_before);
    assign new_prev = ({14{match_current}} & old_prev) | ({14{match_before}} & old_cur);

    // Add the new flows up to each lane, saturating at 16383
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire [2:0]  prefix;
            wire [14:0] sum;
            wire [13:0] sum_saturated;

            assign prefix = write_prefix[3*lane +: 3];
            assign sum = {1'b0, old_cur} + {12'd0, prefix};
            assign sum_saturated = sum[14] ? 14'h3FFF : sum[13:0];
            assign lane_cur[14*lane +: 14] = match_current ? sum_saturated : {11'd0, prefix};
        end
    endgenerate

    // Replace the threshold on a threshold write
    assign new_thr = write_thr ? write_thr_value : old_thr;

    assign write_data = {6'd0, write_stamp, new_prev, lane_cur[55:42], new_thr};

    adm_sram_queue u_sram (
        .clk   (clk),
        .ren   (read_op),
        .raddr (read_word),
        .rdata (read_data),
        .wen   (write_valid),
        .waddr (write_word),
        .wdata (write_data)
    );

    // Register the rolled word for the lanes
    always @(posedge clk) begin
        res_cur <= lane_cur;
        res_prev <= new_prev;
        res_thr <= new_thr;
    end

endmodule
