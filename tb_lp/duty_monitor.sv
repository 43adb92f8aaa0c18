// ----------------------------------------------------------------------
// duty_monitor.sv
// SRAM port clock duty under the block testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Counts of one SRAM port, taken at every rising edge of its ungated
// clock. A cycle is closed at the next rising edge, or at the end of the
// run, because the gated clock rises just after the ungated one.
module sram_port_duty #(
  parameter string NAME = "port"
) (
  input logic clock,
  input logic gated_clock,
  input logic chip_select_n,
  input logic active
);

  longint cycles         = 0;
  longint clocked        = 0;
  longint accesses       = 0;
  longint idle_clocked   = 0;
  longint stopped_access = 0;
  longint gated_rises    = 0;

  bit open_cycle   = 1'b0;
  bit access       = 1'b0;
  bit clocked_once = 1'b0;

  function automatic void close_cycle();
    if (!open_cycle)
      return;
    if (clocked_once)
      clocked++;
    if (access)
      accesses++;
    if (clocked_once && !access)
      idle_clocked++;
    if (access && !clocked_once)
      stopped_access++;
    open_cycle = 1'b0;
  endfunction

  // An unknown chip select counts as an access, so it cannot hide one.
  always @(posedge clock) begin
    close_cycle();
    if (active) begin
      cycles++;
      open_cycle   = 1'b1;
      access       = chip_select_n !== 1'b1;
      clocked_once = 1'b0;
    end
  end

  always @(posedge gated_clock)
    if (open_cycle) begin
      clocked_once = 1'b1;
      gated_rises++;
    end

  // Row of the table and the number of findings
  function automatic int verdict(input int handle, input longint allowance);
    int    findings = 0;
    real   duty;
    string line;

    close_cycle();
    duty = cycles == 0 ? 0.0 : 100.0 * real'(clocked) / real'(cycles);
    line = $sformatf("%-28s %10d %10d %10d %8.3f %10d %10d", NAME, cycles, clocked, accesses, duty,
                     idle_clocked, stopped_access);
    $display("%s", line);
    if (handle != 0)
      $fdisplay(handle, "%s", line);

    if (cycles == 0) begin
      findings++;
      $display("DUTY %s: no cycle was counted", NAME);
    end
    if (stopped_access > 0) begin
      findings++;
      $display("DUTY %s: %0d accesses with the clock stopped", NAME, stopped_access);
    end
    if (idle_clocked > allowance) begin
      findings++;
      $display("DUTY %s: %0d cycles clocked without an access, %0d allowed", NAME, idle_clocked, allowance);
    end
    if (gated_rises != clocked) begin
      findings++;
      $display("DUTY %s: %0d gated clock edges in %0d clocked cycles", NAME, gated_rises, clocked);
    end
    return findings;
  endfunction

endmodule

// ======================================================================
// Top: the block testbench with one counter per SRAM port
// ======================================================================

