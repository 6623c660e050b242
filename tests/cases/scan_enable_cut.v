// Netlist whose scan enable misses one flop

module adm (clk, rst_n, pclk, presetn, desc_valid, desc_hash, desc_queue, desc_length, desc_tag, desc_ready,
    dec_valid, dec_data, bm_fill, bm_tick, apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, apb_rdata,
    apb_ready, apb_slverr, scan_in, scan_en, scan_mode, scan_out);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input [3:0] desc_valid;
 input [127:0] desc_hash;
 input [35:0] desc_queue;
 input [55:0] desc_length;
 input [31:0] desc_tag;
 output [3:0] desc_ready;
 output [3:0] dec_valid;
 output [39:0] dec_data;
 input [3:0] bm_fill;
 input bm_tick;
 input apb_sel;
 input apb_enable;
 input apb_write;
 input [11:0] apb_addr;
 input [31:0] apb_wdata;
 output [31:0] apb_rdata;
 output apb_ready;
 output apb_slverr;
 input [7:0] scan_in;
 input scan_en;
 input scan_mode;
 output [7:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;

 SDFHx1_ASAP7_75t_L \chain0_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_L \chain0_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain0_q2),
    .SE(scan_en),
    .SI(chain0_q1));
 SDFHx1_ASAP7_75t_L \chain1_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_L \chain1_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain1_q2),
    .SE(scan_en),
    .SI(chain1_q1));
 SDFHx1_ASAP7_75t_L \chain2_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain2_q1),
    .SE(scan_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_L \chain2_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain2_q2),
    .SE(scan_en),
    .SI(chain2_q1));
 SDFHx1_ASAP7_75t_L \chain3_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \chain3_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain3_q1),
    .SE(scan_en),
    .SI(chain3_q0));
 SDFHx1_ASAP7_75t_L \chain3_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain3_q2),
    .SE(scan_en),
    .SI(chain3_q1));
 SDFHx1_ASAP7_75t_L \chain4_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain4_q0),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \chain4_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain4_q1),
    .SE(scan_en),
    .SI(chain4_q0));
 SDFHx1_ASAP7_75t_L \chain4_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain4_q2),
    .SE(scan_en),
    .SI(chain4_q1));
 SDFHx1_ASAP7_75t_L \chain5_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain5_q0),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \chain5_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain5_q1),
    .SE(1'b0),
    .SI(chain5_q0));
 SDFHx1_ASAP7_75t_L \chain5_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain5_q2),
    .SE(scan_en),
    .SI(chain5_q1));
 SDFHx1_ASAP7_75t_L \chain6_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain6_q0),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \chain6_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain6_q1),
    .SE(scan_en),
    .SI(chain6_q0));
 SDFHx1_ASAP7_75t_L \chain6_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain6_q2),
    .SE(scan_en),
    .SI(chain6_q1));
 SDFHx1_ASAP7_75t_L \chain7_flop[0]  (.CLK(clk),
    .D(rst_n),
    .QN(chain7_q0),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \chain7_flop[1]  (.CLK(clk),
    .D(rst_n),
    .QN(chain7_q1),
    .SE(scan_en),
    .SI(chain7_q0));
 SDFHx1_ASAP7_75t_L \chain7_flop[2]  (.CLK(clk),
    .D(rst_n),
    .QN(chain7_q2),
    .SE(scan_en),
    .SI(chain7_q1));
 assign scan_out[0] = chain0_q2;
 assign scan_out[1] = chain1_q2;
 assign scan_out[2] = chain2_q2;
 assign scan_out[3] = chain3_q2;
 assign scan_out[4] = chain4_q2;
 assign scan_out[5] = chain5_q2;
 assign scan_out[6] = chain6_q2;
 assign scan_out[7] = chain7_q2;
 assign desc_ready = 4'd0;
 assign dec_valid = 4'd0;
 assign dec_data = 40'd0;
 assign apb_rdata = 32'd0;
 assign apb_ready = 1'b0;
 assign apb_slverr = 1'b0;
endmodule
