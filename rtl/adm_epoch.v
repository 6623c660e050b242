// Epoch timer

module adm_epoch (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick,
    input  wire [15:0] epoch_len,
    input  wire        sweep_owed_any,
    output reg  [3:0]  epoch,
    output wire        advance
);

    reg [15:0] tick_count;

    // Hold the advance until every sweep visit of the last epoch is issued
    wire due = (epoch_len != 16'd0) & (tick_count >= epoch_len);

    assign advance = due & ~sweep_owed_any;

    // Step through 1 to 15, since 0 marks an empty bucket
    wire [3:0] epoch_next = (epoch == 4'd15) ? 4'd1 : epoch + 4'd1;

    always @(posedge clk) begin
        if (rst) begin
            epoch <= 4'd1;
            tick_count <= 16'd0;
        end else if (advance) begin
            epoch <= epoch_next;
            tick_count <= 16'd0;
        end else if (tick & ~due) begin
            tick_count <= tick_count + 16'd1;
        end
    end

endmodule
