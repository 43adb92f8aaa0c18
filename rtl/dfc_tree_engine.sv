// ----------------------------------------------------------------------
// dfc_tree_engine.sv
// Depth-7 tree walk over two interleaved events
// ----------------------------------------------------------------------

module dfc_tree_engine (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_context,
  input  logic [103:0] start_features,

  output logic         read_select,
  output logic [7:0]   read_node,
  input  logic [18:0]  read_data,

  output logic [15:0]  leaf_score
);

  localparam int FEATURE_WIDTH = 13;
  localparam logic [2:0] LEAF_LEVEL = 3'd7;

  // ----------------------------------------------------------------------
  // Feature copies, one per context
  // ----------------------------------------------------------------------

  logic         context0_clock;
  logic         context1_clock;
  logic [103:0] context0_features;
  logic [103:0] context1_features;

  dfc_clock_gate u_context0_gate (
    .clock       (clock),
    .enable      (start & ~start_context),
    .test_enable (scan_en),
    .gated_clock (context0_clock)
  );

  dfc_clock_gate u_context1_gate (
    .clock       (clock),
    .enable      (start & start_context),
    .test_enable (scan_en),
    .gated_clock (context1_clock)
  );

  always_ff @(posedge context0_clock) begin
    context0_features <= start_features;
  end

  always_ff @(posedge context1_clock) begin
    context1_features <= start_features;
  end

  // ----------------------------------------------------------------------
  // Read tags
  // ----------------------------------------------------------------------

  // A read issued at one edge returns its word in the flop of the next
  // edge, so the tag moves through two stages to stay beside its data.
  logic        request_valid;
  logic        request_context;
  logic [2:0]  request_level;
  logic [6:0]  request_node;
  logic        response_valid;
  logic        response_context;
  logic [2:0]  response_level;
  logic [6:0]  response_node;
  logic [18:0] node_word;
  logic        decision;

  assign decision = response_valid & (response_level != LEAF_LEVEL);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid    <= 1'b0;
      request_context  <= 1'b0;
      request_level    <= 3'd0;
      response_valid   <= 1'b0;
      response_context <= 1'b0;
      response_level   <= 3'd0;
    end else begin
      request_valid    <= read_select;
      request_context  <= start ? start_context : response_context;
      request_level    <= start ? 3'd0 : response_level + 3'd1;
      response_valid   <= request_valid;
      response_context <= request_context;
      response_level   <= request_level;
    end
  end

  // Node words are captured at the edge after the read, half a cycle after
  // the macro drives them.
  always_ff @(posedge clock) begin
    request_node  <= read_node[6:0];
    response_node <= request_node;
    node_word     <= read_data;
  end

  // ----------------------------------------------------------------------
  // Node decision
  // ----------------------------------------------------------------------

  // Event and feature select
  // The context bit and the node's feature index are decoded to sixteen
  // one-hot terms and combined as AND-OR, to keep multiplexer cells off the
  // recurrence.
  logic [15:0]              feature_select;
  logic [FEATURE_WIDTH-1:0] feature_value;
  logic [207:0]             both_contexts;

  assign both_contexts = {context1_features, context0_features};

  always_comb begin
    feature_select = '0;
    feature_select[{response_context, node_word[18:16]}] = 1'b1;
  end

  always_comb begin
    feature_value = '0;
    for (int index = 0; index < 16; index++) begin
      feature_value = feature_value
                    | ({FEATURE_WIDTH{feature_select[index]}} & both_contexts[index*FEATURE_WIDTH +: FEATURE_WIDTH]);
    end
  end

  // Threshold compare and child select
  logic        less;
  logic [7:0]  left_child;
  logic [7:0]  right_child;

  assign less        = $signed({{3{feature_value[FEATURE_WIDTH-1]}}, feature_value}) < $signed(node_word[15:0]);
  assign left_child  = {response_node, 1'b1};
  assign right_child = {response_node + 7'd1, 1'b0};

  assign read_select = start | decision;
  assign read_node   = start ? 8'd0 : (less ? left_child : right_child);
  assign leaf_score  = node_word[15:0];

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // The synchronized reset is unknown until its second edge, so the check
  // waits for a known release.
  a_one_read_per_cycle : assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(start && decision))
    else $error("tree engine: a new walk and a node step asked for the port in one cycle");

endmodule
