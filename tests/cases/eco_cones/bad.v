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
 INVx1_ASAP7_75t_L _31_ (.A(_20_),
    .Y(_21_));
 DFFHQNx1_ASAP7_75t_L first_reg (.CLK(clk),
    .D(_21_),
    .QN(_22_));
 AND2x2_ASAP7_75t_L _32_ (a,
    .B(b),
    .Y(_23_));
 NAND2x1_ASAP7_75t_L _33_ (.A(_23_),
    .B(c),
    .Y(_24_));
 DFFHQNx1_ASAP7_75t_L second_reg (.CLK(clk),
    .D(_24_),
    .QN(_25_));
 OR2x2_ASAP7_75t_L _34_ (.A(_25_),
    .B(d),
    .Y(_26_));
 DFFHQNx1_ASAP7_75t_L third_reg (.CLK(clk),
    .D(_26_),
    .QN(_27_));
 INVx1_ASAP7_75t_L _35_ (.A(_22_),
    .Y(y));
endmodule
