module top (a, b, c, y);
 input a;
 input b;
 input c;
 output y;
 FAx1_ASAP7_75t_L adder (.A(a),
    .B(b),
    .CI(c),
    .CON(y));
endmodule
