module adm (a, y);
 input a;
 output y;
 INVx1_ASAP7_75t_L u_one (.A(a), .Y(y));
 this is not verilog;
endmodule
