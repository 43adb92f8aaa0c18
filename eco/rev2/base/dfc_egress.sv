// ----------------------------------------------------------------------
// dfc_egress.sv of the base of revision 2
// Result FIFO across to the report clock, as run 33 was laid out
// ----------------------------------------------------------------------

// The egress before the read side came to issue a read at every edge at
// which the link takes a word. It rebuilds run 33, the base of the
// metal-only ECO of revision 2 (eco/compact_eco.mk), whose patch makes the
// read rule of rtl/dfc_egress.sv on it. Nothing else uses it.

module dfc_egress (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_reset_port_n,
  input  logic        report_reset_port_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        classification_valid,
  input  logic [31:0] classification_word,
  input  logic        readback_valid,
  input  logic [31:0] readback_word,
  input  logic        credit_take,
  output logic        credit_available,
  output logic        event_retired,

  input  logic        report_clock,
  input  logic        report_reset_n,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data
);

  // ----------------------------------------------------------------------
  // Side resets
  // ----------------------------------------------------------------------

  // Each FIFO side is also held in reset by the other domain, through a
  // synchronizer on its own clock, so both sides empty together and no
  // reset reaches a side between its clock edges.
  logic report_reset_copy_n;
  logic core_reset_copy_n;
  logic write_reset_n;
  logic read_reset_n;

  dfc_reset_sync u_report_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (report_reset_port_n),
    .test_mode   (test_mode),
    .reset_out_n (report_reset_copy_n)
  );

  dfc_reset_sync u_core_reset_sync (
    .clock       (report_clock),
    .reset_in_n  (core_reset_port_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_copy_n)
  );

  assign write_reset_n = core_reset_n & report_reset_copy_n;
  assign read_reset_n  = report_reset_n & core_reset_copy_n;

  // ----------------------------------------------------------------------
  // Holding buffer
  // ----------------------------------------------------------------------

  // Finished words enter this buffer first. It is cleared by the core reset
  // alone, so results that were granted a credit before a report reset wait
  // here until the write side leaves reset.
  logic        write_active;
  logic        hold_push;
  logic        hold_pop;
  logic [31:0] hold_push_word;
  logic [2:0]  hold_head;
  logic [2:0]  hold_tail;
  logic [3:0]  hold_count;
  logic [7:0]  hold_enable;
  logic [7:0]  hold_clock;
  logic [31:0] hold_term [8];
  logic [31:0] hold_pop_word;

  assign hold_push      = classification_valid | readback_valid;
  assign hold_push_word = {32{classification_valid}} & classification_word
                        | {32{readback_valid}} & readback_word;
  assign hold_pop       = write_active & (hold_count != '0);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hold_head  <= '0;
      hold_tail  <= '0;
      hold_count <= '0;
    end else begin
      if (hold_push) begin
        hold_tail <= hold_tail + 3'd1;
      end
      if (hold_pop) begin
        hold_head <= hold_head + 3'd1;
      end
      if (hold_push != hold_pop) begin
        hold_count <= hold_push ? hold_count + 4'd1 : hold_count - 4'd1;
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : u_hold
    assign hold_enable[index] = hold_push & (hold_tail == 3'(index));

    dfc_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (hold_enable[index]),
      .test_enable (scan_en),
      .gated_clock (hold_clock[index])
    );

    logic [31:0] entry;

    always_ff @(posedge hold_clock[index]) begin
      entry <= hold_push_word;
    end

    assign hold_term[index] = {32{hold_head == 3'(index)}} & entry;
  end

  always_comb begin
    hold_pop_word = '0;
    for (int index = 0; index < 8; index++) begin
      hold_pop_word = hold_pop_word | hold_term[index];
    end
  end

  assign event_retired = hold_pop & ~hold_pop_word[31];

  // ----------------------------------------------------------------------
  // Credit count
  // ----------------------------------------------------------------------

  // Granted words are counted in the core domain, because they stay in the
  // pipeline or the holding buffer through a report reset.
  logic [8:0] granted;
  logic [8:0] granted_next;

  assign granted_next = granted + {8'd0, credit_take} + {8'd0, readback_valid} - {8'd0, hold_pop};

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      granted <= '0;
    end else begin
      granted <= granted_next;
    end
  end

  // ----------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------

  logic [8:0]  read_pointer_gray;

  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_core;
  logic [8:0]  read_pointer_core;
  logic [8:0]  read_pointer_decoded;
  logic [9:0]  reserved_next;

  assign write_pointer_next = write_pointer + {8'd0, write_valid};

  for (genvar index = 0; index < 9; index++) begin : u_gray_decode
    assign read_pointer_decoded[index] = ^read_gray_core[8:index];
  end

  dfc_sync #(.WIDTH(9)) u_read_pointer_sync (
    .clock    (core_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_gray_core)
  );

  // The freed space is seen one cycle late through the decoded pointer
  // register, which only delays a credit.
  assign reserved_next = {1'b0, write_pointer_next - read_pointer_core}
                       + {9'd0, hold_pop}
                       + {1'b0, granted_next};

  always_ff @(posedge core_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_active      <= 1'b0;
      write_valid       <= 1'b0;
      write_address     <= '0;
      write_pointer     <= '0;
      write_gray        <= '0;
      read_pointer_core <= '0;
      credit_available  <= 1'b0;
    end else begin
      write_active      <= 1'b1;
      write_valid       <= hold_pop;
      write_address     <= write_pointer_next[7:0];
      write_pointer     <= write_pointer_next;
      write_gray        <= write_pointer_next ^ (write_pointer_next >> 1);
      read_pointer_core <= read_pointer_decoded;
      credit_available  <= reserved_next < 10'd256;
    end
  end

  always_ff @(posedge core_clock) begin
    if (hold_pop) begin
      write_data <= hold_pop_word;
    end
  end

  // ----------------------------------------------------------------------
  // FIFO memory
  // ----------------------------------------------------------------------

  logic        read_issue;
  logic [8:0]  read_pointer;
  logic [31:0] read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  dfc_sram_256x32 u_fifo (
    .clock0      (core_clock),
    .reset0_n    (write_reset_n),
    .select0     (write_valid),
    .write0      (1'b1),
    .address0    (write_address),
    .write_data0 (write_data),
    .read_data0  (port0_data),
    .clock1      (report_clock),
    .reset1_n    (read_reset_n),
    .select1     (read_issue),
    .address1    (read_pointer[7:0]),
    .read_data1  (read_data),
    .test_mode   (test_mode)
  );

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------

  logic [8:0]  write_gray_report;
  logic [8:0]  read_pointer_next;
  logic        read_pending;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        fifo_empty;
  logic        result_take;
  logic        output_load;
  logic [1:0]  stage_count;

  dfc_sync #(.WIDTH(9)) u_write_pointer_sync (
    .clock    (report_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_report)
  );

  // A read is issued only when the output register and the spare entry
  // can hold every word already on its way, because the macro's read data
  // is only valid up to the edge after the read.
  assign fifo_empty        = read_pointer_gray == write_gray_report;
  assign stage_count       = {1'b0, result_valid} + {1'b0, spare_valid} + {1'b0, read_pending};
  assign read_issue        = ~fifo_empty & (stage_count < 2'd2);
  assign read_pointer_next = read_pointer + {8'd0, read_issue};
  assign result_take       = result_valid & result_ready;
  assign output_load       = ~result_valid | result_take;

  always_ff @(posedge report_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_pending      <= 1'b0;
      spare_valid       <= 1'b0;
    end else begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_pending      <= read_issue;
      if (output_load) begin
        spare_valid <= spare_valid & read_pending;
      end else begin
        spare_valid <= spare_valid | read_pending;
      end
    end
  end

  always_ff @(posedge report_clock) begin
    if (read_pending & (spare_valid | ~output_load)) begin
      spare_data <= read_data;
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  // Reset by the report reset alone, so a word on the link survives a core
  // reset until it is taken.
  always_ff @(posedge report_clock or negedge report_reset_n) begin
    if (!report_reset_n) begin
      result_valid <= 1'b0;
      result_data  <= '0;
    end else if (output_load) begin
      result_valid <= spare_valid | read_pending;
      if (spare_valid) begin
        result_data <= spare_data;
      end else if (read_pending) begin
        result_data <= read_data;
      end
    end
  end

endmodule
