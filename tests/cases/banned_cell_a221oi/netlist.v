// Gate netlist with one banned AND-OR-invert

module banned_sample (a, b, c, d, e, y, z);
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;
  output z;

  wire n1;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_a221oi_1 u_aoi (.A1(n1), .A2(c), .B1(d), .B2(e), .C1(a), .Y(y));
  sg13g2_inv_1 u_inv (.A(n1), .Y(z));
endmodule
