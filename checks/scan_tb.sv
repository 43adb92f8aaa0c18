// ----------------------------------------------------------------------
// scan_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int      CHAINS        = 9;
  localparam int      REPORT_CHAIN  = 8;
  localparam int      MARGIN        = 16;
  localparam realtime PERIOD        = 50.0;
  localparam realtime REPORT_OFFSET = 15.0;
  localparam int      MAX_ERRORS    = 5;

  // ----------------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------------

  logic        core_clk   = 1'b0;
  logic        report_clk = 1'b0;
  logic [8:0]  scan_in    = '0;
  logic [8:0]  scan_out;

  // The report clock runs at the same period with its own phase, because
  // the two clocks are asynchronous in operation.
  initial forever #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(REPORT_OFFSET);
    forever #(PERIOD / 2) report_clk = ~report_clk;
  end

  logic        normal_ready;
  logic        oblique_ready;
  logic        result_valid;
  logic [31:0] result_data;

  // Shift mode. The reset ports reach the registers directly in test mode,
  // so they are held inactive for the whole run.
  dfc u_dfc (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .report_clk    (report_clk),
    .report_rst_n  (1'b1),
    .normal_valid  (1'b0),
    .normal_ready  (normal_ready),
    .normal_data   (64'd0),
    .oblique_valid (1'b0),
    .oblique_ready (oblique_ready),
    .oblique_data  (64'd0),
    .result_valid  (result_valid),
    .result_ready  (1'b0),
    .result_data   (result_data),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Chain lengths
  // ----------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int seed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  // Each chain is followed by a queue holding the expected state after the
  // coming rising edge, newest bit first. Every flop starts unknown, so the
  // first known bit at scan_out appears after exactly the chain's length.
  int flush_errors  [CHAINS];
  int random_errors [CHAINS];
  bit finished      [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = (chain == REPORT_CHAIN) ? report_clk : core_clk;

    initial begin
      logic expected [$];
      logic next_bit;
      bit [31:0] random_state;

      #0;
      random_state = 32'(seed) * 32'd2654435761 + 32'(chain) + 1;
      for (int position = 0; position < length[chain]; position++) begin
        expected.push_back(1'bx);
      end

      for (int cycle = 0; cycle < 2 * (longest + MARGIN); cycle++) begin
        if (cycle > 0) begin
          @(negedge clock);
          if (scan_out[chain] !== expected[$]) begin
            if (cycle <= longest + MARGIN) begin
              flush_errors[chain]++;
            end else begin
              random_errors[chain]++;
            end
            if (flush_errors[chain] + random_errors[chain] <= MAX_ERRORS) begin
              $error("scan: chain %0d after %0d shifts: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected[$]);
            end
          end
        end

        // Alternating flush, then a xorshift pattern
        if (cycle < longest + MARGIN) begin
          next_bit = cycle[0];
        end else begin
          random_state ^= random_state << 13;
          random_state ^= random_state >> 17;
          random_state ^= random_state << 5;
          next_bit = random_state[0];
        end
        expected.push_front(next_bit);
        void'(expected.pop_back());
        scan_in[chain] = next_bit;
      end

      finished[chain] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  initial begin
    int failures;

    wait (finished.and() == 1'b1);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s length %5d  flush %s  random %s",
               chain, chain == REPORT_CHAIN ? "report_clk" : "core_clk  ", length[chain],
               flush_errors[chain] ? "FAIL" : "pass", random_errors[chain] ? "FAIL" : "pass");
      if (flush_errors[chain] || random_errors[chain]) begin
        failures++;
      end
    end
    if (failures) begin
      $error("scan: %0d of %0d chains FAIL", failures, CHAINS);
    end else begin
      $display("scan: all %0d chains pass", CHAINS);
    end
    $finish;
  end

  initial begin
    #(1.0e7);
    $fatal(1, "scan: time-out");
  end

endmodule
