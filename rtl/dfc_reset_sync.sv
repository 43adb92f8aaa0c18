// ----------------------------------------------------------------------
// dfc_reset_sync.sv
// Reset synchronizer, both edges on the clock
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

  // Scan testing drives the reset straight from the port
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
