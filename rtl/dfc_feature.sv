// ----------------------------------------------------------------------
// dfc_feature.sv
// Log intensity ratios of a pair, three stages
// ----------------------------------------------------------------------

module dfc_feature (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic         pair_paired,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  pair_time,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [29:0]  pair_normal_intensity,
  input  logic [29:0]  pair_oblique_intensity,

  input  logic         credit_available,
  output logic         credit_take,

  output logic         event_valid,
  input  logic         event_ready,
  output logic         event_paired,
  output logic [8:0]   event_time,
  output logic [103:0] event_features
);

  localparam int FEATURE_WIDTH = 13;

  // ----------------------------------------------------------------------
  // Pipeline control
  // ----------------------------------------------------------------------

  logic input_valid;
  logic log_valid;
  logic feature_valid;
  logic input_load;
  logic log_load;
  logic feature_load;
  logic broadcast;

  assign broadcast    = feature_valid & event_ready;
  assign feature_load = log_valid & (~feature_valid | broadcast);
  assign log_load     = input_valid & (~log_valid | feature_load);
  assign pair_ready   = credit_available & (~input_valid | log_load);
  assign input_load   = pair_valid & pair_ready;
  assign credit_take  = input_load;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid   <= 1'b0;
      log_valid     <= 1'b0;
      feature_valid <= 1'b0;
    end else begin
      input_valid   <= input_load | (input_valid & ~log_load);
      log_valid     <= log_load | (log_valid & ~feature_load);
      feature_valid <= feature_load | (feature_valid & ~broadcast);
    end
  end

  assign event_valid = feature_valid;

  // ----------------------------------------------------------------------
  // Stage 1: input register
  // ----------------------------------------------------------------------

  logic        input_clock;
  logic        input_paired;
  logic [8:0]  input_time;
  logic [29:0] input_normal;
  logic [29:0] input_oblique;

  dfc_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  // Oblique intensities are forced to zero for an unpaired event, whatever
  // the association drives on them.
  always_ff @(posedge input_clock) begin
    input_paired  <= pair_paired;
    input_time    <= pair_time[8:0];
    input_normal  <= pair_normal_intensity;
    input_oblique <= pair_oblique_intensity & {30{pair_paired}};
  end

  // ----------------------------------------------------------------------
  // Stage 2: logarithms
  // ----------------------------------------------------------------------

  logic [11:0] log_input [8];
  logic [11:0] log_output [8];

  always_comb begin
    logic [11:0] normal_sum;
    logic [11:0] oblique_sum;

    normal_sum  = 12'(input_normal[9:0]) + 12'(input_normal[19:10]) + 12'(input_normal[29:20]);
    oblique_sum = 12'(input_oblique[9:0]) + 12'(input_oblique[19:10]) + 12'(input_oblique[29:20]);

    log_input[0] = 12'(input_normal[9:0]);
    log_input[1] = 12'(input_normal[19:10]);
    log_input[2] = 12'(input_normal[29:20]);
    log_input[3] = normal_sum;
    log_input[4] = 12'(input_oblique[9:0]);
    log_input[5] = 12'(input_oblique[19:10]);
    log_input[6] = 12'(input_oblique[29:20]);
    log_input[7] = oblique_sum;
  end

  for (genvar index = 0; index < 8; index++) begin : u_log
    dfc_feature_log u_unit (
      .value     (log_input[index]),
      .logarithm (log_output[index])
    );
  end

  logic        log_clock;
  logic        log_paired;
  logic [8:0]  log_time;
  logic [11:0] log_value [8];

  dfc_clock_gate u_log_gate (
    .clock       (clock),
    .enable      (log_load),
    .test_enable (scan_en),
    .gated_clock (log_clock)
  );

  always_ff @(posedge log_clock) begin
    log_paired <= input_paired;
    log_time   <= input_time;
    log_value  <= log_output;
  end

  // ----------------------------------------------------------------------
  // Stage 3: differences, broadcast to the engines
  // ----------------------------------------------------------------------

  logic [FEATURE_WIDTH-1:0] difference [8];

  // Operand order
  // log_value: 0..2 normal collectors, 3 normal sum, 4..6 oblique, 7 oblique sum
  always_comb begin
    difference[0] = 13'(log_value[0]) - 13'(log_value[4]);
    difference[1] = 13'(log_value[1]) - 13'(log_value[5]);
    difference[2] = 13'(log_value[2]) - 13'(log_value[6]);
    difference[3] = 13'(log_value[0]) - 13'(log_value[1]);
    difference[4] = 13'(log_value[1]) - 13'(log_value[2]);
    difference[5] = 13'(log_value[4]) - 13'(log_value[5]);
    difference[6] = 13'(log_value[5]) - 13'(log_value[6]);
    difference[7] = 13'(log_value[3]) - 13'(log_value[7]);
  end

  logic feature_clock;

  dfc_clock_gate u_feature_gate (
    .clock       (clock),
    .enable      (feature_load),
    .test_enable (scan_en),
    .gated_clock (feature_clock)
  );

  always_ff @(posedge feature_clock) begin
    event_paired <= log_paired;
    event_time   <= log_time;
    for (int index = 0; index < 8; index++) begin
      event_features[index*FEATURE_WIDTH +: FEATURE_WIDTH] <= difference[index];
    end
  end

endmodule
