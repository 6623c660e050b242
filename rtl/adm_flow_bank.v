// Flow bank

// The bank number is given by the instantiating level; the logic does not use it.
/* verilator lint_off UNUSEDPARAM */
module adm_flow_bank #(
    parameter BANK = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input             clk,
    input             rst,
    input             op_valid,
    input             op_sweep,
    input      [6:0]  op_word,
    input      [1:0]  op_bucket,
    input      [8:0]  op_units,
    input      [3:0]  op_stamp,
    output reg        res_valid,
    output reg        res_new_flow,
    output reg [11:0] res_count,
    output reg        init_done
);

    // Initialization and sweep state
    reg        init_busy;
    reg  [6:0] init_word;
    reg  [6:0] sweep_word;

    // Read stage
    wire       read_op;
    wire [6:0] read_word;

    // Write stage, loaded at the read edge
    reg        write_valid;
    reg  [6:0] write_word;
    reg        write_desc;
    reg        write_sweep;
    reg  [3:0] write_update;
    reg  [3:0] write_pass;
    reg  [8:0] write_units;
    reg  [3:0] write_stamp;
    reg        forward_hit;
    reg [63:0] forward_data;

    // Memory ports
    wire [63:0] read_data;
    wire [63:0] write_data;

    // Per-bucket update
    wire [63:0] old_word;
    wire  [3:0] bucket_match;
    wire [47:0] bucket_count;

    // Select the sweep word or the descriptor word
    assign read_op = (op_valid | op_sweep) & ~init_busy;
    assign read_word = op_sweep ? sweep_word : op_word;

    // Step the initialization pointer through every word
    always @(posedge clk) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_word <= 7'd0;
            init_done <= 1'b0;
        end
        else begin
            if (init_busy) begin
                init_word <= init_word + 7'd1;
            end
            if (init_busy && init_word == 7'd127) begin
                init_busy <= 1'b0;
            end
            init_done <= ~init_busy;
        end
    end

    // Advance the sweep pointer after each visit
    always @(posedge clk) begin
        if (rst) begin
            sweep_word <= 7'd0;
        end
        else if (read_op && op_sweep) begin
            sweep_word <= sweep_word + 7'd1;
        end
    end

    // Load the write stage controls
    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            write_desc <= 1'b0;
            write_sweep <= 1'b0;
            write_update <= 4'd0;
            write_pass <= 4'd0;
            forward_hit <= 1'b0;
        end
        else begin
            write_valid <= read_op | init_busy;
            write_desc <= read_op & ~op_sweep;
            write_sweep <= read_op & op_sweep;
            write_update[0] <= read_op & ~op_sweep & (op_bucket == 2'd0);
            write_update[1] <= read_op & ~op_sweep & (op_bucket == 2'd1);
            write_update[2] <= read_op & ~op_sweep & (op_bucket == 2'd2);
            write_update[3] <= read_op & ~op_sweep & (op_bucket == 2'd3);
            write_pass[0] <= read_op & ~op_sweep & (op_bucket != 2'd0);
            write_pass[1] <= read_op & ~op_sweep & (op_bucket != 2'd1);
            write_pass[2] <= read_op & ~op_sweep & (op_bucket != 2'd2);
            write_pass[3] <= read_op & ~op_sweep & (op_bucket != 2'd3);
            forward_hit <= write_valid & (write_word == read_word);
        end
    end

    // Load the write stage data
    always @(posedge clk) begin
        write_word <= init_busy ? init_word : read_word;
        write_units <= op_units;
        write_stamp <= op_stamp;
        forward_data <= write_data;
    end

    // Forward the word written at the read edge, which the memory returns stale
    assign old_word = forward_hit ? forward_data : read_data;

    // Update the four buckets in parallel
    genvar bucket;
    generate
        for (bucket = 0; bucket < 4; bucket = bucket + 1) begin : gen_bucket
            wire [3:0]  tag;
            wire [11:0] count;
            wire [12:0] sum;
            wire [11:0] sum_saturated;
            wire        keep;
            wire        add;
            wire        restart;
            wire [11:0] new_count;
            wire [3:0]  new_tag;

            assign tag = old_word[16*bucket+12 +: 4];
            assign count = old_word[16*bucket +: 12];
            assign bucket_match[bucket] = tag == write_stamp;

            // Saturate the byte count at 4095 units
            assign sum = {1'b0, count} + {4'd0, write_units};
            assign sum_saturated = sum[12] ? 12'hFFF : sum[11:0];

            // Keep other buckets, and current ones on a sweep
            assign keep = write_pass[bucket] | (write_sweep & bucket_match[bucket]);
            assign add = write_update[bucket] & bucket_match[bucket];
            assign restart = write_update[bucket] & ~bucket_match[bucket];

            assign new_count = ({12{keep}} & count) | ({12{add}} & sum_saturated) | ({12{restart}} & {3'd0, write_units});
            assign new_tag = ({4{keep}} & tag) | ({4{write_update[bucket]}} & write_stamp);
            assign write_data[16*bucket +: 16] = {new_tag, new_count};
            assign bucket_count[12*bucket +: 12] = {12{write_update[bucket]}} & new_count;
        end
    endgenerate

    adm_sram_flow u_sram (
        .clk   (clk),
        .ren   (read_op),
        .raddr (read_word),
        .rdata (read_data),
        .wen   (write_valid),
        .waddr (write_word),
        .wdata (write_data)
    );

    // Register the result of a descriptor operation
    always @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
        end
        else begin
            res_valid <= write_desc;
        end
    end

    always @(posedge clk) begin
        res_new_flow <= |(write_update & ~bucket_match);
        res_count <= bucket_count[11:0] | bucket_count[23:12] | bucket_count[35:24] | bucket_count[47:36];
    end

endmodule
