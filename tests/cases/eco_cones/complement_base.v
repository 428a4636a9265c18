module top (clk, a, b, c, d, y);
 input clk;
 input a;
 input b;
 input c;
 input d;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire q1;
 wire q2;
 AND2x2_ASAP7_75t_L _10_ (.A(a),
    .B(b),
    .Y(n1));
 AND2x2_ASAP7_75t_L _11_ (.A(n1),
    .B(c),
    .Y(n2));
 XOR2x2_ASAP7_75t_L _12_ (.A(d),
    .B(q1),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_L first_reg (.CLK(clk),
    .D(n2),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_L second_reg (.CLK(clk),
    .D(n3),
    .QN(q2));
 INVx1_ASAP7_75t_L _13_ (.A(q1),
    .Y(y));
endmodule
