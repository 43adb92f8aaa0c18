// ----------------------------------------------------------------------
// sram_port_clock.sv
// SRAM port clock checks through resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// One SRAM port of the revision, judged once for every rising edge of its
// ungated clock. Chip select, reset and mode are taken as they stand at
// that edge, which is what the gate's latch and the macro act on. The
// gated clock rises in the same time step, so the cycle is judged at the
// falling edge, after every process of the rising edge has run.
//
// An unknown chip select counts as an access and an unknown reset as a
// reset, so neither can hide a finding. Checking starts at the first edge
// that finds the port's reset low, which is when the power-on reset has
// passed its synchronizer.
module sram_port_clock #(
  parameter string NAME   = "port",
  parameter int    KINDS  = 3,
  parameter int    WINDOW = 8,
  parameter int    LISTED = 5
) (
  input  logic   clock,
  input  logic   gated_clock,
  input  logic   chip_select_n,
  input  logic   reset_n,
  input  logic   functional,
  input  int     reset_kind,
  output longint cycles,
  output int     findings,
  output string  first_finding,
  output int     releases [KINDS],
  output int     first_accesses [KINDS],
  output int     window_accesses [KINDS],
  output int     earliest_access [KINDS]
);

  initial begin
    cycles          = 0;
    findings        = 0;
    first_finding   = "";
    releases        = '{default: 0};
    first_accesses  = '{default: 0};
    window_accesses = '{default: 0};
    earliest_access = '{default: 0};
  end

  // ====================================================================
  // Rising edge of the ungated clock
  // ====================================================================

  bit      armed        = 1'b0;
  bit      open_cycle   = 1'b0;
  bit      access       = 1'b0;
  bit      in_reset     = 1'b0;
  bit      checked      = 1'b0;
  realtime opened_ns    = 0.0;

  // Cycles since the port's reset released: 0 in reset, 1 in the first
  // cycle whose edge finds the reset high, -1 once past the window.
  int cycle_after_release = -1;
  int release_kind        = -1;

  always @(posedge clock) begin
    if (!armed && reset_n === 1'b0)
      armed = 1'b1;

    if (armed) begin
      open_cycle = 1'b1;
      opened_ns  = $realtime;
      access     = chip_select_n !== 1'b1;
      in_reset   = reset_n !== 1'b1;
      checked    = functional === 1'b1;

      if (in_reset) begin
        cycle_after_release = 0;
      end else if (cycle_after_release >= 0) begin
        cycle_after_release++;
        if (cycle_after_release == 1) begin
          release_kind = reset_kind;
          if (release_kind >= 0 && release_kind < KINDS)
            releases[release_kind]++;
        end
        if (access && release_kind >= 0 && release_kind < KINDS) begin
          if (cycle_after_release == 1)
            first_accesses[release_kind]++;
          window_accesses[release_kind]++;
          if (earliest_access[release_kind] == 0 || cycle_after_release < earliest_access[release_kind])
            earliest_access[release_kind] = cycle_after_release;
        end
        if (cycle_after_release >= WINDOW)
          cycle_after_release = -1;
      end
    end
  end

  // ====================================================================
  // Gated clock edges
  // ====================================================================

  // The gated clock can rise only while the ungated clock is high, so the
  // edges counted from one falling edge to the next belong to one cycle.
  // A change from 0 to unknown counts as an edge.
  longint gated_rises  = 0;
  longint rises_before = 0;

  always @(posedge gated_clock)
    gated_rises++;

  // ====================================================================
  // Judgement at the falling edge
  // ====================================================================

  function automatic void report_finding(input string reason);
    findings++;
    if (findings == 1)
      first_finding = $sformatf("at %0.3f ns %s", opened_ns, reason);
    if (findings <= LISTED)
      $display("MISS %0.3f ns sram clock: %s: %s", opened_ns, NAME, reason);
  endfunction

  always @(negedge clock) begin
    longint rises;
    rises        = gated_rises - rises_before;
    rises_before = gated_rises;

    if (open_cycle && checked) begin
      cycles++;
      if (in_reset && rises > 0)
        report_finding("clock rose with its reset low");
      if (in_reset && access)
        report_finding("selected with its reset low");
      if (!in_reset && rises > 0 && !access)
        report_finding("clocked without an access");
      if (!in_reset && rises == 0 && access)
        report_finding("access with the clock stopped");
      if (rises > 1)
        report_finding($sformatf("clock rose %0d times in one cycle", rises));
    end
    open_cycle = 1'b0;
  end

endmodule
