module top (clk, a, b, c, d, y);
 input clk;
 input a;
 input b;
 input c;
 input d;
 output y;
 wire _20_;
 wire _21_;
 wire _22_;
 wire _23_;
 wire _24_;
 wire _25_;
 wire _26_;
 NAND2x1_ASAP7_75t_L _30_ (.A(b),
    .B(a),
    .Y(_20_));
 INVx1_ASAP7_75t_L _31_ (.A(c),
    .Y(_21_));
 OR2x2_ASAP7_75t_L _32_ (.A(_20_),
    .B(_21_),
    .Y(_22_));
 INVx1_ASAP7_75t_L _33_ (.A(_22_),
    .Y(_23_));
 DFFHQNx1_ASAP7_75t_L first_reg (.CLK(clk),
    .D(_23_),
    .QN(_24_));
 AND2x2_ASAP7_75t_L _34_ (.A(_22_),
    .B(d),
    .Y(_25_));
 DFFHQNx1_ASAP7_75t_L second_reg (.CLK(clk),
    .D(_25_),
    .QN(_26_));
 INVx1_ASAP7_75t_L _35_ (.A(_24_),
    .Y(y));
endmodule
