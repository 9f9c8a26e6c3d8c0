module tc_tile (op_a,
    res_data);
 input [1:0] op_a;
 output res_data;

 wire net1;

 INVx1_ASAP7_75t_L \u_align/_04815_  (.A(op_a[0]),
    .Y(net1));
 assign res_data = net1;
endmodule
