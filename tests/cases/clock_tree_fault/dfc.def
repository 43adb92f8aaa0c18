# ----------------------------------------------------------------------
# dfc.def
# Clock without a tree and a register clock pin left open
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;

COMPONENTS 5 ;
    - core_first sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 10880 ) N ;
    - core_second sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30360 10880 ) N ;
    - report_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 10120 21760 ) N ;
    - report_first sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 21760 ) N ;
    - report_open sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40480 21760 ) N ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 400 ) + PLACED ( 5060 0 ) N ;
    - report_clk + NET report_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 400 ) + PLACED ( 15180 0 ) N ;
END PINS

NETS 5 ;
    - core_clk ( PIN core_clk ) ( core_first CLK ) ( core_second CLK ) + USE CLOCK ;
    - report_clk ( PIN report_clk ) ( report_buffer A ) + USE CLOCK ;
    - report_leaf ( report_buffer X ) ( report_first CLK ) + USE CLOCK ;
    - core_data ( core_first Q ) ( core_second D ) ( core_first D ) ;
    - report_data ( report_first Q ) ( report_open D ) ( report_first D ) ;
END NETS

END DESIGN
