// ----------------------------------------------------------------------
// duty_monitor_deep.sv
// SRAM port clock duty of the derivative under the block testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The port counter is sram_port_duty of the revision's duty monitor, whose
// table has 28 characters for a name, so the delay-line ports are named
// from their bank (u_bank[b] stands for u_align.u_bank[b]). Ports are
// listed as in the lock-step bench: the key and payload macros of bank 0,
// then of bank 1, the node macros and the FIFO.
module duty_monitor_deep;

  localparam int BANKS    = 2;
  localparam int MEMORIES = 5;
  localparam int PORTS    = 2 * (2 * BANKS + MEMORIES + 1);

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

  `define DUTY_PORT(INSTANCE, LABEL, WRAPPER, PORT) \
    sram_port_duty #(.NAME(LABEL)) INSTANCE ( \
      .clock         (WRAPPER.clock``PORT), \
      .gated_clock   (WRAPPER.u_macro.clk``PORT), \
      .chip_select_n (WRAPPER.u_macro.csb``PORT), \
      .active        (active) \
    );

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    `DUTY_PORT(u_key0, $sformatf("u_bank[%0d].u_delay_key port 0", bank),
               u_bench.dut.u_align.u_bank[bank].u_delay_key, 0)
    `DUTY_PORT(u_key1, $sformatf("u_bank[%0d].u_delay_key port 1", bank),
               u_bench.dut.u_align.u_bank[bank].u_delay_key, 1)
    `DUTY_PORT(u_int0, $sformatf("u_bank[%0d].u_delay_int port 0", bank),
               u_bench.dut.u_align.u_bank[bank].u_delay_int, 0)
    `DUTY_PORT(u_int1, $sformatf("u_bank[%0d].u_delay_int port 1", bank),
               u_bench.dut.u_align.u_bank[bank].u_delay_int, 1)
  end

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : u_node
    `DUTY_PORT(u_port0, $sformatf("u_ensemble.u_node[%0d] port 0", memory),
               u_bench.dut.u_ensemble.u_node[memory].u_sram, 0)
    `DUTY_PORT(u_port1, $sformatf("u_ensemble.u_node[%0d] port 1", memory),
               u_bench.dut.u_ensemble.u_node[memory].u_sram, 1)
  end

  `DUTY_PORT(u_fifo0, "u_egress.u_fifo port 0", u_bench.dut.u_egress.u_fifo, 0)
  `DUTY_PORT(u_fifo1, "u_egress.u_fifo port 1", u_bench.dut.u_egress.u_fifo, 1)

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

    failures += u_bank[0].u_key0.verdict(handle, allowance);
    failures += u_bank[0].u_key1.verdict(handle, allowance);
    failures += u_bank[0].u_int0.verdict(handle, allowance);
    failures += u_bank[0].u_int1.verdict(handle, allowance);
    failures += u_bank[1].u_key0.verdict(handle, allowance);
    failures += u_bank[1].u_key1.verdict(handle, allowance);
    failures += u_bank[1].u_int0.verdict(handle, allowance);
    failures += u_bank[1].u_int1.verdict(handle, allowance);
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
