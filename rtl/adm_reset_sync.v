// Reset synchronizer

module adm_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire bypass,
    output wire rst_n_out
);

    reg meta;
    reg stable;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    wire bypass_n;

    // Pass the port straight through in scan mode so that the tester controls reset
    // The mux is built from kit cells because a synthesized one can keep a path from the port with bypass low.
    INVx1_ASAP7_75t_L u_bypass_inv (
        .A(bypass),
        .Y(bypass_n)
    );

    AO22x1_ASAP7_75t_L u_bypass (
        .A1(rst_n_in),
        .A2(bypass),
        .B1(stable),
        .B2(bypass_n),
        .Y(rst_n_out)
    );

endmodule
