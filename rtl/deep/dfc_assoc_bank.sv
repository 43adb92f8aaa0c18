// ----------------------------------------------------------------------
// dfc_assoc_bank.sv
// One window bank of eight slots, 10-bit entry indices
// ----------------------------------------------------------------------

module dfc_assoc_bank (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // staged release
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [19:0] write_time,
  input  logic [11:0] write_position,
  input  logic [9:0]  write_address,

  // clears
  input  logic        clear_all,
  input  logic        clear_enable,
  input  logic [7:0]  clear_row,

  // scan read, one-hot row
  input  logic [7:0]  read_row,
  output logic        read_valid,
  output logic [19:0] read_time,
  output logic [11:0] read_position,
  output logic [9:0]  read_address,

  output logic [7:0]  slot_valid
);

  logic        bank_clock;
  logic        bank_enable;
  logic [19:0] slot_time     [8];
  logic [11:0] slot_position [8];
  logic [9:0]  slot_address  [8];

  assign bank_enable = write_enable | clear_all | clear_enable;

  dfc_clock_gate u_gate (
    .clock       (clock),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clock (bank_clock)
  );

  // ----------------------------------------------------------------------
  // Slots
  // ----------------------------------------------------------------------

  for (genvar r = 0; r < 8; r++) begin : g_slot
    logic written;
    logic cleared;

    assign written = write_enable & write_row[r];
    assign cleared = clear_all | (clear_enable & clear_row[r]);

    always_ff @(posedge bank_clock or negedge reset_n) begin
      if (!reset_n) begin
        slot_valid[r] <= 1'b0;
      end else if (written) begin
        slot_valid[r] <= 1'b1;
      end else if (cleared) begin
        slot_valid[r] <= 1'b0;
      end
    end

    always_ff @(posedge bank_clock) begin
      if (written) begin
        slot_time[r]     <= write_time;
        slot_position[r] <= write_position;
        slot_address[r]  <= write_address;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Row read
  // ----------------------------------------------------------------------

  // AND-OR select on the one-hot row, kept out of multiplexer cells
  // Slot data has no reset, so an empty slot reads as zero rather than as
  // whatever it held since power-up.
  logic [7:0] read_live;

  assign read_live = read_row & slot_valid;

  always_comb begin
    read_valid    = |read_live;
    read_time     = 20'd0;
    read_position = 12'd0;
    read_address  = 10'd0;
    for (int r = 0; r < 8; r++) begin
      read_time     = read_time     | ({20{read_live[r]}} & slot_time[r]);
      read_position = read_position | ({12{read_live[r]}} & slot_position[r]);
      read_address  = read_address  | ({10{read_live[r]}} & slot_address[r]);
    end
  end

endmodule
