// Admission decision

module adm_decide (
    input             clk,
    input             rst,
    input             in_valid,
    input      [7:0]  in_tag,
    input             in_new_flow,
    input      [11:0] in_count,
    input      [13:0] in_cur,
    input      [13:0] in_prev,
    input      [25:0] in_thr,
    input      [3:0]  fill,
    output reg        dec_valid_q,
    output reg [9:0]  dec_data_q,
    output reg [31:0] drop_count
);

    // Operand stage
    reg        operand_valid;
    reg [7:0]  operand_tag;
    reg        operand_new_flow;
    reg [11:0] operand_count;
    reg [13:0] operand_flows;
    reg [29:0] operand_limit;

    // Product stage
    reg        product_valid;
    reg [7:0]  product_tag;
    reg        product_new_flow;
    reg [25:0] product_share;
    reg [29:0] product_limit;

    wire [13:0] larger_flows;
    wire [13:0] flows;
    wire [4:0]  room;
    wire        drop;

    // Take the larger flow count, at least one
    assign larger_flows = (in_cur > in_prev) ? in_cur : in_prev;
    assign flows = (larger_flows == 14'd0) ? 14'd1 : larger_flows;

    // Scale the threshold by the free sixteenths of the buffer
    assign room = 5'd16 - {1'b0, fill};

    always @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
        end
        else begin
            operand_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        operand_tag <= in_tag;
        operand_new_flow <= in_new_flow;
        operand_count <= in_count;
        operand_flows <= flows;
        operand_limit <= in_thr * room;
    end

    // Multiply the bucket count by the flow count
    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end
        else begin
            product_valid <= operand_valid;
        end
    end

    always @(posedge clk) begin
        product_tag <= operand_tag;
        product_new_flow <= operand_new_flow;
        product_share <= operand_count * operand_flows;
        product_limit <= operand_limit;
    end

    // Compare the share, in sixteenths, with the scaled threshold
    assign drop = {product_share, 4'd0} > product_limit;

    always @(posedge clk) begin
        if (rst) begin
            dec_valid_q <= 1'b0;
        end
        else begin
            dec_valid_q <= product_valid;
        end
    end

    always @(posedge clk) begin
        dec_data_q <= {drop, product_new_flow, product_tag};
    end

    // Count the drops, wrapping at 32 bits
    always @(posedge clk) begin
        if (rst) begin
            drop_count <= 32'd0;
        end
        else if (dec_valid_q && dec_data_q[9]) begin
            drop_count <= drop_count + 32'd1;
        end
    end

endmodule
