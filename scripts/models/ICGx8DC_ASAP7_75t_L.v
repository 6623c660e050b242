// Sized clock gate model for simulation

module ICGx8DC_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    // Latch the enable while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open <= ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
