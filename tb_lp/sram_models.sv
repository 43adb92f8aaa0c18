// ----------------------------------------------------------------------
// sram_models.sv
// Two-port SRAM macro models with short-lived read data
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Each port registers its controls, address and data on the rising edge of
// its clock. A write lands on the falling edge. A read drives its data a
// few nanoseconds after the falling edge, and the data goes unknown just
// after the next rising edge.
//
// Read data is held only up to the edge right after the read, even where
// the port clock is gated and that edge never comes. The falling edge
// therefore also schedules unknown data at the time the next rising edge
// would have had (falling edge plus the measured high time) plus the hold.
// The design may rely only on read data captured at that edge.
//
// Memory content starts unknown. An unknown chip select, write enable,
// mask bit or address on a write corrupts what the write could reach.

module dfc_sram_model #(
  parameter int  ADDRESS_BITS  = 9,
  parameter real READ_DELAY_NS = 3.0,
  parameter real HOLD_NS       = 1.0
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [31:0]             dout1
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic [31:0] memory [WORDS];

  initial begin
    dout0 = 'x;
    dout1 = 'x;
  end

  // ====================================================================
  // Port 0, read and write
  // ====================================================================

  logic                    select0;
  logic                    write0;
  logic [3:0]              mask0;
  logic [ADDRESS_BITS-1:0] address0;
  logic [31:0]             data0;
  realtime                 rise0_ns = -1.0;

  always @(posedge clk0) begin
    select0  = ~csb0;
    write0   = ~web0;
    mask0    = wmask0;
    address0 = addr0;
    data0    = din0;
    rise0_ns = $realtime;
    dout0 <= #(HOLD_NS) 'x;
  end

  always @(negedge clk0) begin
    if (rise0_ns >= 0.0) begin
      dout0 <= #($realtime - rise0_ns + HOLD_NS) 'x;

      if (select0 === 1'b1 && write0 === 1'b0)
        dout0 <= #(READ_DELAY_NS) read_word(address0);

      if (select0 !== 1'b0 && write0 !== 1'b0)
        write_word(select0 & write0, mask0, address0, data0);
    end
  end

  // ====================================================================
  // Port 1, read only
  // ====================================================================

  logic                    select1;
  logic [ADDRESS_BITS-1:0] address1;
  realtime                 rise1_ns = -1.0;

  always @(posedge clk1) begin
    select1  = ~csb1;
    address1 = addr1;
    rise1_ns = $realtime;
    dout1 <= #(HOLD_NS) 'x;
  end

  always @(negedge clk1) begin
    if (rise1_ns >= 0.0) begin
      dout1 <= #($realtime - rise1_ns + HOLD_NS) 'x;

      if (select1 === 1'b1)
        dout1 <= #(READ_DELAY_NS) read_word(address1);
    end
  end

  // ====================================================================
  // Array access
  // ====================================================================

  function automatic logic [31:0] read_word(input logic [ADDRESS_BITS-1:0] address);
    if ($isunknown(address))
      return 'x;
    return memory[address];
  endfunction

  // enable is 1 for a write, X for a possible one
  task automatic write_word(input logic enable, input logic [3:0] mask,
                            input logic [ADDRESS_BITS-1:0] address, input logic [31:0] data);
    if ($isunknown(address)) begin
      for (int word = 0; word < WORDS; word++)
        if (word[ADDRESS_BITS-1:0] ==? address)
          for (int lane = 0; lane < 4; lane++)
            if (mask[lane] !== 1'b0)
              memory[word][8*lane +: 8] = 'x;
      return;
    end

    for (int lane = 0; lane < 4; lane++)
      if (enable === 1'b1 && mask[lane] === 1'b1)
        memory[address][8*lane +: 8] = data[8*lane +: 8];
      else if (mask[lane] !== 1'b0)
        memory[address][8*lane +: 8] = 'x;
  endtask

endmodule

// ======================================================================
// Kit macro names
// ======================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  dfc_sram_model #(.ADDRESS_BITS(9)) u_array (.*);

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  dfc_sram_model #(.ADDRESS_BITS(8)) u_array (.*);

endmodule
