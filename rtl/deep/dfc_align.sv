// ----------------------------------------------------------------------
// dfc_align.sv
// Two-bank oblique delay line, read-ahead and head rules
// ----------------------------------------------------------------------

module dfc_align (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        oblique_event_valid,
  output logic        oblique_event_ready,
  input  logic [63:0] oblique_event,

  input  logic [19:0] offset,
  input  logic [17:0] age_limit,
  // the gate arrives already folded into the event bounds
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] time_gate,
  /* verilator lint_on UNUSEDSIGNAL */

  // pending normal event and reference time
  input  logic        event_pending,
  input  logic [19:0] event_lower_time,
  input  logic [19:0] event_upper_time,
  input  logic        reference_valid,
  input  logic [19:0] reference_time,
  input  logic [19:0] reference_limit,
  input  logic        release_inhibit,

  // head decisions
  output logic        release_valid,
  input  logic        release_ready,
  output logic [19:0] release_time,
  output logic [11:0] release_position,
  output logic [9:0]  release_address,
  output logic        head_free,
  output logic        caught_up,

  // entries given back by the window
  input  logic [6:0]  retire_count,

  // winner payload
  input  logic        payload_read,
  input  logic [9:0]  payload_address,
  output logic [31:0] payload_data
);

  localparam logic [10:0] CAPACITY = 11'd1024;

  // ----------------------------------------------------------------------
  // Input register and occupancy
  // ----------------------------------------------------------------------

  logic        accept;
  logic [10:0] occupancy;
  logic [10:0] occupancy_next;
  logic        input_ready;
  logic        write_pending;
  logic [63:0] write_event;
  logic        input_clock;

  assign accept              = oblique_event_valid & input_ready;
  assign oblique_event_ready = input_ready;
  assign occupancy_next      = occupancy + {10'd0, accept} - {4'd0, retire_count};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      occupancy     <= 11'd0;
      input_ready   <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      occupancy     <= occupancy_next;
      input_ready   <= occupancy_next != CAPACITY;
      write_pending <= accept;
    end
  end

  // input data register
  dfc_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    write_event <= oblique_event;
  end

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  // write, fetch and head pointers carry one wrap bit above the entry index
  logic [10:0] write_pointer;
  logic [10:0] write_pointer_next;
  logic [10:0] fetch_pointer;
  logic [10:0] head_pointer;
  logic        fetch;
  logic        pop;
  logic [2:0]  fetched;
  logic [19:0] offset_copy;
  logic        realign;

  assign fetch = (fetch_pointer != write_pointer) & (fetched <= 3'd3);

  assign write_pointer_next = write_pointer + {10'd0, write_pending};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 11'd0;
      fetch_pointer <= 11'd0;
      head_pointer  <= 11'd0;
    end else begin
      write_pointer <= write_pointer_next;
      fetch_pointer <= realign ? head_pointer : fetch_pointer + {10'd0, fetch};
      head_pointer  <= head_pointer + {10'd0, pop};
    end
  end

  // ----------------------------------------------------------------------
  // Delay line memories
  // ----------------------------------------------------------------------

  // Entry e lives in bank e[9] at address e[8:0]. Each access selects only
  // the bank that it names, so the other bank's port clock stays stopped.
  logic [1:0]  write_select;
  logic [1:0]  fetch_bank;
  logic [1:0]  payload_bank;
  logic [1:0]  bank_reset_n;
  logic [31:0] key_bank_data [2];
  logic [31:0] payload_bank_data [2];

  assign fetch_bank   = {fetch_pointer[9], ~fetch_pointer[9]};
  assign payload_bank = {payload_address[9], ~payload_address[9]};

  // Write selects by bank, registered with the write itself, so that a
  // chip select is one flop and the reset, as in the block
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_select <= 2'b00;
    end else begin
      write_select <= {2{accept}} & {write_pointer_next[9], ~write_pointer_next[9]};
    end
  end

  // Each bank's macros take a copy of the core reset that asserts with it
  // and releases one cycle later, placed near the bank. The core reset
  // travels about 2 mm from its synchronizer, which would leave the chip
  // selects and gate enables behind it short of time. No delay-line access
  // comes earlier than the third cycle after a core reset, and every select
  // is cleared by the reset itself, so the ports see no change.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_reset_n <= 2'b00;
    end else begin
      bank_reset_n <= 2'b11;
    end
  end

  // Port 0 of every macro only writes and its read data is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < 2; b++) begin : u_bank
    dfc_sram_512x32 u_delay_key (
      .clock0      (clock),
      .reset0_n    (bank_reset_n[b]),
      .select0     (write_select[b]),
      .write0      (1'b1),
      .address0    (write_pointer[8:0]),
      .write_data0 (write_event[63:32]),
      .read_data0  (),
      .clock1      (clock),
      .reset1_n    (bank_reset_n[b]),
      .select1     (fetch & fetch_bank[b]),
      .address1    (fetch_pointer[8:0]),
      .read_data1  (key_bank_data[b]),
      .test_mode   (test_mode),
      .test_enable (scan_en)
    );

    dfc_sram_512x32 u_delay_int (
      .clock0      (clock),
      .reset0_n    (bank_reset_n[b]),
      .select0     (write_select[b]),
      .write0      (1'b1),
      .address0    (write_pointer[8:0]),
      .write_data0 (write_event[31:0]),
      .read_data0  (),
      .clock1      (clock),
      .reset1_n    (bank_reset_n[b]),
      .select1     (payload_read & payload_bank[b]),
      .address1    (payload_address[8:0]),
      .read_data1  (payload_bank_data[b]),
      .test_mode   (test_mode),
      .test_enable (scan_en)
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Read data arrives in the cycle after its read, so the bank bit of each
  // read is registered with it and selects the macro that was read. The
  // other bank's read data is not valid.
  logic        key_read_bank;
  logic        payload_read_bank;
  logic [31:0] key_read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      key_read_bank     <= 1'b0;
      payload_read_bank <= 1'b0;
    end else begin
      key_read_bank     <= fetch_pointer[9];
      payload_read_bank <= payload_address[9];
    end
  end

  assign key_read_data = key_read_bank ? key_bank_data[1] : key_bank_data[0];
  assign payload_data  = payload_read_bank ? payload_bank_data[1] : payload_bank_data[0];

  // ----------------------------------------------------------------------
  // Read-ahead registers
  // ----------------------------------------------------------------------

  // The head register always holds the oldest fetched entry, and the rules
  // start from its flip-flops. Read data is captured from the macros
  // through the bank select alone. The offset is added as an entry moves on
  // to the spare or head registers, which hold aligned times.
  logic        read_returning;
  logic        head_valid;
  logic [31:0] head_key;
  logic [1:0]  spare_count;
  logic [31:0] spare_key [2];
  logic        capture_valid;
  logic [31:0] capture_key;
  logic [31:0] capture_aligned;

  logic        head_open;
  logic        head_from_spare;
  logic        head_from_capture;
  logic [1:0]  spare_after;
  logic        capture_left;
  logic        capture_to_spare;

  assign fetched = {2'd0, head_valid} + {2'd0, capture_valid} + {2'd0, read_returning} + {1'd0, spare_count};

  assign capture_aligned = {capture_key[31:12] + offset, capture_key[11:0]};

  // An offset write drops the aligned entries and fetches them again from
  // the head. Every release then uses the offset of its own cycle.
  assign realign = offset != offset_copy;

  assign head_open         = ~head_valid | pop;
  assign head_from_spare   = head_open & (spare_count != 2'd0);
  assign head_from_capture = head_open & (spare_count == 2'd0) & capture_valid;
  assign spare_after       = spare_count - {1'b0, head_from_spare};
  assign capture_left      = capture_valid & ~head_from_capture;
  assign capture_to_spare  = capture_left & read_returning;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_returning <= 1'b0;
      head_valid     <= 1'b0;
      spare_count    <= 2'd0;
      capture_valid  <= 1'b0;
    end else if (realign) begin
      read_returning <= 1'b0;
      head_valid     <= 1'b0;
      spare_count    <= 2'd0;
      capture_valid  <= 1'b0;
    end else begin
      read_returning <= fetch;
      head_valid     <= head_from_spare | head_from_capture | (head_valid & ~pop);
      spare_count    <= spare_after + {1'b0, capture_to_spare};
      capture_valid  <= read_returning | (capture_left & ~capture_to_spare);
    end
  end

  always_ff @(posedge clock) begin
    offset_copy <= offset;

    if (head_from_spare) begin
      head_key <= spare_key[0];
    end else if (head_from_capture) begin
      head_key <= capture_aligned;
    end

    if (head_from_spare) begin
      spare_key[0] <= spare_key[1];
    end
    if (capture_to_spare & (spare_after == 2'd0)) begin
      spare_key[0] <= capture_aligned;
    end
    if (capture_to_spare & (spare_after == 2'd1)) begin
      spare_key[1] <= capture_aligned;
    end

    if (read_returning) begin
      capture_key <= key_read_data;
    end
  end

  // ----------------------------------------------------------------------
  // Head rules
  // ----------------------------------------------------------------------

  // Each rule is one subtraction from the head's aligned time A. The bounds
  // T - G and T + G and the limit R - L - 1 come from registers. No head is
  // decided in the cycle after an age limit write, while the limit register
  // catches up.
  logic        decide;
  logic [17:0] limit_copy;
  logic [19:0] aligned_time;
  // only the sign bits of the differences are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] reference_lead;
  logic [19:0] limit_lead;
  logic [19:0] lower_lead;
  logic [19:0] upper_lead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        aged;
  logic        too_old;
  logic        in_reach;
  logic        full;
  logic        line_empty;

  always_ff @(posedge clock) begin
    limit_copy <= age_limit;
  end

  assign decide       = head_valid & ~realign & (age_limit == limit_copy);
  assign aligned_time = head_key[31:12];

  // R - A > L modulo 2^20: with R - A below 2^19, (R - L - 1) - A stays
  // within the signed range, because L + 1 is at most 2^18
  assign reference_lead = reference_time - aligned_time;
  assign limit_lead     = reference_limit - aligned_time;
  assign aged           = reference_valid & ~reference_lead[19] & ~limit_lead[19];

  // A - (T - G) < 0 and A - (T + G) <= 0 modulo 2^20
  assign lower_lead = aligned_time - event_lower_time;
  assign upper_lead = aligned_time - event_upper_time;
  assign too_old    = event_pending & lower_lead[19];
  assign in_reach   = event_pending & (upper_lead[19] | (aligned_time == event_upper_time));
  assign full       = occupancy == CAPACITY;

  assign line_empty = (head_pointer == write_pointer) & ~write_pending & ~oblique_event_valid;

  assign head_free     = decide & (aged | too_old);
  assign release_valid = decide & ~aged & ~too_old & (in_reach | (full & ~release_inhibit));
  assign pop           = head_free | (release_valid & release_ready);

  assign caught_up = event_pending & ((decide & ~aged & ~too_old & ~in_reach) | line_empty);

  assign release_time     = aligned_time;
  assign release_position = head_key[11:0];
  assign release_address  = head_pointer[9:0];

endmodule
