// ----------------------------------------------------------------------
// dfc_reset_sync.sv
// Reset synchronizer with a scan bypass cell
// ----------------------------------------------------------------------

module dfc_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // Assertion is synchronized as well as release, so the reset seen by the
  // registers and SRAM enables changes only just after a clock edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clock) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // Scan testing drives the reset straight from the port. The bypass is a
  // library multiplexer, so that synthesis cannot fold it into the logic
  // behind it, where the asynchronous port would reach an SRAM clock gate's
  // enable past the test-mode select in functional mode.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
