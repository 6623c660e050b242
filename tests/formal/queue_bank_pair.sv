// Queue bank against its mutant

module pair (
    input        clk,
    input        test_enable,
    input        rst,
    input        op_grp,
    input [3:0]  op_lanes,
    input [3:0]  op_new_flow,
    input [5:0]  op_word,
    input        op_sweep,
    input        op_thr,
    input [25:0] op_thr_value,
    input [3:0]  op_stamp
);

    wire [55:0] gold_cur;
    wire [13:0] gold_prev;
    wire [25:0] gold_thr;
    wire        gold_done;
    wire [55:0] mutant_cur;
    wire [13:0] mutant_prev;
    wire [25:0] mutant_thr;
    wire        mutant_done;

    gold gold (
        .clk(clk),
`ifdef GRADE
        .test_enable(test_enable),
`endif
        .rst(rst),
        .op_grp(op_grp),
        .op_lanes(op_lanes),
        .op_new_flow(op_new_flow),
        .op_word(op_word),
        .op_sweep(op_sweep),
        .op_thr(op_thr),
        .op_thr_value(op_thr_value),
        .op_stamp(op_stamp),
        .res_cur(gold_cur),
        .res_prev(gold_prev),
        .res_thr(gold_thr),
        .init_done(gold_done)
    );

    mutant mutant (
        .clk(clk),
`ifdef GRADE
        .test_enable(test_enable),
`endif
        .rst(rst),
        .op_grp(op_grp),
        .op_lanes(op_lanes),
        .op_new_flow(op_new_flow),
        .op_word(op_word),
        .op_sweep(op_sweep),
        .op_thr(op_thr),
        .op_thr_value(op_thr_value),
        .op_stamp(op_stamp),
        .res_cur(mutant_cur),
        .res_prev(mutant_prev),
        .res_thr(mutant_thr),
        .init_done(mutant_done)
    );

    // Reset seen at the last edge and the one before
    reg reset_last = 1'b0;
    reg reset_before = 1'b0;

    always @(posedge clk) begin
        reset_last <= rst;
        reset_before <= reset_last;
    end

    // Every result but the threshold always agrees, and the threshold from the second edge after a reset edge
    always @* begin
        assert (gold_done == mutant_done);
        assert (gold_cur == mutant_cur);
        assert (gold_prev == mutant_prev);
        if (!reset_before)
            assert (gold_thr == mutant_thr);
    end

endmodule
