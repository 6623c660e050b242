// Queue crossbar

module adm_xbar_queue #(
    parameter FLOW_BANKS = 12
) (
    input                         clk,
    input                         rst,
    // Each lane's delayed valid already marks its bank result, so the bank valid is left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [FLOW_BANKS-1:0]   res_valid,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [FLOW_BANKS-1:0]   res_new_flow,
    input      [FLOW_BANKS*12-1:0] res_count,
    input      [3:0]              sb_valid,
    input      [15:0]             sb_fbank,
    input      [11:0]             sb_qbank,
    input      [23:0]             sb_qword,
    input      [31:0]             sb_tag,
    input      [3:0]              sb_stamp,
    input      [7:0]              q_sweep,
    input                         q_thr_valid,
    input      [2:0]              q_thr_qbank,
    input      [5:0]              q_thr_qword,
    input      [25:0]             q_thr_value,
    output reg [7:0]              qop_grp,
    output reg [31:0]             qop_lanes,
    output reg [31:0]             qop_new_flow,
    output reg [47:0]             qop_word,
    output reg [7:0]              qop_sweep,
    output reg [7:0]              qop_thr,
    output reg [25:0]             qop_thr_value,
    output reg [3:0]              qop_stamp,
    output reg [3:0]              lq_valid,
    output reg [11:0]             lq_qbank,
    output reg [31:0]             lq_tag,
    output reg [3:0]              lq_new_flow,
    output reg [47:0]             lq_count
);

    // Sideband and queue operations at the flow bank read
    reg [3:0]  read_valid;
    reg [15:0] read_fbank;
    reg [11:0] read_qbank;
    reg [23:0] read_qword;
    reg [31:0] read_tag;
    reg [3:0]  read_stamp;
    reg [7:0]  read_sweep;
    reg        read_thr_valid;
    reg [2:0]  read_thr_qbank;
    reg [5:0]  read_thr_qword;
    reg [25:0] read_thr_value;

    // Sideband and queue operations at the flow bank result, with the flow bank one-hot
    reg [3:0]              result_valid;
    reg [4*FLOW_BANKS-1:0] result_fselect;
    reg [11:0]             result_qbank;
    reg [23:0]             result_qword;
    reg [31:0]             result_tag;
    reg [3:0]              result_stamp;
    reg [7:0]              result_sweep;
    reg                    result_thr_valid;
    reg [2:0]              result_thr_qbank;
    reg [5:0]              result_thr_qword;
    reg [25:0]             result_thr_value;

    // First station, with each lane's flow bank result and queue bank one-hot
    reg [3:0]  station_valid;
    reg [31:0] station_qselect;
    reg [3:0]  station_new_flow;
    reg [47:0] station_count;
    reg [11:0] station_qbank;
    reg [23:0] station_qword;
    reg [31:0] station_tag;
    reg [3:0]  station_stamp;
    reg [7:0]  station_sweep;
    reg [7:0]  station_thr;
    reg [5:0]  station_thr_qword;
    reg [25:0] station_thr_value;

    // Lane results picked from the flow banks
    wire [3:0]  lane_new_flow;
    wire [47:0] lane_count;

    // Queue bank operations formed from the lanes
    wire [7:0]  bank_grp;
    wire [31:0] bank_new_flow;
    wire [47:0] bank_word;

    // OR together the 12-bit fields of a one-hot selection
    function [11:0] or_fields;
        input [FLOW_BANKS*12-1:0] fields;
        integer index;
        begin
            or_fields = 12'd0;
            for (index = 0; index < FLOW_BANKS; index = index + 1) begin
                or_fields = or_fields | fields[index*12 +: 12];
            end
        end
    endfunction

    // Delay the sideband to the flow bank read
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 4'd0;
            read_sweep <= 8'd0;
            read_thr_valid <= 1'b0;
        end
        else begin
            read_valid <= sb_valid;
            read_sweep <= q_sweep;
            read_thr_valid <= q_thr_valid;
        end
    end

    always @(posedge clk) begin
        read_fbank <= sb_fbank;
        read_qbank <= sb_qbank;
        read_qword <= sb_qword;
        read_tag <= sb_tag;
        read_stamp <= sb_stamp;
        read_thr_qbank <= q_thr_qbank;
        read_thr_qword <= q_thr_qword;
        read_thr_value <= q_thr_value;
    end

    // Delay to the flow bank result
    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 4'd0;
            result_sweep <= 8'd0;
            result_thr_valid <= 1'b0;
        end
        else begin
            result_valid <= read_valid;
            result_sweep <= read_sweep;
            result_thr_valid <= read_thr_valid;
        end
    end

    // Decode each lane's flow bank
    genvar lane;
    genvar bank;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_fselect_lane
            for (bank = 0; bank < FLOW_BANKS; bank = bank + 1) begin : gen_fselect_bank
                always @(posedge clk) begin
                    result_fselect[lane*FLOW_BANKS+bank] <= read_valid[lane] & (read_fbank[lane*4 +: 4] == bank);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        result_qbank <= read_qbank;
        result_qword <= read_qword;
        result_tag <= read_tag;
        result_stamp <= read_stamp;
        result_thr_qbank <= read_thr_qbank;
        result_thr_qword <= read_thr_qword;
        result_thr_value <= read_thr_value;
    end

    // Pick each lane's result from its flow bank
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_pick
            wire [FLOW_BANKS-1:0] select;
            wire [FLOW_BANKS*12-1:0] count_terms;
            assign select = result_fselect[lane*FLOW_BANKS +: FLOW_BANKS];
            for (bank = 0; bank < FLOW_BANKS; bank = bank + 1) begin : gen_term
                assign count_terms[bank*12 +: 12] = {12{select[bank]}} & res_count[bank*12 +: 12];
            end
            assign lane_new_flow[lane] = |(select & res_new_flow);
            assign lane_count[lane*12 +: 12] = or_fields(count_terms);
        end
    endgenerate

    // Load the first station and decode each lane's queue bank
    always @(posedge clk) begin
        if (rst) begin
            station_valid <= 4'd0;
            station_sweep <= 8'd0;
        end
        else begin
            station_valid <= result_valid;
            station_sweep <= result_sweep;
        end
    end

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_qselect
            always @(posedge clk) begin
                if (rst) begin
                    station_qselect[bank*4 +: 4] <= 4'd0;
                    station_thr[bank] <= 1'b0;
                end
                else begin
                    station_qselect[bank*4] <= result_valid[0] & (result_qbank[2:0] == bank);
                    station_qselect[bank*4+1] <= result_valid[1] & (result_qbank[5:3] == bank);
                    station_qselect[bank*4+2] <= result_valid[2] & (result_qbank[8:6] == bank);
                    station_qselect[bank*4+3] <= result_valid[3] & (result_qbank[11:9] == bank);
                    station_thr[bank] <= result_thr_valid & (result_thr_qbank == bank);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        station_new_flow <= lane_new_flow;
        station_count <= lane_count;
        station_qbank <= result_qbank;
        station_qword <= result_qword;
        station_tag <= result_tag;
        station_stamp <= result_stamp;
        station_thr_qword <= result_thr_qword;
        station_thr_value <= result_thr_value;
    end

    // Merge the lanes of each queue bank; lanes on one bank share its word
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_merge
            wire [3:0] select;
            assign select = station_qselect[bank*4 +: 4];
            assign bank_grp[bank] = |select;
            assign bank_new_flow[bank*4 +: 4] = select & station_new_flow;
            assign bank_word[bank*6 +: 6] = ({6{station_thr[bank]}} & station_thr_qword) | ({6{select[0]}} & station_qword[5:0]) | ({6{select[1]}} & station_qword[11:6]) | ({6{select[2]}} & station_qword[17:12]) | ({6{select[3]}} & station_qword[23:18]);
        end
    endgenerate

    // Load the second station at the queue banks
    always @(posedge clk) begin
        if (rst) begin
            qop_grp <= 8'd0;
            qop_lanes <= 32'd0;
            qop_sweep <= 8'd0;
            qop_thr <= 8'd0;
            lq_valid <= 4'd0;
        end
        else begin
            qop_grp <= bank_grp;
            qop_lanes <= station_qselect;
            qop_sweep <= station_sweep;
            qop_thr <= station_thr;
            lq_valid <= station_valid;
        end
    end

    always @(posedge clk) begin
        qop_new_flow <= bank_new_flow;
        qop_word <= bank_word;
        qop_thr_value <= station_thr_value;
        qop_stamp <= station_stamp;
        lq_qbank <= station_qbank;
        lq_tag <= station_tag;
        lq_new_flow <= station_new_flow;
        lq_count <= station_count;
    end

endmodule
