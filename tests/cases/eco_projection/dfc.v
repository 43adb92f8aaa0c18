// ----------------------------------------------------------------------
// dfc.v
// Netlist with banned cells over the ECO limit
// ----------------------------------------------------------------------

module dfc (a, b, c, d, s, y, z);
  input a, b, c, d;
  input [1:0] s;
  output [3:0] y;
  output [3:0] z;
  sky130_fd_sc_hd__mux4_1 u_select0 (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(y[0]));
  sky130_fd_sc_hd__mux4_1 u_select1 (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(y[1]));
  sky130_fd_sc_hd__mux4_1 u_select2 (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(y[2]));
  sky130_fd_sc_hd__mux4_1 u_select3 (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(y[3]));
  sky130_fd_sc_hd__xor3_1 u_parity0 (.A(a), .B(b), .C(c), .X(z[0]));
  sky130_fd_sc_hd__xor3_1 u_parity1 (.A(a), .B(b), .C(c), .X(z[1]));
  sky130_fd_sc_hd__xor3_1 u_parity2 (.A(a), .B(b), .C(c), .X(z[2]));
  sky130_fd_sc_hd__xor3_1 u_parity3 (.A(a), .B(b), .C(c), .X(z[3]));
  sky130_fd_sc_hd__buf_1 u_spare0 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare1 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare2 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare3 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare4 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare5 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare6 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare7 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare8 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare9 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare10 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare11 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare12 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare13 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare14 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare15 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare16 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare17 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare18 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare19 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare20 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare21 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare22 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare23 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare24 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare25 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare26 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare27 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare28 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare29 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare30 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare31 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare32 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare33 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare34 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare35 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare36 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare37 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare38 (.A(a), .X());
  sky130_fd_sc_hd__buf_1 u_spare39 (.A(a), .X());
endmodule
