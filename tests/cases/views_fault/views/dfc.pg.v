// ----------------------------------------------------------------------
// dfc.pg.v
// Ports and supplies of the planted views fault
// ----------------------------------------------------------------------

module dfc (VDD,
    VSS,
    core_clk,
    core_rst_n,
    result_valid,
    scan_en,
    result_data,
    scan_in);
 inout VDD;
 inout VSS;
 input core_clk;
 input core_rst_n;
 output result_valid;
 input scan_en;
 output [3:0] result_data;
 input [1:0] scan_in;

 wire _001_;
endmodule
