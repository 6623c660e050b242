// Flow crossbar station

module adm_xbar_flow #(
    parameter FLOW_BANKS = 12
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [3:0]              iss_valid,
    input  wire [15:0]             iss_fbank,
    input  wire [27:0]             iss_fword,
    input  wire [7:0]              iss_bucket,
    input  wire [35:0]             iss_units,
    input  wire [11:0]             iss_qbank,
    input  wire [23:0]             iss_qword,
    input  wire [31:0]             iss_tag,
    input  wire [3:0]              iss_stamp,
    input  wire [FLOW_BANKS-1:0]   iss_fsweep,
    input  wire [7:0]              iss_qsweep,
    input  wire                    iss_thr_valid,
    input  wire [2:0]              iss_thr_qbank,
    input  wire [5:0]              iss_thr_qword,
    input  wire [25:0]             iss_thr_value,
    output reg  [FLOW_BANKS-1:0]   fop_valid,
    output reg  [FLOW_BANKS-1:0]   fop_sweep,
    output reg  [FLOW_BANKS*7-1:0] fop_word,
    output reg  [FLOW_BANKS*2-1:0] fop_bucket,
    output reg  [FLOW_BANKS*9-1:0] fop_units,
    output wire [3:0]              fop_stamp,
    output reg  [3:0]              sb_valid,
    output reg  [15:0]             sb_fbank,
    output reg  [11:0]             sb_qbank,
    output reg  [23:0]             sb_qword,
    output reg  [31:0]             sb_tag,
    output wire [3:0]              sb_stamp,
    output reg  [7:0]              q_sweep,
    output reg                     q_thr_valid,
    output reg  [2:0]              q_thr_qbank,
    output reg  [5:0]              q_thr_qword,
    output reg  [25:0]             q_thr_value
);

    integer b;
    integer l;

    // Steer each lane pick to its flow bank
    // Picks of one cycle are on distinct banks, so an OR of the lanes is a mux.
    reg [FLOW_BANKS-1:0]   hit_any;
    reg [FLOW_BANKS*7-1:0] word_in;
    reg [FLOW_BANKS*2-1:0] bucket_in;
    reg [FLOW_BANKS*9-1:0] units_in;
    reg                    hit;

    always @* begin
        hit_any = {FLOW_BANKS{1'b0}};
        word_in = {FLOW_BANKS*7{1'b0}};
        bucket_in = {FLOW_BANKS*2{1'b0}};
        units_in = {FLOW_BANKS*9{1'b0}};
        for (b = 0; b < FLOW_BANKS; b = b + 1) begin
            for (l = 0; l < 4; l = l + 1) begin
                hit = iss_valid[l] & (iss_fbank[l*4 +: 4] == b[3:0]);
                hit_any[b] = hit_any[b] | hit;
                word_in[b*7 +: 7] = word_in[b*7 +: 7] | ({7{hit}} & iss_fword[l*7 +: 7]);
                bucket_in[b*2 +: 2] = bucket_in[b*2 +: 2] | ({2{hit}} & iss_bucket[l*2 +: 2]);
                units_in[b*9 +: 9] = units_in[b*9 +: 9] | ({9{hit}} & iss_units[l*9 +: 9]);
            end
        end
    end

    // Station registers
    reg [3:0] stamp_q;

    assign fop_stamp = stamp_q;
    assign sb_stamp = stamp_q;

    always @(posedge clk) begin
        if (rst) begin
            fop_valid <= {FLOW_BANKS{1'b0}};
            fop_sweep <= {FLOW_BANKS{1'b0}};
            sb_valid <= 4'd0;
            q_sweep <= 8'd0;
            q_thr_valid <= 1'b0;
        end else begin
            fop_valid <= hit_any | iss_fsweep;
            fop_sweep <= iss_fsweep;
            sb_valid <= iss_valid;
            q_sweep <= iss_qsweep;
            q_thr_valid <= iss_thr_valid;
        end
    end

    always @(posedge clk) begin
        stamp_q <= iss_stamp;
        fop_word <= word_in;
        fop_bucket <= bucket_in;
        fop_units <= units_in;
        sb_fbank <= iss_fbank;
        sb_qbank <= iss_qbank;
        sb_qword <= iss_qword;
        sb_tag <= iss_tag;
        q_thr_qbank <= iss_thr_qbank;
        q_thr_qword <= iss_thr_qword;
        q_thr_value <= iss_thr_value;
    end

endmodule
