// ----------------------------------------------------------------------
// dfc.sv
// Defect fusion classifier top level, 1,024-entry delay line
// ----------------------------------------------------------------------

module dfc #(
  parameter int ENGINES = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        report_clk,
  input  logic        report_rst_n,

  input  logic        normal_valid,
  output logic        normal_ready,
  input  logic [63:0] normal_data,
  input  logic        oblique_valid,
  output logic        oblique_ready,
  input  logic [63:0] oblique_data,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic core_reset_n;
  logic report_reset_n;

  dfc_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  dfc_reset_sync u_report_reset_sync (
    .clock       (report_clk),
    .reset_in_n  (report_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (report_reset_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------------------

  // ingress to alignment and association
  logic         oblique_event_valid;
  logic         oblique_event_ready;
  logic [63:0]  oblique_event;
  logic         normal_event_valid;
  logic         normal_event_ready;
  logic         normal_event_mark;
  logic [19:0]  normal_event_time;
  logic [11:0]  normal_event_position;
  logic [29:0]  normal_event_intensity;
  logic         normal_waiting;

  // configuration registers
  logic [15:0]  time_gate;
  logic [11:0]  position_gate;
  logic [19:0]  offset;
  logic [17:0]  age_limit;
  logic [19:0]  threshold;

  // node table access
  logic         table_valid;
  logic         table_write;
  logic [3:0]   table_engine;
  logic [7:0]   table_node;
  logic [19:0]  table_write_data;
  logic         table_done;
  logic [19:0]  table_read_data;

  // alignment and association
  logic         event_pending;
  logic [19:0]  event_lower_time;
  logic [19:0]  event_upper_time;
  logic [19:0]  reference_limit;
  logic         reference_valid;
  logic [19:0]  reference_time;
  logic         release_inhibit;
  logic         release_valid;
  logic         release_ready;
  logic [19:0]  release_time;
  logic [11:0]  release_position;
  logic [9:0]   release_address;
  logic         head_free;
  logic         caught_up;
  logic [6:0]   retire_count;
  logic         payload_read;
  logic [9:0]   payload_address;
  logic [31:0]  payload_data;

  // association to feature
  logic         pair_valid;
  logic         pair_ready;
  logic         pair_paired;
  logic [19:0]  pair_time;
  logic [29:0]  pair_normal_intensity;
  logic [29:0]  pair_oblique_intensity;

  // feature to ensemble
  logic         feature_valid;
  logic         feature_ready;
  logic         feature_paired;
  logic [8:0]   feature_time;
  logic [103:0] feature_values;

  // results and flow control
  logic         classification_valid;
  logic [31:0]  classification_word;
  logic         readback_valid;
  logic [31:0]  readback_word;
  logic         credit_available;
  logic         credit_take;
  logic         event_retired;

  // ----------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------

  dfc_ingress #(
    .ENGINES (ENGINES)
  ) u_ingress (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .normal_valid           (normal_valid),
    .normal_data            (normal_data),
    .normal_ready           (normal_ready),
    .oblique_valid          (oblique_valid),
    .oblique_data           (oblique_data),
    .oblique_ready          (oblique_ready),
    .oblique_event_valid    (oblique_event_valid),
    .oblique_event_ready    (oblique_event_ready),
    .oblique_event          (oblique_event),
    .normal_event_valid     (normal_event_valid),
    .normal_event_ready     (normal_event_ready),
    .normal_event_mark      (normal_event_mark),
    .normal_event_time      (normal_event_time),
    .normal_event_position  (normal_event_position),
    .normal_event_intensity (normal_event_intensity),
    .normal_waiting         (normal_waiting),
    .time_gate              (time_gate),
    .position_gate          (position_gate),
    .offset                 (offset),
    .age_limit              (age_limit),
    .threshold              (threshold),
    .table_valid            (table_valid),
    .table_write            (table_write),
    .table_engine           (table_engine),
    .table_node             (table_node),
    .table_write_data       (table_write_data),
    .table_done             (table_done),
    .table_read_data        (table_read_data),
    .readback_valid         (readback_valid),
    .readback_word          (readback_word),
    .credit_available       (credit_available),
    .event_retired          (event_retired)
  );

  // ----------------------------------------------------------------------
  // Alignment
  // ----------------------------------------------------------------------

  dfc_align u_align (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .oblique_event_valid (oblique_event_valid),
    .oblique_event_ready (oblique_event_ready),
    .oblique_event       (oblique_event),
    .offset              (offset),
    .age_limit           (age_limit),
    .time_gate           (time_gate),
    .event_pending       (event_pending),
    .event_lower_time    (event_lower_time),
    .event_upper_time    (event_upper_time),
    .reference_valid     (reference_valid),
    .reference_time      (reference_time),
    .reference_limit     (reference_limit),
    .release_inhibit     (release_inhibit),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_time        (release_time),
    .release_position    (release_position),
    .release_address     (release_address),
    .head_free           (head_free),
    .caught_up           (caught_up),
    .retire_count        (retire_count),
    .payload_read        (payload_read),
    .payload_address     (payload_address),
    .payload_data        (payload_data)
  );

  // ----------------------------------------------------------------------
  // Association
  // ----------------------------------------------------------------------

  dfc_assoc u_assoc (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .normal_event_valid     (normal_event_valid),
    .normal_event_ready     (normal_event_ready),
    .normal_event_mark      (normal_event_mark),
    .normal_event_time      (normal_event_time),
    .normal_event_position  (normal_event_position),
    .normal_event_intensity (normal_event_intensity),
    .normal_waiting         (normal_waiting),
    .time_gate              (time_gate),
    .position_gate          (position_gate),
    .age_limit              (age_limit),
    .pair_valid             (pair_valid),
    .pair_ready             (pair_ready),
    .pair_paired            (pair_paired),
    .pair_time              (pair_time),
    .pair_normal_intensity  (pair_normal_intensity),
    .pair_oblique_intensity (pair_oblique_intensity),
    .event_pending          (event_pending),
    .event_lower_time       (event_lower_time),
    .event_upper_time       (event_upper_time),
    .reference_valid        (reference_valid),
    .reference_time         (reference_time),
    .reference_limit        (reference_limit),
    .release_inhibit        (release_inhibit),
    .release_valid          (release_valid),
    .release_ready          (release_ready),
    .release_time           (release_time),
    .release_position       (release_position),
    .release_address        (release_address),
    .head_free              (head_free),
    .caught_up              (caught_up),
    .retire_count           (retire_count),
    .payload_read           (payload_read),
    .payload_address        (payload_address),
    .payload_data           (payload_data)
  );

  // ----------------------------------------------------------------------
  // Feature
  // ----------------------------------------------------------------------

  dfc_feature u_feature (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .pair_valid             (pair_valid),
    .pair_ready             (pair_ready),
    .pair_paired            (pair_paired),
    .pair_time              (pair_time),
    .pair_normal_intensity  (pair_normal_intensity),
    .pair_oblique_intensity (pair_oblique_intensity),
    .credit_available       (credit_available),
    .credit_take            (credit_take),
    .event_valid            (feature_valid),
    .event_ready            (feature_ready),
    .event_paired           (feature_paired),
    .event_time             (feature_time),
    .event_features         (feature_values)
  );

  // ----------------------------------------------------------------------
  // Ensemble
  // ----------------------------------------------------------------------

  dfc_ensemble #(
    .ENGINES (ENGINES)
  ) u_ensemble (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .threshold        (threshold),
    .event_valid      (feature_valid),
    .event_ready      (feature_ready),
    .event_paired     (feature_paired),
    .event_time       (feature_time),
    .event_features   (feature_values),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_engine     (table_engine),
    .table_node       (table_node),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .result_valid     (classification_valid),
    .result_word      (classification_word)
  );

  // ----------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------

  dfc_egress u_egress (
    .core_clock           (core_clk),
    .core_reset_n         (core_reset_n),
    .core_reset_port_n    (core_rst_n),
    .report_reset_port_n  (report_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .classification_valid (classification_valid),
    .classification_word  (classification_word),
    .readback_valid       (readback_valid),
    .readback_word        (readback_word),
    .credit_take          (credit_take),
    .credit_available     (credit_available),
    .event_retired        (event_retired),
    .report_clock         (report_clk),
    .report_reset_n       (report_reset_n),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_data          (result_data)
  );

endmodule
