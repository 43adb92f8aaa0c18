// ----------------------------------------------------------------------
// dfc_stream_monitor.sv
// Valid/ready protocol and reset checks of one port
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dfc_stream_monitor #(
  parameter string NAME         = "stream",
  parameter int    WIDTH        = 64,
  parameter bit    VALID_OUTPUT = 1'b0,
  parameter bit    READY_OUTPUT = 1'b1
) (
  input logic             clock,
  input logic             reset_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data,
  output int              misses
);

  // The synchronizer needs up to three edges to assert, and the output
  // register one more, so outputs are judged from the fourth edge of reset.
  localparam int SETTLE_EDGES = 4;

  int             reset_edges = 0;
  bit             armed       = 1'b0;
  bit             reset_seen  = 1'b0;
  bit             pending     = 1'b0;
  logic [WIDTH-1:0] held_data;

  initial misses = 0;

  always @(negedge reset_n) reset_seen = 1'b1;

  task automatic miss(input string text);
    misses++;
    if (misses <= 20)
      $display("MISS %0.1f ns %s: %s", $realtime, NAME, text);
  endtask

  always @(posedge clock) begin
    if (reset_n !== 1'b1)
      reset_edges++;
    else
      reset_edges = 0;

    if (reset_edges >= SETTLE_EDGES)
      armed = 1'b1;

    // outputs known after the first reset
    if (armed) begin
      if (VALID_OUTPUT && $isunknown(valid))
        miss("valid is unknown");
      if (READY_OUTPUT && $isunknown(ready))
        miss("ready is unknown");
      if (VALID_OUTPUT && valid === 1'b1 && $isunknown(data))
        miss($sformatf("data is unknown while valid (%h)", data));
    end

    // quiet during reset
    if (reset_edges >= SETTLE_EDGES) begin
      if (VALID_OUTPUT && valid !== 1'b0)
        miss("valid is not low during reset");
      if (READY_OUTPUT && ready !== 1'b0)
        miss("ready is not low during reset");
    end

    // hold until transfer
    if (pending && !reset_seen && reset_n === 1'b1) begin
      if (valid !== 1'b1)
        miss("valid fell before its word was taken");
      else if (data !== held_data)
        miss($sformatf("data changed from %h to %h while waiting for ready", held_data, data));
    end

    pending    = valid === 1'b1 && ready !== 1'b1;
    held_data  = data;
    reset_seen = reset_n !== 1'b1;
  end

endmodule
