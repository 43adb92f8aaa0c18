// ----------------------------------------------------------------------
// dfc_assoc.sv
// Candidate window with 10-bit delay-line entry indices
// ----------------------------------------------------------------------

module dfc_assoc (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        normal_event_valid,
  output logic        normal_event_ready,
  input  logic        normal_event_mark,
  input  logic [19:0] normal_event_time,
  input  logic [11:0] normal_event_position,
  input  logic [29:0] normal_event_intensity,
  input  logic        normal_waiting,

  input  logic [15:0] time_gate,
  input  logic [11:0] position_gate,
  input  logic [17:0] age_limit,

  output logic        pair_valid,
  input  logic        pair_ready,
  output logic        pair_paired,
  output logic [19:0] pair_time,
  output logic [29:0] pair_normal_intensity,
  output logic [29:0] pair_oblique_intensity,

  // pending normal event and reference time
  output logic        event_pending,
  output logic [19:0] event_lower_time,
  output logic [19:0] event_upper_time,
  output logic        reference_valid,
  output logic [19:0] reference_time,
  output logic [19:0] reference_limit,
  output logic        release_inhibit,

  // head decisions
  input  logic        release_valid,
  output logic        release_ready,
  input  logic [19:0] release_time,
  input  logic [11:0] release_position,
  input  logic [9:0]  release_address,
  input  logic        head_free,
  input  logic        caught_up,

  // entries given back to the delay line
  output logic [6:0]  retire_count,

  // winner payload
  output logic        payload_read,
  output logic [9:0]  payload_address,
  // bits 31:30 hold the event kind, which is always 00 in the delay line
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] payload_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Results that may be outstanding between scan start and pair handshake
  localparam logic [1:0] OUTSTANDING_LIMIT = 2'd3;

  // Give-back delay in cycles. A winner's payload read reaches the macro at
  // most 12 cycles after the entry was last seen by a scan, so a given-back
  // entry is never rewritten before its read.
  localparam int RETIRE_DELAY = 14;

  // ----------------------------------------------------------------------
  // Waiting and pending words
  // ----------------------------------------------------------------------

  // The next word waits behind the pending one. A new event then becomes
  // pending at the edge that starts the scan of the previous one, and its
  // releases begin at once. A word goes straight to the pending register
  // when both are empty.
  logic        next_valid;
  logic        next_mark;
  logic [19:0] next_time;
  logic [11:0] next_position;
  logic [29:0] next_intensity;
  logic        accept;
  logic        direct;
  logic        next_load;
  logic        pending_valid;
  logic        pending_mark;
  logic [19:0] pending_time;
  logic [11:0] pending_position;
  logic [29:0] pending_intensity;
  logic        pending_leave;
  logic        pending_from_next;
  logic        mark_start;
  logic        scan_start;

  assign normal_event_ready = ~next_valid;
  assign accept             = normal_event_valid & ~next_valid;
  assign direct             = accept & ~pending_valid;
  assign next_load          = accept & pending_valid;
  assign pending_leave      = mark_start | scan_start;
  assign pending_from_next  = next_valid & (~pending_valid | pending_leave);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_valid    <= 1'b0;
      next_mark     <= 1'b0;
      pending_valid <= 1'b0;
      pending_mark  <= 1'b0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
        next_mark  <= normal_event_mark;
      end else if (pending_from_next) begin
        next_valid <= 1'b0;
      end

      if (direct) begin
        pending_valid <= 1'b1;
        pending_mark  <= normal_event_mark;
      end else if (pending_from_next) begin
        pending_valid <= 1'b1;
        pending_mark  <= next_mark;
      end else if (pending_leave) begin
        pending_valid <= 1'b0;
      end
    end
  end

  logic [19:0] arriving_time;

  assign arriving_time = direct ? normal_event_time : next_time;

  always_ff @(posedge clock) begin
    if (next_load) begin
      next_time      <= normal_event_time;
      next_position  <= normal_event_position;
      next_intensity <= normal_event_intensity;
    end
    if (direct | pending_from_next) begin
      pending_time      <= arriving_time;
      event_lower_time  <= arriving_time - {4'd0, time_gate};
      event_upper_time  <= arriving_time + {4'd0, time_gate};
    end
    if (direct) begin
      pending_position  <= normal_event_position;
      pending_intensity <= normal_event_intensity;
    end else if (pending_from_next) begin
      pending_position  <= next_position;
      pending_intensity <= next_intensity;
    end
  end

  assign event_pending   = pending_valid & ~pending_mark;
  assign release_inhibit = normal_waiting | event_pending | (next_valid & ~next_mark);

  // reference time and R - L - 1 modulo 2^20
  logic        reference_update;
  logic [19:0] pending_limit;
  logic [19:0] current_limit;

  assign reference_update = mark_start | scan_start;
  assign pending_limit    = pending_time - {2'd0, age_limit} - 20'd1;
  assign current_limit    = reference_time - {2'd0, age_limit} - 20'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_valid <= 1'b0;
      reference_time  <= 20'd0;
      reference_limit <= 20'd0;
    end else begin
      if (reference_update) begin
        reference_valid <= 1'b1;
        reference_time  <= pending_time;
      end
      reference_limit <= reference_update ? pending_limit : current_limit;
    end
  end

  // ----------------------------------------------------------------------
  // Scan sequencing
  // ----------------------------------------------------------------------

  logic [7:0]  scan_row;
  logic        scan_event;
  logic        reading;
  logic        boundary;
  logic [1:0]  outstanding;
  logic        pair_taken;
  logic [19:0] scan_time;
  logic [11:0] scan_position;
  logic [29:0] scan_intensity;
  logic [19:0] tail_time;
  logic [29:0] tail_intensity;

  // The window may change only at an edge after which no scan row is read
  // by the scan in progress.
  assign reading    = scan_row != 8'd0;
  assign boundary   = ~reading | scan_row[7];
  assign pair_taken = pair_valid & pair_ready;
  assign scan_start = event_pending & caught_up & boundary & (outstanding != OUTSTANDING_LIMIT);

  // A time mark scans the window too, so that its R clears aged slots, but
  // it makes no pair and waits for no release.
  assign mark_start = pending_valid & pending_mark & boundary;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_row    <= 8'd0;
      outstanding <= 2'd0;
    end else begin
      scan_row    <= (scan_start | mark_start) ? 8'd1 : {scan_row[6:0], 1'b0};
      outstanding <= outstanding + {1'b0, scan_start} - {1'b0, pair_taken};
    end
  end

  // The scan registers load at every boundary to keep the start decision
  // off their enables. Only a scan started at that boundary reads them.
  always_ff @(posedge clock) begin
    if (boundary) begin
      scan_event     <= ~pending_mark;
      scan_time      <= pending_time;
      scan_position  <= pending_position;
      scan_intensity <= pending_intensity;
    end
    if (scan_row[7]) begin
      tail_time      <= scan_time;
      tail_intensity <= scan_intensity;
    end
  end

  // ----------------------------------------------------------------------
  // Release staging
  // ----------------------------------------------------------------------

  logic [5:0]  ring_pointer;
  logic        release_accept;
  logic [7:0]  staged_valid;
  logic [19:0] staged_time     [8];
  logic [11:0] staged_position [8];
  logic [9:0]  staged_address  [8];
  logic [2:0]  staged_row      [8];
  logic        clear_pending;
  logic        clear_now;
  logic [7:0]  bank_write;
  logic [7:0]  written_previous;

  assign release_ready  = ~staged_valid[ring_pointer[2:0]] | boundary;
  assign release_accept = release_valid & release_ready;

  // A freed head is older than every window slot. Staged releases are then
  // dropped and the whole window is cleared at the boundary.
  assign clear_now = boundary & (clear_pending | head_free);

  for (genvar b = 0; b < 8; b++) begin : g_stage
    logic load;

    assign load          = release_accept & (ring_pointer[2:0] == b);
    assign bank_write[b] = boundary & staged_valid[b] & ~head_free;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        staged_valid[b] <= 1'b0;
      end else if (head_free) begin
        staged_valid[b] <= 1'b0;
      end else if (load) begin
        staged_valid[b] <= 1'b1;
      end else if (boundary) begin
        staged_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (load) begin
        staged_time[b]     <= release_time;
        staged_position[b] <= release_position;
        staged_address[b]  <= release_address;
        staged_row[b]      <= ring_pointer[5:3];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_pointer     <= 6'd0;
      clear_pending    <= 1'b0;
      written_previous <= 8'd0;
    end else begin
      ring_pointer     <= ring_pointer + {5'd0, release_accept};
      clear_pending    <= (clear_pending | head_free) & ~boundary;
      written_previous <= bank_write;
    end
  end

  // ----------------------------------------------------------------------
  // Window banks and stage 1: slot read and differences
  // ----------------------------------------------------------------------

  logic [7:0]  slot_valid [8];
  logic [7:0]  aged_clear;
  logic [7:0]  stage1_row;
  logic        stage1_on;
  logic        stage1_event;
  logic        stage1_first;
  logic        stage1_last;
  logic [7:0]  stage1_valid;
  logic [19:0] stage1_time_difference     [8];
  logic [11:0] stage1_position_difference [8];
  logic [9:0]  stage1_address             [8];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_on    <= 1'b0;
      stage1_event <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
      stage1_row   <= 8'd0;
    end else begin
      stage1_on    <= reading;
      stage1_event <= scan_event;
      stage1_first <= scan_row[0];
      stage1_last  <= scan_row[7];
      stage1_row   <= scan_row;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lane1
    logic        read_valid;
    logic [19:0] read_time;
    logic [11:0] read_position;
    logic [9:0]  read_address;

    dfc_assoc_bank u_bank (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .write_enable   (bank_write[b]),
      .write_row      (8'd1 << staged_row[b]),
      .write_time     (staged_time[b]),
      .write_position (staged_position[b]),
      .write_address  (staged_address[b]),
      .clear_all      (clear_now),
      .clear_enable   (aged_clear[b]),
      .clear_row      (stage1_row),
      .read_row       (scan_row),
      .read_valid     (read_valid),
      .read_time      (read_time),
      .read_position  (read_position),
      .read_address   (read_address),
      .slot_valid     (slot_valid[b])
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage1_valid[b] <= 1'b0;
      end else begin
        stage1_valid[b] <= read_valid;
      end
    end

    always_ff @(posedge clock) begin
      stage1_time_difference[b]     <= scan_time - read_time;
      stage1_position_difference[b] <= scan_position - read_position;
      stage1_address[b]             <= read_address;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: gates and distance
  // ----------------------------------------------------------------------

  // key = {not a candidate, distance}, smallest wins
  logic        stage2_on;
  logic        stage2_event;
  logic        stage2_first;
  logic        stage2_last;
  logic [17:0] stage2_key     [8];
  logic [9:0]  stage2_address [8];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_on    <= 1'b0;
      stage2_event <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_on    <= stage1_on;
      stage2_event <= stage1_event;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lane2
    logic [19:0] time_difference;
    logic [11:0] position_difference;
    logic [19:0] time_magnitude;
    logic [11:0] position_magnitude;
    logic        within_age;
    logic        candidate;
    logic [16:0] distance;

    assign time_difference     = stage1_time_difference[b];
    assign position_difference = stage1_position_difference[b];
    assign time_magnitude      = time_difference[19] ? -time_difference : time_difference;
    assign position_magnitude  = position_difference[11] ? -position_difference : position_difference;
    assign within_age          = $signed(time_difference) <= $signed({2'b00, age_limit});

    assign candidate = stage1_valid[b]
                     & (time_magnitude <= {4'd0, time_gate})
                     & (position_magnitude <= position_gate)
                     & within_age;

    // a candidate has |dt| below 2^16
    assign distance = {1'b0, time_magnitude[15:0]} + {5'd0, position_magnitude};

    // An aged slot is cleared right behind the read, unless the boundary
    // just before rewrote that bank, because the new entry must stay.
    assign aged_clear[b] = stage1_on & stage1_valid[b] & ~within_age & ~written_previous[b];

    always_ff @(posedge clock) begin
      stage2_key[b]     <= {~candidate, distance};
      stage2_address[b] <= stage1_address[b];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: eight-lane minimum
  // ----------------------------------------------------------------------

  // On equal keys the lower lane, which holds the lower slot, is kept.
  logic [17:0] pair_key        [4];
  logic [9:0]  pair_address    [4];
  logic [17:0] quad_key        [2];
  logic [9:0]  quad_address    [2];
  logic [17:0] lane_key;
  logic [9:0]  lane_address;
  logic        stage3_on;
  logic        stage3_event;
  logic        stage3_first;
  logic        stage3_last;
  logic [17:0] stage3_key;
  logic [9:0]  stage3_address;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic upper;

    assign upper           = stage2_key[2*i+1] < stage2_key[2*i];
    assign pair_key[i]     = upper ? stage2_key[2*i+1] : stage2_key[2*i];
    assign pair_address[i] = upper ? stage2_address[2*i+1] : stage2_address[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    logic upper;

    assign upper           = pair_key[2*i+1] < pair_key[2*i];
    assign quad_key[i]     = upper ? pair_key[2*i+1] : pair_key[2*i];
    assign quad_address[i] = upper ? pair_address[2*i+1] : pair_address[2*i];
  end

  assign lane_key     = (quad_key[1] < quad_key[0]) ? quad_key[1] : quad_key[0];
  assign lane_address = (quad_key[1] < quad_key[0]) ? quad_address[1] : quad_address[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage3_on    <= 1'b0;
      stage3_event <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last  <= 1'b0;
    end else begin
      stage3_on    <= stage2_on;
      stage3_event <= stage2_event;
      stage3_first <= stage2_first;
      stage3_last  <= stage2_last;
    end
  end

  always_ff @(posedge clock) begin
    stage3_key     <= lane_key;
    stage3_address <= lane_address;
  end

  // ----------------------------------------------------------------------
  // Stage 4: running minimum over the scan
  // ----------------------------------------------------------------------

  // Rows come in slot order, so a later row replaces the best only when
  // strictly nearer. A time mark's scan ends without a result.
  logic        best_done;
  logic [17:0] best_key;
  logic [9:0]  best_address;
  logic        best_replace;

  assign best_replace = stage3_on & (stage3_first | (stage3_key < best_key));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      best_done <= 1'b0;
    end else begin
      best_done <= stage3_on & stage3_event & stage3_last;
    end
  end

  always_ff @(posedge clock) begin
    if (best_replace) begin
      best_key     <= stage3_key;
      best_address <= stage3_address;
    end
  end

  // ----------------------------------------------------------------------
  // Payload read and result
  // ----------------------------------------------------------------------

  logic        payload_wait;
  logic        payload_paired;
  logic        result_valid;
  logic        result_paired;
  logic [29:0] result_payload;

  assign payload_read    = best_done & ~best_key[17];
  assign payload_address = best_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      payload_wait   <= 1'b0;
      payload_paired <= 1'b0;
      result_valid   <= 1'b0;
      result_paired  <= 1'b0;
    end else begin
      payload_wait   <= best_done;
      payload_paired <= best_done & ~best_key[17];
      result_valid   <= payload_wait;
      result_paired  <= payload_paired;
    end
  end

  // read data is taken straight from the macro
  always_ff @(posedge clock) begin
    result_payload <= payload_data[29:0];
  end

  // ----------------------------------------------------------------------
  // Result queue
  // ----------------------------------------------------------------------

  // Shift queue with its head in entry 0. The outputs come straight from
  // flip-flops without a read select.
  logic [2:0]  queue_valid;
  logic [2:0]  queue_load;
  logic [1:0]  queue_shift;
  logic [80:0] queue_entry [3];
  logic [80:0] result_entry;

  assign result_entry = {result_paired,
                         tail_time,
                         tail_intensity,
                         result_paired ? result_payload : 30'd0};

  logic [2:0]  remaining;

  // occupancy after this cycle's pop, always filled from entry 0 upwards
  assign remaining = pair_taken ? {1'b0, queue_valid[2:1]} : queue_valid;

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic below_valid;

    if (i == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = remaining[i-1];
    end

    assign queue_load[i] = result_valid & ~remaining[i] & below_valid;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        queue_valid[i] <= 1'b0;
      end else begin
        queue_valid[i] <= remaining[i] | queue_load[i];
      end
    end
  end

  assign queue_shift = pair_taken ? queue_valid[2:1] : 2'd0;

  always_ff @(posedge clock) begin
    if (queue_load[0]) begin
      queue_entry[0] <= result_entry;
    end else if (queue_shift[0]) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_load[1]) begin
      queue_entry[1] <= result_entry;
    end else if (queue_shift[1]) begin
      queue_entry[1] <= queue_entry[2];
    end
    if (queue_load[2]) begin
      queue_entry[2] <= result_entry;
    end
  end

  assign pair_valid             = queue_valid[0];
  assign pair_paired            = queue_entry[0][80];
  assign pair_time              = queue_entry[0][79:60];
  assign pair_normal_intensity  = queue_entry[0][59:30];
  assign pair_oblique_intensity = queue_entry[0][29:0];

  // ----------------------------------------------------------------------
  // Give-back accounting
  // ----------------------------------------------------------------------

  // Released entries held by the window occupy the ring from the oldest
  // slot up to the ring pointer, with consecutive delay-line addresses.
  // They are given back in order, as counts.
  logic [6:0]  held;
  logic [5:0]  oldest;
  logic [3:0]  staged_count;
  logic        oldest_valid;
  logic        ring_full;
  logic        advance;
  logic [6:0]  retire_now;
  logic [6:0]  retire_pipe [RETIRE_DELAY];

  always_comb begin
    oldest_valid = 1'b0;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 8; r++) begin
        oldest_valid = oldest_valid | ((oldest == 6'(8 * r + b)) & slot_valid[b][r]);
      end
    end
  end

  assign ring_full  = held == 7'd64;
  assign advance    = (held > {3'd0, staged_count}) & ~oldest_valid & ~release_accept & ~head_free;
  assign retire_now = head_free ? held + 7'd1 : {6'd0, release_accept & ring_full} + {6'd0, advance};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held         <= 7'd0;
      oldest       <= 6'd0;
      staged_count <= 4'd0;
    end else begin
      if (head_free) begin
        held   <= 7'd0;
        oldest <= ring_pointer;
      end else if (release_accept) begin
        held   <= ring_full ? held : held + 7'd1;
        oldest <= ring_full ? oldest + 6'd1 : oldest;
      end else if (advance) begin
        held   <= held - 7'd1;
        oldest <= oldest + 6'd1;
      end

      if (head_free) begin
        staged_count <= 4'd0;
      end else begin
        staged_count <= (boundary ? 4'd0 : staged_count) + {3'd0, release_accept};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < RETIRE_DELAY; i++) begin
        retire_pipe[i] <= 7'd0;
      end
    end else begin
      retire_pipe[0] <= retire_now;
      for (int i = 1; i < RETIRE_DELAY; i++) begin
        retire_pipe[i] <= retire_pipe[i-1];
      end
    end
  end

  assign retire_count = retire_pipe[RETIRE_DELAY-1];

endmodule
