// Top whose ready register has no reset

module adm (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire [3:0]   desc_valid,
    input  wire [127:0] desc_hash,
    input  wire [35:0]  desc_queue,
    input  wire [55:0]  desc_length,
    input  wire [31:0]  desc_tag,
    output wire [3:0]   desc_ready,
    output wire [3:0]   dec_valid,
    output wire [39:0]  dec_data,
    input  wire [3:0]   bm_fill,
    input  wire         bm_tick,
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,
    input  wire [7:0]   scan_in,
    input  wire         scan_en,
    input  wire         scan_mode,
    output wire [7:0]   scan_out
);

    reg [3:0] ready_q;
    reg [3:0] valid_q;

    // The ready register keeps its power-up value until a descriptor arrives
    always @(posedge clk) begin
        ready_q <= ready_q | desc_valid;
        valid_q <= rst_n ? desc_valid & ready_q : 4'd0;
    end

    assign desc_ready = ready_q;
    assign dec_valid = valid_q;
    assign dec_data = 40'd0;
    assign apb_rdata = 32'd0;
    assign apb_ready = apb_sel & apb_enable;
    assign apb_slverr = 1'b0;
    assign scan_out = 8'd0;

endmodule
