// Descriptor lane

module adm_lane #(
    parameter FLOW_BANKS = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] in_hash,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [8:0]  in_queue,
    input  wire [13:0] in_length,
    input  wire [7:0]  in_tag,
    output reg         ready_q,
    input  wire        enable,
    output wire [3:0]  win_valid,
    output wire [15:0] win_fbank,
    output wire [27:0] win_fword,
    output wire [7:0]  win_bucket,
    output wire [35:0] win_units,
    output wire [11:0] win_qbank,
    output wire [23:0] win_qword,
    output wire [31:0] win_tag,
    input  wire        pop,
    input  wire [1:0]  pop_pos
);

    localparam DEPTH = 8;
    localparam WIDTH = 39;
    localparam [4:0] BANK_COUNT = FLOW_BANKS[4:0];

    genvar i;

    // Input register
    reg        in_valid_q;
    reg [15:0] bank_hash_q;
    reg [8:0]  word_hash_q;
    reg [8:0]  queue_q;
    reg [13:0] length_q;
    reg [7:0]  tag_q;

    wire accept = in_valid & ready_q;

    always @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            bank_hash_q <= in_hash[31:16];
            word_hash_q <= in_hash[8:0];
            queue_q <= in_queue;
            length_q <= in_length;
            tag_q <= in_tag;
        end
    end

    // Flow bank from the upper hash half scaled by the bank count
    wire [3:0]  new_fbank;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] bank_fraction;
    /* verilator lint_on UNUSEDSIGNAL */
    assign {new_fbank, bank_fraction} = {4'd0, bank_hash_q} * {15'd0, BANK_COUNT};
    wire [6:0]  new_fword = word_hash_q[6:0];
    wire [1:0]  new_bucket = word_hash_q[8:7];

    // Units of 64 bytes, at least one
    wire       length_zero = (length_q == 14'd0);
    wire       length_partial = |length_q[5:0];
    wire [8:0] length_blocks = {1'b0, length_q[13:6]} + {8'd0, length_partial};
    wire [8:0] new_units = length_zero ? 9'd1 : length_blocks;

    // Queue bank folds all nine queue bits
    wire [2:0] new_qbank = queue_q[2:0] ^ queue_q[5:3] ^ queue_q[8:6];
    wire [5:0] new_qword = queue_q[8:3];

    wire [WIDTH-1:0] new_entry = {tag_q, new_qword, new_qbank, new_units, new_bucket, new_fword, new_fbank};

    // Window FIFO, oldest entry at position 0
    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg [DEPTH-1:0] occupied;

    // Close the gap left by a pick
    wire [DEPTH-2:0] shift;
    wire [DEPTH-1:0] remaining;

    generate
        for (i = 0; i < DEPTH - 1; i = i + 1) begin : gen_shift
            assign shift[i] = pop & (i >= pop_pos);
        end
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_remaining
            if (i == DEPTH - 1) begin : gen_top
                assign remaining[i] = occupied[i] & ~pop;
            end else begin : gen_inner
                assign remaining[i] = pop ? occupied[i+1] : occupied[i];
            end
        end
    endgenerate

    // Append the indexed entry after the remaining ones
    wire [DEPTH-1:0] write;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_write
            if (i == 0) begin : gen_first
                assign write[i] = in_valid_q & ~remaining[i];
            end else begin : gen_next
                assign write[i] = in_valid_q & ~remaining[i] & remaining[i-1];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            occupied <= {DEPTH{1'b0}};
        end else begin
            occupied <= remaining | write;
        end
    end

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
            if (i == DEPTH - 1) begin : gen_top
                always @(posedge clk) begin
                    if (write[i]) begin
                        entry[i] <= new_entry;
                    end
                end
            end else begin : gen_inner
                always @(posedge clk) begin
                    if (write[i]) begin
                        entry[i] <= new_entry;
                    end else if (shift[i]) begin
                        entry[i] <= entry[i+1];
                    end
                end
            end
        end
    endgenerate

    // Ready for the cycle after next
    // Count the entry in the input register and one more arrival, since ready
    // is registered and the port may transfer on the edge that loads it.
    wire [1:0] inbound = {1'b0, in_valid_q} + {1'b0, ready_q};
    wire room_hold = (inbound == 2'd0) ? ~occupied[7] : (inbound == 2'd1) ? ~occupied[6] : ~occupied[5];
    wire room_pop = (inbound == 2'd0) ? 1'b1 : (inbound == 2'd1) ? ~occupied[7] : ~occupied[6];

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= enable & (pop ? room_pop : room_hold);
        end
    end

    // Window of the oldest four
    assign win_valid = occupied[3:0];

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_window
            assign win_fbank[i*4 +: 4] = entry[i][3:0];
            assign win_fword[i*7 +: 7] = entry[i][10:4];
            assign win_bucket[i*2 +: 2] = entry[i][12:11];
            assign win_units[i*9 +: 9] = entry[i][21:13];
            assign win_qbank[i*3 +: 3] = entry[i][24:22];
            assign win_qword[i*6 +: 6] = entry[i][30:25];
            assign win_tag[i*8 +: 8] = entry[i][38:31];
        end
    endgenerate

endmodule
