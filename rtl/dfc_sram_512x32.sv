// ----------------------------------------------------------------------
// dfc_sram_512x32.sv
// Two-port 512x32 SRAM macro wrapper
// ----------------------------------------------------------------------

module dfc_sram_512x32 (
  input  logic        clock0,
  input  logic        reset0_n,
  input  logic        select0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        clock1,
  input  logic        reset1_n,
  input  logic        select1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1,
  input  logic        test_mode
);

  // Both ports stay deselected in reset and in test mode, so scan shifting
  // never writes the array.
  logic enable0;
  logic enable1;

  assign enable0 = select0 & reset0_n & ~test_mode;
  assign enable1 = select1 & reset1_n & ~test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock0),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clock1),
    .csb1   (~enable1),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
