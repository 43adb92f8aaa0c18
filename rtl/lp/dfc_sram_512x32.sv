// ----------------------------------------------------------------------
// dfc_sram_512x32.sv
// Two-port 512x32 SRAM wrapper with gated port clocks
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
  input  logic        test_mode,
  input  logic        test_enable
);

  // Both ports stay deselected in reset and in test mode, so scan shifting
  // never writes the array. test_mode stays out of the gate enables,
  // because timing would take a constant enable for a stopped clock even
  // where the test enable passes it.
  logic enable0;
  logic enable1;

  assign enable0 = select0 & reset0_n;
  assign enable1 = select1 & reset1_n;

  // Port clocks
  // Each port is clocked only in the cycles that it is selected, because
  // the macro draws its clock energy on every edge, selected or not. The
  // read data is therefore held only up to the edge after its read.
  logic gated_clock0;
  logic gated_clock1;

  dfc_clock_gate u_gate0 (
    .clock       (clock0),
    .enable      (enable0),
    .test_enable (test_enable),
    .gated_clock (gated_clock0)
  );

  dfc_clock_gate u_gate1 (
    .clock       (clock1),
    .enable      (enable1),
    .test_enable (test_enable),
    .gated_clock (gated_clock1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (gated_clock0),
    .csb0   (~(enable0 & ~test_mode)),
    .web0   (~write0),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (gated_clock1),
    .csb1   (~(enable1 & ~test_mode)),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
