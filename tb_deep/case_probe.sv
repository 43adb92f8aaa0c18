// ----------------------------------------------------------------------
// case_probe.sv
// Delay line bank activity counted inside the case bench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the testbench top, so every name below is reached from there.
// The counts read the derivative's alignment unit, whose names a netlist
// or the frozen RTL lacks, so those runs define CASE_PORTS_ONLY and keep
// only the lines taken at the ports.
module deep_case_probe;

  localparam int ENTRIES = 1024;
  localparam int BANK    = 512;

  // ====================================================================
  // Resets and the first access after each
  // ====================================================================

  longint core_cycles    = 0;
  longint report_cycles  = 0;
  longint core_release   = -1;
  longint report_release = -1;
  int     core_resets    = 0;
  int     report_resets  = 0;

  function automatic string reset_kind(input bit core);
    if (core)
      return dfc_tb.report_rst_n === 1'b0 ? "both" : "core alone";
    return dfc_tb.core_rst_n === 1'b0 ? "both" : "report alone";
  endfunction

  // power-on reset aside
  always @(negedge dfc_tb.core_rst_n)
    if ($realtime > 1.0) begin
      if (core_release >= 0)
        $display("PROBE no transfer between two core resets");
      core_release = -1;
      core_resets++;
      $display("PROBE reset %s at %0.1f ns: %s", reset_kind(1'b1), $realtime, line_state());
    end

  always @(negedge dfc_tb.report_rst_n)
    if ($realtime > 1.0 && dfc_tb.core_rst_n === 1'b1) begin
      if (report_release >= 0)
        $display("PROBE no result transfer between two report resets");
      report_release = -1;
      report_resets++;
      $display("PROBE reset %s at %0.1f ns: %s", reset_kind(1'b0), $realtime, line_state());
    end

  always @(posedge dfc_tb.core_rst_n)
    if (core_resets > 0)
      core_release = core_cycles;

  always @(posedge dfc_tb.report_rst_n)
    if (report_resets > 0 && dfc_tb.core_rst_n === 1'b1)
      report_release = report_cycles;

  // Cycle 1 is the first rising edge after the reset port rises
  always @(posedge dfc_tb.core_clk) begin
    core_cycles++;
    if (core_release >= 0 && ((dfc_tb.normal_valid === 1'b1 && dfc_tb.normal_ready === 1'b1)
                              || (dfc_tb.oblique_valid === 1'b1 && dfc_tb.oblique_ready === 1'b1))) begin
      $display("PROBE first transfer after the core reset in core_clk cycle %0d",
               core_cycles - core_release);
      core_release = -1;
    end
  end

  always @(posedge dfc_tb.report_clk) begin
    report_cycles++;
    if (report_release >= 0 && dfc_tb.result_valid === 1'b1 && dfc_tb.result_ready === 1'b1) begin
      $display("PROBE first result transfer after the report reset in report_clk cycle %0d",
               report_cycles - report_release);
      report_release = -1;
    end
  end

`ifndef CASE_PORTS_ONLY

  // ====================================================================
  // Alignment unit, as the next rising edge takes it
  // ====================================================================

  wire        core_reset_n  = dut.u_align.reset_n;
  wire        write         = dut.u_align.write_pending;
  wire [9:0]  write_entry   = dut.u_align.write_pointer[9:0];
  wire        fetch         = dut.u_align.fetch;
  wire [9:0]  fetch_entry   = dut.u_align.fetch_pointer[9:0];
  wire        release_taken = dut.u_align.release_valid & dut.u_align.release_ready;
  wire        forced        = release_taken & dut.u_align.full & ~dut.u_align.in_reach;
  wire        head_taken    = dut.u_align.pop;
  wire [9:0]  head_entry    = dut.u_align.head_pointer[9:0];
  wire        payload       = dut.u_align.payload_read;
  wire [9:0]  payload_entry = dut.u_align.payload_address;
  wire [10:0] taken         = dut.u_align.occupancy;
  wire [10:0] in_line       = dut.u_align.write_pointer - dut.u_align.head_pointer;

  // Delay line entries by bank, from the head up to the write pointer
  function automatic string line_state();
    int held  = int'(in_line);
    int upper = 0;
    for (int k = 0; k < held; k++)
      if (((int'(head_entry) + k) % ENTRIES) >= BANK)
        upper++;
    return $sformatf("%0d entries taken, delay line %0d in bank 0 and %0d in bank 1",
                     taken, held - upper, upper);
  endfunction

  // ====================================================================
  // Counts
  // ====================================================================

  int peak_taken   = 0;
  int peak_in_line = 0;

  // index 0: entry 511 to 512, index 1: entry 1023 to 0
  int write_crossings   [2];
  int fetch_crossings   [2];
  int head_crossings    [2];
  int last_write        = -1;
  int last_fetch        = -1;
  int last_head         = -1;

  int payload_reads     = 0;
  int payload_by_bank   [2];
  int payload_not_head  = 0;
  int payload_not_write = 0;

  // same cycle, indexed by {write bank, release or fetch bank, payload bank}
  int release_triples [8];
  int fetch_triples   [8];
  int write_release   = 0;
  int write_payload   = 0;
  int release_payload = 0;

  int forced_releases = 0;
  int forced_in_line  = -1;
  int forced_taken    = -1;

  function automatic int crossing(input int last, input int entry);
    if (last == BANK - 1 && entry == BANK)
      return 0;
    if (last == ENTRIES - 1 && entry == 0)
      return 1;
    return -1;
  endfunction

  always @(negedge core_reset_n) begin
    last_write = -1;
    last_fetch = -1;
    last_head  = -1;
  end

  always @(posedge dfc_tb.core_clk) begin
    if (core_reset_n === 1'b1) begin
      if (int'(taken) > peak_taken)
        peak_taken = int'(taken);
      if (int'(in_line) > peak_in_line)
        peak_in_line = int'(in_line);

      if (write) begin
        if (crossing(last_write, int'(write_entry)) >= 0)
          write_crossings[crossing(last_write, int'(write_entry))]++;
        last_write = int'(write_entry);
      end
      if (fetch) begin
        if (crossing(last_fetch, int'(fetch_entry)) >= 0)
          fetch_crossings[crossing(last_fetch, int'(fetch_entry))]++;
        last_fetch = int'(fetch_entry);
      end
      if (head_taken) begin
        if (crossing(last_head, int'(head_entry)) >= 0)
          head_crossings[crossing(last_head, int'(head_entry))]++;
        last_head = int'(head_entry);
      end

      if (payload) begin
        payload_reads++;
        payload_by_bank[payload_entry[9]]++;
        if (payload_entry[9] != head_entry[9])
          payload_not_head++;
        if (payload_entry[9] != write_entry[9])
          payload_not_write++;
      end

      if (forced) begin
        if (forced_releases == 0) begin
          forced_in_line = int'(in_line);
          forced_taken   = int'(taken);
        end
        forced_releases++;
      end

      write_release   += int'(write && release_taken);
      write_payload   += int'(write && payload);
      release_payload += int'(release_taken && payload);
      if (write && release_taken && payload)
        release_triples[{write_entry[9], head_entry[9], payload_entry[9]}]++;
      if (write && fetch && payload)
        fetch_triples[{write_entry[9], fetch_entry[9], payload_entry[9]}]++;
    end
  end

  // Cycles whose three accesses are not all in one bank
  function automatic int mixed(input int triples [8]);
    return triples[1] + triples[2] + triples[3] + triples[4] + triples[5] + triples[6];
  endfunction

  function automatic string by_bank(input int triples [8]);
    string text = "";
    for (int k = 0; k < 8; k++)
      text = {text, $sformatf(" %0d%0d%0d:%0d", k >> 2, (k >> 1) & 1, k & 1, triples[k])};
    return text;
  endfunction

  final begin
    $display("PROBE entries: peak taken %0d, peak in the delay line %0d", peak_taken, peak_in_line);
    $display("PROBE crossings 511-512: write %0d, key fetch %0d, head %0d",
             write_crossings[0], fetch_crossings[0], head_crossings[0]);
    $display("PROBE crossings 1023-0: write %0d, key fetch %0d, head %0d",
             write_crossings[1], fetch_crossings[1], head_crossings[1]);
    $display("PROBE payload reads: %0d, bank 0 %0d, bank 1 %0d, other bank than the head %0d, other bank than the write pointer %0d",
             payload_reads, payload_by_bank[0], payload_by_bank[1], payload_not_head, payload_not_write);
    $display("PROBE forced releases: %0d, the first with %0d entries taken and %0d in the delay line",
             forced_releases, forced_taken, forced_in_line);
    $display("PROBE same cycle pairs: write and release %0d, write and payload read %0d, release and payload read %0d",
             write_release, write_payload, release_payload);
    $display("PROBE same cycle release, write and payload read: %0d in more than one bank (write, release, payload banks:%s)",
             mixed(release_triples), by_bank(release_triples));
    $display("PROBE same cycle key fetch, write and payload read: %0d in more than one bank (write, fetch, payload banks:%s)",
             mixed(fetch_triples), by_bank(fetch_triples));
  end

`else

  function automatic string line_state();
    return "netlist run, delay line not probed";
  endfunction

`endif

  final
    $display("PROBE simulated %0.3f us", $realtime / 1000.0);

endmodule

bind dfc_tb deep_case_probe u_case_probe ();
