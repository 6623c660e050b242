// Test clock mux

module adm_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk_out
);

    wire sel_n;

    // Build the mux from kit cells so that synthesis adds no consensus term, which would let clk1 through with sel low
    INVx1_ASAP7_75t_L u_select_inv (
        .A(sel),
        .Y(sel_n)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1(clk1),
        .A2(sel),
        .B1(clk0),
        .B2(sel_n),
        .Y(clk_out)
    );

endmodule
