// Return crossbar and decision units

module adm_back_path (
    input          clk,
    input          rst,
    input  [3:0]   lq_valid,
    input  [11:0]  lq_qbank,
    input  [31:0]  lq_tag,
    input  [3:0]   lq_new_flow,
    input  [47:0]  lq_count,
    input  [447:0] res_cur,
    input  [111:0] res_prev,
    input  [207:0] res_thr,
    input  [3:0]   fill,
    input  [3:0]   drop_clear,
    output [3:0]   dec_valid_q,
    output [39:0]  dec_data_q,
    output [127:0] drop_count
);

    wire [3:0]   rt_valid;
    wire [31:0]  rt_tag;
    wire [3:0]   rt_new_flow;
    wire [47:0]  rt_count;
    wire [55:0]  rt_cur;
    wire [55:0]  rt_prev;
    wire [103:0] rt_thr;

    adm_xbar_return u_xbar_return (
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
        .rt_valid(rt_valid),
        .rt_tag(rt_tag),
        .rt_new_flow(rt_new_flow),
        .rt_count(rt_count),
        .rt_cur(rt_cur),
        .rt_prev(rt_prev),
        .rt_thr(rt_thr)
    );

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_decide
            adm_decide u_decide (
                .clk(clk),
                .rst(rst),
                .in_valid(rt_valid[i]),
                .in_tag(rt_tag[i*8 +: 8]),
                .in_new_flow(rt_new_flow[i]),
                .in_count(rt_count[i*12 +: 12]),
                .in_cur(rt_cur[i*14 +: 14]),
                .in_prev(rt_prev[i*14 +: 14]),
                .in_thr(rt_thr[i*26 +: 26]),
                .fill(fill),
`ifdef GRADE
                .drop_clear(drop_clear[i]),
`endif
                .dec_valid_q(dec_valid_q[i]),
                .dec_data_q(dec_data_q[i*10 +: 10]),
                .drop_count(drop_count[i*32 +: 32])
            );
        end
    endgenerate

endmodule
