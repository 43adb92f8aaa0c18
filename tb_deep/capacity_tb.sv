// ----------------------------------------------------------------------
// capacity_tb.sv
// Delay-line length measured at the ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module capacity_tb;

  // ====================================================================
  // Run settings
  // ====================================================================

  localparam real CORE_PERIOD_NS   = 12.5;
  localparam real REPORT_PERIOD_NS = 20.0;
  localparam real REPORT_PHASE_NS  = 3.3;
  localparam real RESET_NS         = 200.0;
  localparam int  ENGINES          = 10;

  localparam logic [15:0] TIME_GATE     = 16'd100;
  localparam logic [11:0] POSITION_GATE = 12'd16;
  localparam logic [17:0] AGE_LIMIT     = 18'd131072;

  // Normal events start here and step by one. Oblique events all carry
  // the last normal time plus OBLIQUE_LEAD, beyond the gate of every
  // normal event and far from the age limit.
  localparam int unsigned FIRST_TIME   = 20'd1000;
  localparam int unsigned OBLIQUE_LEAD = 20'd1000;

  // 1,024 entries and the two words of the oblique skid buffer
  int expected = 1026;

  // A stream counts as stopped when its ready has stayed low this long
  int normal_stop_cycles  = 2_000;
  int oblique_stop_cycles = 5_000;

  // Limits that end a stuck run
  int normal_limit  = 4_096;
  int oblique_limit = 8_192;
  int drain_limit   = 200_000;
  int quiet_cycles  = 2_000;

  initial begin
    void'($value$plusargs("expected=%d", expected));
    void'($value$plusargs("watchdog=%d", oblique_stop_cycles));
    void'($value$plusargs("drain_limit=%d", drain_limit));
  end

  // ====================================================================
  // Clocks and ports
  // ====================================================================

  logic core_clk     = 1'b0;
  logic report_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic report_rst_n = 1'b0;

  logic        normal_valid  = 1'b0;
  logic [63:0] normal_data   = '0;
  logic        oblique_valid = 1'b0;
  logic [63:0] oblique_data  = '0;
  logic        result_ready  = 1'b0;
  logic        normal_ready;
  logic        oblique_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic [8:0]  scan_out;

  initial begin
    fork
      forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      begin
        #(REPORT_PHASE_NS);
        forever #(REPORT_PERIOD_NS / 2.0) report_clk = ~report_clk;
      end
    join_none
  end

  dfc #(.ENGINES(ENGINES)) u_dut (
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
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Transfers
  // ====================================================================

  // Taken at the rising edge. Drivers change their ports at the falling
  // edge and read these flags there.
  bit     normal_fire     = 1'b0;
  bit     oblique_fire    = 1'b0;
  int     normal_events   = 0;
  int     packets         = 0;
  int     read_packets    = 0;
  int     oblique_words   = 0;
  longint core_cycles     = 0;
  int     oblique_low_run = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    normal_fire  = normal_valid === 1'b1 && normal_ready === 1'b1;
    oblique_fire = oblique_valid === 1'b1 && oblique_ready === 1'b1;
    if (normal_fire) begin
      if (normal_data[31:30] == 2'b00)
        normal_events++;
      else if (normal_data[31:30] == 2'b01) begin
        packets++;
        if (normal_data[28])
          read_packets++;
      end
    end
    if (oblique_fire)
      oblique_words++;
    oblique_low_run = oblique_ready === 1'b1 ? 0 : oblique_low_run + 1;
  end

  // ====================================================================
  // Result link
  // ====================================================================

  // Classification words are checked in order against the time stamps of
  // the accepted normal events.
  int          classification_words = 0;
  int          readback_words       = 0;
  int          paired_words         = 0;
  int          unknown_words        = 0;
  int          order_errors         = 0;
  int          result_idle          = 0;
  logic [8:0]  expected_times [$];
  logic [31:0] readbacks [$];

  always @(posedge core_clk)
    if (normal_fire && normal_data[31:30] == 2'b00)
      expected_times.push_back(normal_data[52:44]);

  always @(posedge report_clk) begin
    result_idle = result_valid === 1'b1 ? 0 : result_idle + 1;
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      if ($isunknown(result_data)) begin
        unknown_words++;
        if (unknown_words <= 5)
          $display("ERROR %0.3f ns: result word %h has unknown bits", $realtime, result_data);
      end else if (result_data[31]) begin
        readback_words++;
        readbacks.push_back(result_data);
      end else begin
        classification_words++;
        if (result_data[30])
          paired_words++;
        if (expected_times.size() == 0 || result_data[28:20] !== expected_times[0]) begin
          order_errors++;
          if (order_errors <= 5)
            $display("ERROR %0.3f ns: classification word %h out of order", $realtime, result_data);
        end
        if (expected_times.size() > 0)
          void'(expected_times.pop_front());
      end
    end
  end

  // ====================================================================
  // Words
  // ====================================================================

  function automatic logic [63:0] packet_word(input logic [1:0] operation, input logic [11:0] address,
                                              input logic [31:0] data);
    return {data, 2'b01, operation, 16'd0, address};
  endfunction

  function automatic logic [63:0] event_word(input int unsigned time_stamp, input int unsigned position,
                                             input int unsigned index);
    logic [9:0] base = 10'(index * 37);
    return {time_stamp[19:0], position[11:0], 2'b00, base ^ 10'h2a5, base + 10'd211, base ^ 10'h155};
  endfunction

  // Decision nodes take every feature in turn, leaves score across zero
  function automatic logic [31:0] node_word(input int engine, input int node);
    int value;
    if (node < 127)
      value = ((node * 53 + engine * 29) % 301) - 150;
    else
      value = ((node * 71 + engine * 13) % 801) - 400;
    return {12'd0, 1'b0, 3'((node + engine) % 8), 16'(value)};
  endfunction

  // ====================================================================
  // Stream drivers
  // ====================================================================

  // Presents a normal word and waits for its transfer. A word still not
  // taken after the stop limit is left presented, as the sender must
  // hold it, and the task returns 0.
  task automatic send_normal(input logic [63:0] word, input int stop_cycles, output bit taken);
    int waited = 0;
    normal_data  = word;
    normal_valid = 1'b1;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!normal_fire && waited < stop_cycles);
    taken = normal_fire;
    if (taken)
      normal_valid = 1'b0;
  endtask

  task automatic configure(input int register, input logic [31:0] value);
    bit taken;
    send_normal(packet_word(2'b00, 12'(register), value), normal_stop_cycles, taken);
    if (!taken)
      fail_run("the normal stream stopped during the configuration");
  endtask

  task automatic read_register(input int register);
    bit taken;
    send_normal(packet_word(2'b01, 12'(register), 32'd0), normal_stop_cycles, taken);
    if (!taken)
      fail_run("the normal stream stopped during the configuration");
  endtask

  // ====================================================================
  // Verdict
  // ====================================================================

  int failures = 0;

  task automatic fail_run(input string reason);
    $display("CAPACITY FAIL %s", reason);
    $error("capacity bench failed");
    $finish;
  endtask

  function automatic string register_line();
    string line = "";
    foreach (readbacks[i])
      line = {line, $sformatf("%s index %0d reads %0d (0x%h)", i == 0 ? "" : ",", readbacks[i][23:20],
                              readbacks[i][19:0], readbacks[i][19:0])};
    return line;
  endfunction

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    bit          taken;
    int unsigned normal_time;
    int unsigned oblique_time;
    longint      fill_start;
    longint      drain_start;
    int          measured;

    // reset of both domains, then the registers and node tables through
    // the normal stream with the result link stalled
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    report_rst_n = 1'b1;

    configure(0, 32'(TIME_GATE));
    configure(1, 32'(POSITION_GATE));
    configure(2, 32'd0);
    configure(3, 32'(AGE_LIMIT));
    configure(4, 32'd0);
    for (int engine = 0; engine < ENGINES; engine++)
      for (int node = 0; node < 256; node++) begin
        send_normal(packet_word(2'b10, {4'(engine), 8'(node)}, node_word(engine, node)), normal_stop_cycles,
                    taken);
        if (!taken)
          fail_run("the normal stream stopped during the table load");
      end
    read_register(6);
    read_register(8);
    $display("capacity: configured at %0d ns, %0d packets", longint'($realtime), packets);

    // Normal events until the stream stops. The FIFO and the credit count
    // then hold the pipeline, so the oldest unscanned event waits in the
    // block and the delay line may not force a release.
    normal_time = FIRST_TIME;
    do begin
      send_normal(event_word(normal_time, 2048, normal_events), normal_stop_cycles, taken);
      if (taken)
        normal_time++;
    end while (taken && normal_events < normal_limit);
    if (taken)
      fail_run($sformatf("the normal stream took %0d events with the result link stalled", normal_events));
    $display("capacity: normal stream stopped after %0d events, the word with time %0d held at %0d ns",
             normal_events, normal_time, longint'($realtime));

    // Oblique events, one offered in every cycle, until oblique_ready has
    // stayed low for the watchdog
    oblique_time = (normal_time + OBLIQUE_LEAD) % (1 << 20);
    fill_start   = core_cycles;
    oblique_data  = event_word(oblique_time, 0, 0);
    oblique_valid = 1'b1;
    while (oblique_low_run < oblique_stop_cycles && oblique_words < oblique_limit) begin
      @(negedge core_clk);
      if (oblique_fire)
        oblique_data = event_word(oblique_time, oblique_words % 4096, oblique_words);
    end
    measured = oblique_words;
    $display("capacity: oblique stream stopped after %0d words in %0d cycles, oblique_ready low for %0d cycles, normal_ready %b",
             measured, core_cycles - fill_start - oblique_low_run, oblique_low_run, normal_ready);

    if (measured == expected)
      $display("CAPACITY PASS %0d oblique words accepted", measured);
    else begin
      failures++;
      $display("CAPACITY FAIL %0d oblique words accepted, %0d expected", measured, expected);
    end

    // Drain with the link open. Every accepted normal event must give one
    // classification word, unpaired because no oblique event lies within
    // a gate. Once no normal word waits, the full delay line releases its
    // head regardless of time, so the held oblique word is taken too.
    @(negedge report_clk);
    result_ready = 1'b1;
    drain_start  = core_cycles;
    while ((normal_valid || oblique_valid || result_idle < quiet_cycles) && core_cycles - drain_start < drain_limit) begin
      @(negedge core_clk);
      if (normal_fire)
        normal_valid = 1'b0;
      if (oblique_fire)
        oblique_valid = 1'b0;
    end

    $display("capacity: drain of %0d cycles, %0d normal events, %0d classification words (%0d paired), %0d readback words, %0d unknown",
             core_cycles - drain_start, normal_events, classification_words, paired_words, readback_words,
             unknown_words);
    $display("capacity: register%s", register_line());

    if (normal_valid || oblique_valid || result_idle < quiet_cycles) begin
      failures++;
      $display("DRAIN FAIL the block did not drain in %0d cycles: normal word %s, oblique word %s, result link %s",
               drain_limit, normal_valid ? "still held" : "taken", oblique_valid ? "still held" : "taken",
               result_idle < quiet_cycles ? "still busy" : "quiet");
    end else if (classification_words != normal_events || readback_words != read_packets || unknown_words != 0
                 || order_errors != 0 || paired_words != 0) begin
      failures++;
      $display("DRAIN FAIL %0d classification words for %0d normal events, %0d readback words for %0d reads, %0d unknown, %0d out of order, %0d paired",
               classification_words, normal_events, readback_words, read_packets, unknown_words, order_errors,
               paired_words);
    end else
      $display("DRAIN PASS %0d classification words for %0d normal events, %0d readback words, oblique stream resumed",
               classification_words, normal_events, readback_words);

    if (failures > 0)
      $error("capacity bench failed");
    $finish;
  end

endmodule
