// ----------------------------------------------------------------------
// dfc_ingress.sv
// Stream skid buffers, packet decode and configuration registers
// ----------------------------------------------------------------------

module dfc_ingress #(
  parameter int ENGINES = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        normal_valid,
  input  logic [63:0] normal_data,
  output logic        normal_ready,
  input  logic        oblique_valid,
  input  logic [63:0] oblique_data,
  output logic        oblique_ready,

  output logic        oblique_event_valid,
  input  logic        oblique_event_ready,
  output logic [63:0] oblique_event,

  output logic        normal_event_valid,
  input  logic        normal_event_ready,
  output logic        normal_event_mark,
  output logic [19:0] normal_event_time,
  output logic [11:0] normal_event_position,
  output logic [29:0] normal_event_intensity,
  output logic        normal_waiting,

  output logic [15:0] time_gate,
  output logic [11:0] position_gate,
  output logic [19:0] offset,
  output logic [17:0] age_limit,
  output logic [19:0] threshold,

  output logic        table_valid,
  output logic        table_write,
  output logic [3:0]  table_engine,
  output logic [7:0]  table_node,
  output logic [19:0] table_write_data,
  input  logic        table_done,
  input  logic [19:0] table_read_data,

  output logic        readback_valid,
  output logic [31:0] readback_word,
  input  logic        credit_available,

  input  logic        event_retired
);

  // ----------------------------------------------------------------------
  // Word kinds
  // ----------------------------------------------------------------------

  localparam logic [1:0] KIND_EVENT  = 2'b00;
  localparam logic [1:0] KIND_PACKET = 2'b01;
  localparam logic [1:0] KIND_MARK   = 2'b10;
  localparam logic [1:0] KIND_OTHER  = 2'b11;

  localparam logic [1:0] OP_REGISTER_WRITE = 2'b00;
  localparam logic [1:0] OP_REGISTER_READ  = 2'b01;
  localparam logic [1:0] OP_TABLE_WRITE    = 2'b10;

  // ----------------------------------------------------------------------
  // Normal stream skid buffer
  // ----------------------------------------------------------------------

  logic        normal_ready_q;
  logic        normal_head_valid;
  logic [63:0] normal_head;
  logic        normal_spare_valid;
  logic [63:0] normal_spare;
  logic        normal_accept;
  logic        normal_pop;
  logic        normal_load;
  logic        normal_spare_next;

  assign normal_ready      = normal_ready_q;
  assign normal_accept     = normal_valid & normal_ready_q;
  assign normal_load       = ~normal_head_valid | normal_pop;
  assign normal_spare_next = normal_load ? 1'b0 : (normal_spare_valid | normal_accept);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      normal_ready_q     <= 1'b0;
      normal_head_valid  <= 1'b0;
      normal_spare_valid <= 1'b0;
    end else begin
      normal_ready_q     <= ~normal_spare_next;
      normal_spare_valid <= normal_spare_next;
      if (normal_load) begin
        normal_head_valid <= normal_spare_valid | normal_accept;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (normal_load) begin
      normal_head <= normal_spare_valid ? normal_spare : normal_data;
    end
    if (normal_accept & ~normal_load) begin
      normal_spare <= normal_data;
    end
  end

  // ----------------------------------------------------------------------
  // Oblique stream skid buffer
  // ----------------------------------------------------------------------

  logic        oblique_ready_q;
  logic        oblique_head_valid;
  logic [63:0] oblique_head;
  logic        oblique_spare_valid;
  logic [63:0] oblique_spare;
  logic        oblique_accept;
  logic        oblique_pop;
  logic        oblique_load;
  logic        oblique_spare_next;

  assign oblique_ready      = oblique_ready_q;
  assign oblique_accept     = oblique_valid & oblique_ready_q;
  assign oblique_load       = ~oblique_head_valid | oblique_pop;
  assign oblique_spare_next = oblique_load ? 1'b0 : (oblique_spare_valid | oblique_accept);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      oblique_ready_q     <= 1'b0;
      oblique_head_valid  <= 1'b0;
      oblique_spare_valid <= 1'b0;
    end else begin
      oblique_ready_q     <= ~oblique_spare_next;
      oblique_spare_valid <= oblique_spare_next;
      if (oblique_load) begin
        oblique_head_valid <= oblique_spare_valid | oblique_accept;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (oblique_load) begin
      oblique_head <= oblique_spare_valid ? oblique_spare : oblique_data;
    end
    if (oblique_accept & ~oblique_load) begin
      oblique_spare <= oblique_data;
    end
  end

  // ----------------------------------------------------------------------
  // Oblique decode
  // ----------------------------------------------------------------------

  logic [1:0] oblique_kind;
  logic       oblique_is_event;
  logic       oblique_discard;

  assign oblique_kind        = oblique_head[31:30];
  assign oblique_is_event    = oblique_kind == KIND_EVENT;
  assign oblique_event_valid = oblique_head_valid & oblique_is_event;
  assign oblique_event       = oblique_head;
  assign oblique_pop         = oblique_head_valid & (~oblique_is_event | oblique_event_ready);
  assign oblique_discard     = oblique_head_valid & oblique_kind[0];

  // ----------------------------------------------------------------------
  // Normal decode
  // ----------------------------------------------------------------------

  logic [1:0] normal_kind;
  logic       normal_is_packet;
  logic       normal_discard;
  logic       normal_event_sent;
  logic       packet_done;

  assign normal_kind      = normal_head[31:30];
  assign normal_is_packet = normal_kind == KIND_PACKET;
  assign normal_discard   = normal_head_valid & (normal_kind == KIND_OTHER);

  assign normal_event_valid     = normal_head_valid & ~normal_kind[0];
  assign normal_event_mark      = normal_kind == KIND_MARK;
  assign normal_event_time      = normal_head[63:44];
  assign normal_event_position  = normal_head[43:32];
  assign normal_event_intensity = normal_head[29:0];
  assign normal_event_sent      = normal_event_valid & normal_event_ready & ~normal_kind[1];

  assign normal_pop = normal_event_valid & normal_event_ready
                    | normal_discard
                    | packet_done;

  // Events and packets count as waiting, time marks and discards do not
  assign normal_waiting = normal_head_valid & ~normal_kind[1]
                        | normal_spare_valid & ~normal_spare[31];

  // ----------------------------------------------------------------------
  // Drain tracking
  // ----------------------------------------------------------------------

  logic [9:0] events_in_flight;
  logic       drained;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      events_in_flight <= '0;
    end else if (normal_event_sent != event_retired) begin
      events_in_flight <= normal_event_sent ? events_in_flight + 10'd1 : events_in_flight - 10'd1;
    end
  end

  assign drained = events_in_flight == '0;

  // ----------------------------------------------------------------------
  // Packet sequencing
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_TABLE,
    PACKET_READBACK
  } packet_state_t;

  packet_state_t packet_state;

  logic [31:0] packet_data;
  logic [1:0]  packet_operation;
  logic [3:0]  packet_index;
  logic        packet_start;
  logic        engine_present;
  logic        register_write;
  logic        readback_send;
  logic        readback_source;
  logic [19:0] readback_data;
  logic [19:0] register_read_data;

  assign packet_data      = normal_head[63:32];
  assign packet_operation = normal_head[29:28];
  assign packet_index     = normal_head[3:0];
  assign packet_start     = normal_head_valid & normal_is_packet & drained & (packet_state == PACKET_IDLE);
  assign engine_present   = normal_head[11:8] < 4'(ENGINES);
  assign register_write   = packet_start & (packet_operation == OP_REGISTER_WRITE);
  assign readback_send    = (packet_state == PACKET_READBACK) & credit_available;

  assign table_write      = packet_operation == OP_TABLE_WRITE;
  assign table_engine     = normal_head[11:8];
  assign table_node       = normal_head[7:0];
  assign table_write_data = normal_head[51:32];

  // The packet stays at the head until its access is done, so no later
  // normal word can pass it.
  assign packet_done = register_write
                     | packet_start & (packet_operation == OP_TABLE_WRITE) & ~engine_present
                     | (packet_state == PACKET_TABLE) & table_done & table_write
                     | readback_send;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_state    <= PACKET_IDLE;
      table_valid     <= 1'b0;
      readback_source <= 1'b0;
      readback_data   <= '0;
    end else begin
      case (packet_state)
        PACKET_IDLE: begin
          if (packet_start) begin
            case (packet_operation)
              OP_REGISTER_WRITE: begin
                packet_state <= PACKET_IDLE;
              end
              OP_REGISTER_READ: begin
                packet_state    <= PACKET_READBACK;
                readback_source <= 1'b0;
                readback_data   <= register_read_data;
              end
              default: begin
                readback_source <= 1'b1;
                readback_data   <= '0;
                if (engine_present) begin
                  packet_state <= PACKET_TABLE;
                  table_valid  <= 1'b1;
                end else if (!table_write) begin
                  packet_state <= PACKET_READBACK;
                end
              end
            endcase
          end
        end
        PACKET_TABLE: begin
          if (table_done) begin
            table_valid <= 1'b0;
            if (table_write) begin
              packet_state <= PACKET_IDLE;
            end else begin
              packet_state  <= PACKET_READBACK;
              readback_data <= table_read_data;
            end
          end
        end
        PACKET_READBACK: begin
          if (readback_send) begin
            packet_state <= PACKET_IDLE;
          end
        end
        default: begin
          packet_state <= PACKET_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Readback word
  // ----------------------------------------------------------------------

  // The credit was checked in the cycle before the word is presented, and
  // nothing else takes a credit while the pipeline is drained.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readback_valid <= 1'b0;
      readback_word  <= '0;
    end else begin
      readback_valid <= readback_send;
      if (readback_send) begin
        readback_word <= {1'b1, readback_source, normal_head[9:0], readback_data};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  logic [4:0]  register_enable;
  logic [4:0]  register_clock;
  logic [17:0] age_limit_data;

  assign age_limit_data = (packet_data[31:18] != '0) ? 18'h3ffff : packet_data[17:0];

  for (genvar index = 0; index < 5; index++) begin : u_register_gate
    assign register_enable[index] = register_write & (packet_index == 4'(index));

    dfc_clock_gate u_gate (
      .clock       (clock),
      .enable      (register_enable[index]),
      .test_enable (scan_en),
      .gated_clock (register_clock[index])
    );
  end

  // Each register holds the difference from its default value, so every
  // flop resets to zero. A simulator that starts all flops at zero and sees
  // no reset edge then still holds the defaults.
  localparam logic [15:0] TIME_GATE_DEFAULT     = 16'd100;
  localparam logic [11:0] POSITION_GATE_DEFAULT = 12'd16;
  localparam logic [17:0] AGE_LIMIT_DEFAULT     = 18'd131072;

  logic [15:0] time_gate_stored;
  logic [11:0] position_gate_stored;
  logic [17:0] age_limit_stored;

  always_ff @(posedge register_clock[0] or negedge reset_n) begin
    if (!reset_n) begin
      time_gate_stored <= '0;
    end else begin
      time_gate_stored <= packet_data[15:0] ^ TIME_GATE_DEFAULT;
    end
  end

  always_ff @(posedge register_clock[1] or negedge reset_n) begin
    if (!reset_n) begin
      position_gate_stored <= '0;
    end else begin
      position_gate_stored <= packet_data[11:0] ^ POSITION_GATE_DEFAULT;
    end
  end

  always_ff @(posedge register_clock[2] or negedge reset_n) begin
    if (!reset_n) begin
      offset <= '0;
    end else begin
      offset <= packet_data[19:0];
    end
  end

  always_ff @(posedge register_clock[3] or negedge reset_n) begin
    if (!reset_n) begin
      age_limit_stored <= '0;
    end else begin
      age_limit_stored <= age_limit_data ^ AGE_LIMIT_DEFAULT;
    end
  end

  always_ff @(posedge register_clock[4] or negedge reset_n) begin
    if (!reset_n) begin
      threshold <= '0;
    end else begin
      threshold <= packet_data[19:0];
    end
  end

  assign time_gate     = time_gate_stored ^ TIME_GATE_DEFAULT;
  assign position_gate = position_gate_stored ^ POSITION_GATE_DEFAULT;
  assign age_limit     = age_limit_stored ^ AGE_LIMIT_DEFAULT;

  // ----------------------------------------------------------------------
  // Discard count
  // ----------------------------------------------------------------------

  logic [7:0] status;
  logic [8:0] status_sum;

  assign status_sum = {1'b0, status} + {8'd0, normal_discard} + {8'd0, oblique_discard};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status <= '0;
    end else if (normal_discard | oblique_discard) begin
      status <= status_sum[8] ? 8'hff : status_sum[7:0];
    end
  end

  // ----------------------------------------------------------------------
  // Register read select
  // ----------------------------------------------------------------------

  logic [19:0] identity;
  logic [6:0]  read_select;
  logic        capacity_select;

  assign identity = {4'(ENGINES), 16'hdfc1};

  // Index 8 reads the delay line's capacity, by which software tells the
  // derivative from the block, whose index 8 is unassigned and reads zero.
  // Index 7 stays unassigned as in the block.
  localparam logic [19:0] DELAY_ENTRIES = 20'd1024;

  assign capacity_select = packet_index == 4'd8;

  for (genvar index = 0; index < 7; index++) begin : u_read_decode
    assign read_select[index] = packet_index == 4'(index);
  end

  assign register_read_data = {20{read_select[0]}} & {4'd0, time_gate}
                            | {20{read_select[1]}} & {8'd0, position_gate}
                            | {20{read_select[2]}} & offset
                            | {20{read_select[3]}} & {2'd0, age_limit}
                            | {20{read_select[4]}} & threshold
                            | {20{read_select[5]}} & {12'd0, status}
                            | {20{read_select[6]}} & identity
                            | {20{capacity_select}} & DELAY_ENTRIES;

endmodule
