// ----------------------------------------------------------------------
// xprop_tb.sv
// Unknown control outputs after reset, four states
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CORE_PERIOD   = 12.5;
  localparam realtime REPORT_PERIOD = 20.0;
  localparam realtime RESET_LENGTH  = 160.0;
  localparam int      SETTLE_EDGES  = 3;
  localparam int      IDLE_CYCLES   = 300;
  localparam int      MAX_ERRORS    = 10;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  int      seed;
  realtime core_offset;
  realtime report_offset;

  logic core_clk   = 1'b0;
  logic report_clk = 1'b0;

  // The clocks are asynchronous, so each run starts them at its own
  // phases, drawn from the seed.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_offset   = ($urandom(seed) % 1000) * CORE_PERIOD / 1000.0;
    report_offset = ($urandom() % 1000) * REPORT_PERIOD / 1000.0;
    $display("xprop: seed %0d, core_clk from %.3f ns, report_clk from %.3f ns",
             seed, core_offset, report_offset);
  end

  initial begin
    #0;
    #(core_offset);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0;
    #(report_offset);
    forever #(REPORT_PERIOD / 2) report_clk = ~report_clk;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  // Every input is unknown until the resets are asserted. The data buses
  // stay unknown for the whole run, because an idle sender need not drive
  // them.
  logic        core_rst_n    = 1'bx;
  logic        report_rst_n  = 1'bx;
  logic        normal_valid  = 1'bx;
  logic        oblique_valid = 1'bx;
  logic        result_ready  = 1'bx;
  logic [63:0] normal_data   = 'x;
  logic [63:0] oblique_data  = 'x;
  logic [8:0]  scan_in       = 'x;

  logic        normal_ready;
  logic        oblique_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic [8:0]  scan_out;

  dfc u_dfc (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .report_clk    (report_clk),
    .report_rst_n  (report_rst_n),
    .normal_valid  (normal_valid),
    .normal_ready  (normal_ready),
    .normal_data   (normal_data),
    .oblique_valid (oblique_valid),
    .oblique_ready (oblique_ready),
    .oblique_data  (oblique_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // A domain's outputs are checked from the third edge of its clock after
  // its reset port first falls, when the synchronized reset has acted.
  bit core_armed;
  bit report_armed;
  int core_checks;
  int report_checks;
  int errors;

  task automatic report_unknown(string name, logic [31:0] value);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $error("xprop: %s is %0b at %.3f ns", name, value, $realtime);
    end
  endtask

  initial begin
    @(negedge core_rst_n);
    repeat (SETTLE_EDGES) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    @(negedge report_rst_n);
    repeat (SETTLE_EDGES) @(posedge report_clk);
    report_armed = 1'b1;
  end

  // Outputs are driven from flops, so they are sampled on both edges
  always @(core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(normal_ready)) report_unknown("normal_ready", normal_ready);
      if ($isunknown(oblique_ready)) report_unknown("oblique_ready", oblique_ready);
      if ($isunknown(scan_out[7:0])) report_unknown("scan_out[7:0]", scan_out[7:0]);
    end
  end

  always @(report_clk) begin
    if (report_armed) begin
      report_checks++;
      if ($isunknown(result_valid)) report_unknown("result_valid", result_valid);
      if (result_valid === 1'b1 && $isunknown(result_data)) report_unknown("result_data", result_data);
      if ($isunknown(scan_out[8])) report_unknown("scan_out[8]", scan_out[8]);
    end
  end

  // ----------------------------------------------------------------------
  // Resets and idle traffic
  // ----------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    // All unknown, both resets together from the start
    #(CORE_PERIOD * 2);
    core_rst_n    = 1'b0;
    report_rst_n  = 1'b0;
    normal_valid  = 1'b0;
    oblique_valid = 1'b0;
    result_ready  = 1'b1;
    scan_in       = '0;
    #(RESET_LENGTH);
    core_rst_n    = 1'b1;
    report_rst_n  = 1'b1;
    idle(IDLE_CYCLES);

    // Core reset alone
    #($urandom() % 1000 * CORE_PERIOD / 1000.0);
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    idle(IDLE_CYCLES);

    // Report reset alone
    #($urandom() % 1000 * REPORT_PERIOD / 1000.0);
    report_rst_n = 1'b0;
    #(RESET_LENGTH);
    report_rst_n = 1'b1;
    idle(IDLE_CYCLES);

    if (normal_ready !== 1'b1 || oblique_ready !== 1'b1) begin
      $error("xprop: the ready outputs are not high after reset (normal %b, oblique %b)",
             normal_ready, oblique_ready);
      errors++;
    end
    if (core_checks == 0 || report_checks == 0) begin
      $error("xprop: nothing was checked");
      errors++;
    end

    $display("xprop: %0d core_clk and %0d report_clk samples, %0d unknown", core_checks, report_checks, errors);
    if (errors == 0) begin
      $display("xprop: pass");
    end
    $finish;
  end

endmodule
