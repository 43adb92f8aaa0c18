// A hand-written netlist for the banned-cell check: three allowed cells
// and one xor3, which the updated kit bans. The check must fail and name
// the xor3 instance.
module dfc (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;

  sky130_fd_sc_hd__nand2_1 \u_feature.keep_nand  (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__xor2_1 \u_feature.keep_xor2  (.A(n1), .B(c), .X(n2));
  sky130_fd_sc_hd__xor3_1 \u_feature.planted_xor3  (.A(a), .B(b), .C(c), .X(y));
  sky130_fd_sc_hd__buf_2 \u_feature.keep_buf  (.A(n2), .X(z));
endmodule
