// Return crossbar

module adm_xbar_return (
    input              clk,
    input              rst,
    input      [3:0]   lq_valid,
    input      [11:0]  lq_qbank,
    input      [31:0]  lq_tag,
    input      [3:0]   lq_new_flow,
    input      [47:0]  lq_count,
    input      [447:0] res_cur,
    input      [111:0] res_prev,
    input      [207:0] res_thr,
    output reg [3:0]   rt_valid,
    output reg [31:0]  rt_tag,
    output reg [3:0]   rt_new_flow,
    output reg [47:0]  rt_count,
    output reg [55:0]  rt_cur,
    output reg [55:0]  rt_prev,
    output reg [103:0] rt_thr
);

    // Sideband at the queue bank read, with the queue bank one-hot
    reg [3:0]  read_valid;
    reg [31:0] read_qselect;
    reg [31:0] read_tag;
    reg [3:0]  read_new_flow;
    reg [47:0] read_count;

    // Sideband at the queue bank result
    reg [3:0]  result_valid;
    reg [31:0] result_qselect;
    reg [31:0] result_tag;
    reg [3:0]  result_new_flow;
    reg [47:0] result_count;

    // Queue bank results picked for each lane
    wire [55:0]  lane_cur;
    wire [55:0]  lane_prev;
    wire [103:0] lane_thr;

    // OR together the fields of a one-hot selection of eight banks
    function [13:0] or_counts;
        input [111:0] fields;
        integer index;
        begin
            or_counts = 14'd0;
            for (index = 0; index < 8; index = index + 1) begin
                or_counts = or_counts | fields[index*14 +: 14];
            end
        end
    endfunction

    function [25:0] or_thresholds;
        input [207:0] fields;
        integer index;
        begin
            or_thresholds = 26'd0;
            for (index = 0; index < 8; index = index + 1) begin
                or_thresholds = or_thresholds | fields[index*26 +: 26];
            end
        end
    endfunction

    // Decode each lane's queue bank and delay to the queue bank read
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 4'd0;
        end
        else begin
            read_valid <= lq_valid;
        end
    end

    genvar lane;
    genvar bank;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_qselect
            for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
                always @(posedge clk) begin
                    read_qselect[lane*8+bank] <= lq_valid[lane] & (lq_qbank[lane*3 +: 3] == bank);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        read_tag <= lq_tag;
        read_new_flow <= lq_new_flow;
        read_count <= lq_count;
    end

    // Delay to the queue bank result
    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 4'd0;
        end
        else begin
            result_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        result_qselect <= read_qselect;
        result_tag <= read_tag;
        result_new_flow <= read_new_flow;
        result_count <= read_count;
    end

    // Pick each lane's own count, the previous count and the threshold of its queue bank
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_pick
            wire [7:0]   select;
            wire [111:0] cur_terms;
            wire [111:0] prev_terms;
            wire [207:0] thr_terms;
            assign select = result_qselect[lane*8 +: 8];
            for (bank = 0; bank < 8; bank = bank + 1) begin : gen_term
                assign cur_terms[bank*14 +: 14] = {14{select[bank]}} & res_cur[bank*56+lane*14 +: 14];
                assign prev_terms[bank*14 +: 14] = {14{select[bank]}} & res_prev[bank*14 +: 14];
                assign thr_terms[bank*26 +: 26] = {26{select[bank]}} & res_thr[bank*26 +: 26];
            end
            assign lane_cur[lane*14 +: 14] = or_counts(cur_terms);
            assign lane_prev[lane*14 +: 14] = or_counts(prev_terms);
            assign lane_thr[lane*26 +: 26] = or_thresholds(thr_terms);
        end
    endgenerate

    // Load the station toward the decision units
    always @(posedge clk) begin
        if (rst) begin
            rt_valid <= 4'd0;
        end
        else begin
            rt_valid <= result_valid;
        end
    end

    always @(posedge clk) begin
        rt_tag <= result_tag;
        rt_new_flow <= result_new_flow;
        rt_count <= result_count;
        rt_cur <= lane_cur;
        rt_prev <= lane_prev;
        rt_thr <= lane_thr;
    end

endmodule
