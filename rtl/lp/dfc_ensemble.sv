// ----------------------------------------------------------------------
// dfc_ensemble.sv
// Tree engines, node tables and score sum
// ----------------------------------------------------------------------

module dfc_ensemble #(
  parameter int ENGINES = 8
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  threshold,

  input  logic         event_valid,
  output logic         event_ready,
  input  logic         event_paired,
  input  logic [8:0]   event_time,
  input  logic [103:0] event_features,

  input  logic         table_valid,
  input  logic         table_write,
  input  logic [3:0]   table_engine,
  input  logic [7:0]   table_node,
  input  logic [19:0]  table_write_data,
  output logic         table_done,
  output logic [19:0]  table_read_data,

  output logic         result_valid,
  output logic [31:0]  result_word
);

  localparam int MEMORIES = ENGINES / 2;

  // ----------------------------------------------------------------------
  // Event schedule
  // ----------------------------------------------------------------------

  // Events alternate between two contexts, and a context starts only on a
  // cycle of its own parity. The reads of the two contexts therefore fall
  // on alternate cycles and share each node SRAM port without conflict.
  // A context is free again 16 cycles after its start, when its leaf read
  // has been issued.
  logic       phase;
  logic       next_context;
  logic [3:0] context_timer [2];
  logic       start;
  logic       leaf_now;
  logic       leaf_context;
  logic       event_paired_held [2];
  logic [8:0] event_time_held [2];

  assign event_ready = (phase == next_context) & (context_timer[next_context] == 4'd0);
  assign start       = event_valid & event_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase        <= 1'b0;
      next_context <= 1'b0;
      leaf_now     <= 1'b0;
      leaf_context <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        context_timer[index] <= 4'd0;
      end
    end else begin
      phase        <= ~phase;
      next_context <= next_context ^ start;
      leaf_now     <= (context_timer[0] == 4'd1) | (context_timer[1] == 4'd1);
      leaf_context <= (context_timer[1] == 4'd1);
      for (int index = 0; index < 2; index++) begin
        if (start && next_context == 1'(index)) begin
          context_timer[index] <= 4'd15;
        end else if (context_timer[index] != 4'd0) begin
          context_timer[index] <= context_timer[index] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < 2; index++) begin
      if (start && next_context == 1'(index)) begin
        event_paired_held[index] <= event_paired;
        event_time_held[index]   <= event_time;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Table access
  // ----------------------------------------------------------------------

  // An access is issued in the first cycle of table_valid and answered one
  // cycle later. table_valid may stay high in the cycle of table_done, so
  // the access is not issued again until that cycle has passed.
  logic                table_busy;
  logic                table_issued;
  logic                table_issue;
  logic                table_in_range;
  logic [MEMORIES-1:0] table_select;
  logic [8:0]          table_address;

  assign table_issue    = table_valid & ~table_busy;
  assign table_in_range = (table_engine < 4'(ENGINES));
  assign table_address  = {table_engine[0], table_node};

  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      table_select[memory] = table_issue & table_in_range & (table_engine[3:1] == 3'(memory));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_busy   <= 1'b0;
      table_issued <= 1'b0;
      table_done   <= 1'b0;
    end else begin
      table_busy   <= table_issue | (table_busy & ~table_done);
      table_issued <= table_issue;
      table_done   <= table_issued;
    end
  end

  // ----------------------------------------------------------------------
  // Engines and node SRAMs
  // ----------------------------------------------------------------------

  logic [ENGINES-1:0] engine_select;
  logic [7:0]         engine_node [ENGINES];
  logic [15:0]        engine_leaf [ENGINES];
  // Node words use bits 19:0 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        port0_data [MEMORIES];
  logic [31:0]        port1_data [MEMORIES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar engine = 0; engine < ENGINES; engine++) begin : u_engine
    logic [18:0] node_data;

    assign node_data = (engine % 2 == 0) ? port0_data[engine / 2][18:0] : port1_data[engine / 2][18:0];

    dfc_tree_engine u_walk (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .start          (start),
      .start_context  (next_context),
      .start_features (event_features),
      .read_select    (engine_select[engine]),
      .read_node      (engine_node[engine]),
      .read_data      (node_data),
      .leaf_score     (engine_leaf[engine])
    );
  end

  // Engine 2k reads port 0 and engine 2k+1 port 1 of memory k, each in its
  // own half of the address space. Table accesses share port 0 and arrive
  // only while no walk runs.
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : u_node
    logic       select0;
    logic       write0;
    logic [8:0] address0;

    assign select0  = engine_select[2*memory] | table_select[memory];
    assign write0   = table_select[memory] & table_write;
    assign address0 = table_issue ? table_address : {1'b0, engine_node[2*memory]};

    dfc_sram_512x32 u_sram (
      .clock0      (clock),
      .reset0_n    (reset_n),
      .select0     (select0),
      .write0      (write0),
      .address0    (address0),
      .write_data0 ({12'd0, table_write_data}),
      .read_data0  (port0_data[memory]),
      .clock1      (clock),
      .reset1_n    (reset_n),
      .select1     (engine_select[2*memory+1]),
      .address1    ({1'b1, engine_node[2*memory+1]}),
      .read_data1  (port1_data[memory]),
      .test_mode   (test_mode),
      .test_enable (scan_en)
    );

    // The assertion samples the reset on the clock, which lint reports.
    /* verilator lint_off SYNCASYNCNET */
    // The synchronized reset is unknown until its second edge, so the check
    // waits for a known release.
    a_port0_single : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
                                      !(table_select[memory] && engine_select[2*memory]))
      else $error("node SRAM %0d: table access and walk read on port 0 in one cycle", memory);
    /* verilator lint_on SYNCASYNCNET */
  end

  // Table read data
  // An engine number of ENGINES or more selects no memory and reads zero.
  always_ff @(posedge clock) begin
    if (table_issued) begin
      table_read_data <= '0;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (table_in_range && table_engine[3:1] == 3'(memory)) begin
          table_read_data <= port0_data[memory][19:0];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Score sum and result
  // ----------------------------------------------------------------------

  logic        sum_valid;
  logic        total_valid;
  logic [16:0] pair_sum [MEMORIES];
  logic [19:0] total;
  logic        sum_paired;
  logic [8:0]  sum_time;
  logic        total_paired;
  logic [8:0]  total_time;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid    <= 1'b0;
      total_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid    <= leaf_now;
      total_valid  <= sum_valid;
      result_valid <= total_valid;
    end
  end

  // Engine pairs of one memory
  always_ff @(posedge clock) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      pair_sum[memory] <= 17'($signed(engine_leaf[2*memory])) + 17'($signed(engine_leaf[2*memory+1]));
    end
    sum_paired <= event_paired_held[leaf_context];
    sum_time   <= event_time_held[leaf_context];
  end

  always_ff @(posedge clock) begin
    logic [19:0] sum;
    sum = '0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      sum = sum + 20'($signed(pair_sum[memory]));
    end
    total        <= sum;
    total_paired <= sum_paired;
    total_time   <= sum_time;
  end

  always_ff @(posedge clock) begin
    result_word <= {1'b0, total_paired, ($signed(total) >= $signed(threshold)), total_time, total};
  end

endmodule
