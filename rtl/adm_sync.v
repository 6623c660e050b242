// Two-flop synchronizer

module adm_sync (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (rst) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
