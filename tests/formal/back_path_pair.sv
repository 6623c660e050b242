// Return path fed with the thresholds of a queue bank and of its mutant

module pair (
    input         clk,
    input         rst,
    input [3:0]   lq_valid,
    input [11:0]  lq_qbank,
    input [31:0]  lq_tag,
    input [3:0]   lq_new_flow,
    input [47:0]  lq_count,
    input [447:0] res_cur,
    input [111:0] res_prev,
    input [207:0] res_thr,
    input [207:0] mutant_res_thr,
    input [3:0]   fill,
    input [3:0]   drop_clear
);

    wire [3:0]   gold_valid;
    wire [39:0]  gold_data;
    wire [127:0] gold_count;
    wire [3:0]   mutant_valid;
    wire [39:0]  mutant_data;
    wire [127:0] mutant_count;

    gold gold (
        .clk(clk),
        .rst(rst),
        .lq_valid(lq_valid),
        .lq_qbank(lq_qbank),
        .lq_tag(lq_tag),
        .lq_new_flow(lq_new_flow),
        .lq_count(lq_count),
        .res_cur(res_cur),
        .res_prev(res_prev),
        .res_thr(res_thr),
        .fill(fill),
        .drop_clear(drop_clear),
        .dec_valid_q(gold_valid),
        .dec_data_q(gold_data),
        .drop_count(gold_count)
    );

    mutant mutant (
        .clk(clk),
        .rst(rst),
        .lq_valid(lq_valid),
        .lq_qbank(lq_qbank),
        .lq_tag(lq_tag),
        .lq_new_flow(lq_new_flow),
        .lq_count(lq_count),
        .res_cur(res_cur),
        .res_prev(res_prev),
        .res_thr(mutant_res_thr),
        .fill(fill),
        .drop_clear(drop_clear),
        .dec_valid_q(mutant_valid),
        .dec_data_q(mutant_data),
        .drop_count(mutant_count)
    );

    // Reset seen at the last edge and the one before
    reg reset_last = 1'b0;
    reg reset_before = 1'b0;

    always @(posedge clk) begin
        reset_last <= rst;
        reset_before <= reset_last;
    end

    // Let any queue bank's threshold differ where the queue bank proof allows it
    always @* begin
        if (!reset_before)
            assume (mutant_res_thr == res_thr);
    end

    // Valid bits and counts always agree, and each lane's data whenever it is valid
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            always @* begin
                assert (gold_valid[lane] == mutant_valid[lane]);
                assert (gold_count[lane*32 +: 32] == mutant_count[lane*32 +: 32]);
                if (gold_valid[lane])
                    assert (gold_data[lane*10 +: 10] == mutant_data[lane*10 +: 10]);
            end
        end
    endgenerate

endmodule
