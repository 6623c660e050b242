// Small flat netlist for the idle-power breakdown
module adm (clk, pclk, scan_en, desc_valid, desc_hash, dec_valid);
 input clk;
 input pclk;
 input scan_en;
 input desc_valid;
 input desc_hash;
 output dec_valid;

 wire clknet_0_clk;
 wire clknet_leaf_0__10031_;
 wire _10031_;
 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00004_;
 wire _00005_;
 wire _00006_;
 wire _00007_;
 wire _00008_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_gate_front.u_icg  (.ENA(_00001_),
    .SE(net3),
    .CLK(clknet_0_clk),
    .GCLK(_10031_));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0__10031_ (.A(_10031_),
    .Y(clknet_leaf_0__10031_));
 SDFHx1_ASAP7_75t_L \gen_lane[0].u_lane.valid_q$_DFF_P_  (.CLK(clknet_leaf_0__10031_),
    .QN(_00002_),
    .D(_00003_),
    .SE(net3),
    .SI(_00007_));
 SDFHx1_ASAP7_75t_L \u_epoch.epoch[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00004_),
    .D(_00005_),
    .SE(net3),
    .SI(net2));
 AND2x2_ASAP7_75t_L _20001_ (.A(net1),
    .B(_00006_),
    .Y(_00003_));
 OR2x2_ASAP7_75t_L _20002_ (.A(net1),
    .B(_00004_),
    .Y(_00001_));
 INVx1_ASAP7_75t_L _20003_ (.A(_00004_),
    .Y(_00006_));
 HB1xp67_ASAP7_75t_L hold1 (.A(_00008_),
    .Y(_00005_));
 INVx1_ASAP7_75t_L _20004_ (.A(_00002_),
    .Y(_00007_));
 INVx1_ASAP7_75t_L _20005_ (.A(_00006_),
    .Y(_00008_));
 BUFx2_ASAP7_75t_L input1 (.A(desc_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(desc_hash),
    .Y(net2));
 BUFx2_ASAP7_75t_L input3 (.A(scan_en),
    .Y(net3));
 BUFx2_ASAP7_75t_L output4 (.A(_00007_),
    .Y(dec_valid));
endmodule