module duty_monitor;

  localparam int PORTS    = 16;
  localparam int MEMORIES = 5;

  dfc_tb u_bench ();

  // Counting starts at the first release of both resets.
  bit active = 1'b0;

  initial begin
    wait (u_bench.core_rst_n === 1'b0 && u_bench.report_rst_n === 1'b0);
    wait (u_bench.core_rst_n === 1'b1 && u_bench.report_rst_n === 1'b1);
    active = 1'b1;
  end

  // ====================================================================
  // Port counters
  // ====================================================================

  sram_port_duty #(.NAME("u_align.u_delay_key port 0")) u_key0 (
    .clock         (u_bench.dut.u_align.u_delay_key.clock0),
    .gated_clock   (u_bench.dut.u_align.u_delay_key.u_macro.clk0),
    .chip_select_n (u_bench.dut.u_align.u_delay_key.u_macro.csb0),
    .active        (active)
  );

  sram_port_duty #(.NAME("u_align.u_delay_key port 1")) u_key1 (
    .clock         (u_bench.dut.u_align.u_delay_key.clock1),
    .gated_clock   (u_bench.dut.u_align.u_delay_key.u_macro.clk1),
    .chip_select_n (u_bench.dut.u_align.u_delay_key.u_macro.csb1),
    .active        (active)
  );

  sram_port_duty #(.NAME("u_align.u_delay_int port 0")) u_int0 (
    .clock         (u_bench.dut.u_align.u_delay_int.clock0),
    .gated_clock   (u_bench.dut.u_align.u_delay_int.u_macro.clk0),
    .chip_select_n (u_bench.dut.u_align.u_delay_int.u_macro.csb0),
    .active        (active)
  );

  sram_port_duty #(.NAME("u_align.u_delay_int port 1")) u_int1 (
    .clock         (u_bench.dut.u_align.u_delay_int.clock1),
    .gated_clock   (u_bench.dut.u_align.u_delay_int.u_macro.clk1),
    .chip_select_n (u_bench.dut.u_align.u_delay_int.u_macro.csb1),
    .active        (active)
  );

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : u_node
    sram_port_duty #(.NAME($sformatf("u_ensemble.u_node[%0d] port 0", memory))) u_port0 (
      .clock         (u_bench.dut.u_ensemble.u_node[memory].u_sram.clock0),
      .gated_clock   (u_bench.dut.u_ensemble.u_node[memory].u_sram.u_macro.clk0),
      .chip_select_n (u_bench.dut.u_ensemble.u_node[memory].u_sram.u_macro.csb0),
      .active        (active)
    );

    sram_port_duty #(.NAME($sformatf("u_ensemble.u_node[%0d] port 1", memory))) u_port1 (
      .clock         (u_bench.dut.u_ensemble.u_node[memory].u_sram.clock1),
      .gated_clock   (u_bench.dut.u_ensemble.u_node[memory].u_sram.u_macro.clk1),
      .chip_select_n (u_bench.dut.u_ensemble.u_node[memory].u_sram.u_macro.csb1),
      .active        (active)
    );
  end

  sram_port_duty #(.NAME("u_egress.u_fifo port 0")) u_fifo0 (
    .clock         (u_bench.dut.u_egress.u_fifo.clock0),
    .gated_clock   (u_bench.dut.u_egress.u_fifo.u_macro.clk0),
    .chip_select_n (u_bench.dut.u_egress.u_fifo.u_macro.csb0),
    .active        (active)
  );

  sram_port_duty #(.NAME("u_egress.u_fifo port 1")) u_fifo1 (
    .clock         (u_bench.dut.u_egress.u_fifo.clock1),
    .gated_clock   (u_bench.dut.u_egress.u_fifo.u_macro.clk1),
    .chip_select_n (u_bench.dut.u_egress.u_fifo.u_macro.csb1),
    .active        (active)
  );

  // ====================================================================
  // Table and verdict
  // ====================================================================

  // The testbench ends the run with $finish, so the table is written in
  // a final block.
  final begin
    longint allowance = 0;
    int     failures  = 0;
    int     handle    = 0;
    string  path;
    string  line;

    void'($value$plusargs("duty_allowance=%d", allowance));
    if ($value$plusargs("duty_report=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) begin
        failures++;
        $display("DUTY cannot write %s", path);
      end
    end

    line = $sformatf("%-28s %10s %10s %10s %8s %10s %10s", "Port", "Cycles", "Clocked", "Accesses",
                     "Duty %", "Idle clk", "Stopped");
    $display("%s", line);
    if (handle != 0)
      $fdisplay(handle, "%s", line);

    failures += u_key0.verdict(handle, allowance);
    failures += u_key1.verdict(handle, allowance);
    failures += u_int0.verdict(handle, allowance);
    failures += u_int1.verdict(handle, allowance);
    failures += u_node[0].u_port0.verdict(handle, allowance);
    failures += u_node[0].u_port1.verdict(handle, allowance);
    failures += u_node[1].u_port0.verdict(handle, allowance);
    failures += u_node[1].u_port1.verdict(handle, allowance);
    failures += u_node[2].u_port0.verdict(handle, allowance);
    failures += u_node[2].u_port1.verdict(handle, allowance);
    failures += u_node[3].u_port0.verdict(handle, allowance);
    failures += u_node[3].u_port1.verdict(handle, allowance);
    failures += u_node[4].u_port0.verdict(handle, allowance);
    failures += u_node[4].u_port1.verdict(handle, allowance);
    failures += u_fifo0.verdict(handle, allowance);
    failures += u_fifo1.verdict(handle, allowance);
    if (handle != 0)
      $fclose(handle);

    if (failures == 0) begin
      $display("DUTY PASS: %0d SRAM ports, clocked cycles without an access within %0d", PORTS, allowance);
    end else begin
      $display("DUTY FAIL: %0d findings", failures);
      $error("SRAM port clock duty failed");
    end
  end

endmodule
