// Register file model, 128 x 64

module fakeregfile_128x64 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:127];
    integer index;

    // Read on the read clock, old word on a same-edge write
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            rdata_out <= mem[raddr_in];
        end
        else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

    // Write the masked bits on the write clock
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
        else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= {64{1'bx}};
        end
        else if (wen_in !== 1'b0) begin
            for (index = 0; index < 128; index = index + 1) begin
                mem[index] <= {64{1'bx}};
            end
        end
    end

endmodule
