// ----------------------------------------------------------------------
// netlist.v
// Small netlist whose instance groups are known
// ----------------------------------------------------------------------

module dfc (core_clk, report_clk, data_in, data_out);
 input core_clk;
 input report_clk;
 input data_in;
 output data_out;

 sky130_fd_sc_hd__clkbuf_16 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sky130_fd_sc_hd__clkinv_4 clkload3 (.A(clknet_0_core_clk),
    .Y(clknet_inv));
 sky130_fd_sc_hd__clkinv_4 clkload4 (.A(clknet_inv),
    .Y(clknet_1_core_clk));
 sky130_fd_sc_hd__sdlclkp_2 \u_align.u_delay_key.u_gate0.u_cell  (.CLK(clknet_1_core_clk),
    .GATE(\u_align.enable0 ),
    .SCE(scan_en),
    .GCLK(\u_align.u_delay_key.gated_clock0 ));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_align.u_delay_key.u_macro  (.clk0(\u_align.u_delay_key.gated_clock0 ),
    .csb0(net12),
    .clk1(clknet_0_core_clk),
    .csb1(net13),
    .din0({net1,
    net2}));
 sky130_fd_sc_hd__sdlclkp_4 \u_align.u_input_gate.u_cell  (.CLK(clknet_1_core_clk),
    .GATE(net6537),
    .SCE(scan_en),
    .GCLK(\u_align.input_clock ));
 sky130_fd_sc_hd__sdfxtp_1 \u_align.write_event[0]$_DFF_P_  (.CLK(\u_align.input_clock ),
    .D(data_in),
    .SCD(net5),
    .SCE(scan_en),
    .Q(\u_align.write_event[0] ));
 sky130_fd_sc_hd__sdfrtp_2 \u_ensemble.phase$_DFF_PN0_  (.CLK(clknet_1_core_clk),
    .D(net7),
    .RESET_B(net8),
    .SCD(net9),
    .SCE(scan_en),
    .Q(\u_ensemble.phase ));
 sky130_fd_sc_hd__dlygate4sd3_1 hold12 (.A(\u_ensemble.phase ),
    .X(net9));
 sky130_fd_sc_hd__buf_2 rebuffer5 (.A(\u_align.write_event[0] ),
    .X(data_out));
 sky130_fd_sc_hd__nand2_1 \u_assoc._123_  (.A(net7),
    .B(net8),
    .Y(net10));
 sky130_fd_sc_hd__conb_1 \u_ensemble.u_node[0].u_sram.u_macro_5642  (.LO(net11));
 sky130_fd_sc_hd__clkbuf_8 clkbuf_0_report_clk (.A(report_clk),
    .X(clknet_0_report_clk));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_egress.u_fifo.u_macro  (.clk0(clknet_0_core_clk),
    .clk1(clknet_0_report_clk),
    .csb0(net14),
    .csb1(net15));
 sky130_fd_sc_hd__sdfxtp_1 \u_egress.result_data[0]$_DFFE_PN0P_  (.CLK(clknet_0_report_clk),
    .D(net16),
    .SCD(net17),
    .SCE(scan_en),
    .Q(net18));
 sky130_fd_sc_hd__inv_2 \u_egress._07_  (.A(net18),
    .Y(net19));
endmodule
