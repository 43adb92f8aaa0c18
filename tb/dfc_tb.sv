// ----------------------------------------------------------------------
// dfc_tb.sv
// Self-checking top-level testbench of dfc
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dfc_tb;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  localparam real REPORT_PERIOD_NS = 20.0;
  localparam real RESET_NS         = 160.0;

  real  core_period_ns = 12.5;
  logic core_clk       = 1'b0;
  logic report_clk     = 1'b0;
  logic core_rst_n     = 1'b0;
  logic report_rst_n   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The report clock starts off the core clock's grid so that the two
  // clocks meet at every relative phase.
  initial begin
    #3.3;
    forever #(REPORT_PERIOD_NS / 2.0) report_clk = ~report_clk;
  end

  logic        normal_valid  = 1'b0;
  logic        normal_ready;
  logic [63:0] normal_data   = '0;
  logic        oblique_valid = 1'b0;
  logic        oblique_ready;
  logic [63:0] oblique_data  = '0;
  logic        result_valid;
  logic        result_ready  = 1'b0;
  logic [31:0] result_data;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [8:0]  scan_in       = '0;
  logic [8:0]  scan_out;

  dfc dut (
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Port monitors
  // ====================================================================

  int normal_misses;
  int oblique_misses;
  int result_misses;

  dfc_stream_monitor #(.NAME("normal"), .WIDTH(64)) u_normal_monitor (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .valid   (normal_valid),
    .ready   (normal_ready),
    .data    (normal_data),
    .misses  (normal_misses)
  );

  dfc_stream_monitor #(.NAME("oblique"), .WIDTH(64)) u_oblique_monitor (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .valid   (oblique_valid),
    .ready   (oblique_ready),
    .data    (oblique_data),
    .misses  (oblique_misses)
  );

  dfc_stream_monitor #(.NAME("result"), .WIDTH(32), .VALID_OUTPUT(1'b1), .READY_OUTPUT(1'b0)) u_result_monitor (
    .clock   (report_clk),
    .reset_n (report_rst_n),
    .valid   (result_valid),
    .ready   (result_ready),
    .data    (result_data),
    .misses  (result_misses)
  );

  // ====================================================================
  // Run bookkeeping
  // ====================================================================

  string  test_name        = "";
  int     misses           = 0;
  bit     finished         = 1'b0;
  real    last_transfer_ns = 0.0;
  longint core_cycle       = 0;
  longint report_cycle     = 0;

  always @(posedge core_clk) core_cycle++;

  // Only the first misses are listed, but a closing one always is.
  task automatic miss(input string text, input bit closing = 1'b0);
    misses++;
    if (misses <= 20 || closing)
      $display("MISS %0.1f ns %s: %s", $realtime, test_name, text);
  endtask

  function automatic int total_misses();
    return misses + normal_misses + oblique_misses + result_misses;
  endfunction

  // ====================================================================
  // Case files
  // ====================================================================

  localparam int LINES = 1 << 16;

  logic [127:0] normal_lines0   [LINES];
  logic [127:0] normal_lines1   [LINES];
  logic [95:0]  oblique_lines0  [LINES];
  logic [95:0]  oblique_lines1  [LINES];
  logic [31:0]  expected_words0 [LINES];
  logic [31:0]  expected_words1 [LINES];
  logic [31:0]  counts0         [3];
  logic [31:0]  counts1         [3];

  int normal_count   [2];
  int oblique_count  [2];
  int expected_count [2];
  int event_count    [2];

  function automatic logic [127:0] normal_line(input int phase, input int index);
    return phase == 0 ? normal_lines0[index] : normal_lines1[index];
  endfunction

  function automatic logic [95:0] oblique_line(input int phase, input int index);
    return phase == 0 ? oblique_lines0[index] : oblique_lines1[index];
  endfunction

  function automatic logic [31:0] expected_word(input int phase, input int index);
    return phase == 0 ? expected_words0[index] : expected_words1[index];
  endfunction

  function automatic bit is_event(input logic [63:0] word);
    return word[31:30] == 2'b00;
  endfunction

  function automatic bit is_table_write(input logic [63:0] word);
    return word[31:30] == 2'b01 && word[29:28] == 2'b10;
  endfunction

  // A missing file fails the run here, because the loader would leave the
  // arrays unknown and the run could pass on nothing.
  function automatic int data_lines(input string path);
    int    handle;
    int    lines = 0;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(text, handle) > 0)
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_phase(input int phase);
    string folder = {"tests/cases/", test_name, "/"};
    string suffix = phase == 0 ? "" : "1";
    string names [4];

    names[0] = {folder, "counts",   suffix, ".hex"};
    names[1] = {folder, "normal",   suffix, ".hex"};
    names[2] = {folder, "oblique",  suffix, ".hex"};
    names[3] = {folder, "expected", suffix, ".hex"};
    foreach (names[k])
      if (data_lines(names[k]) < 0) begin
        miss({"cannot read ", names[k]});
        end_run();
      end

    if (phase == 0) begin
      $readmemh(names[0], counts0);
      normal_count[0]   = counts0[0];
      oblique_count[0]  = counts0[1];
      expected_count[0] = counts0[2];
    end else begin
      $readmemh(names[0], counts1);
      normal_count[1]   = counts1[0];
      oblique_count[1]  = counts1[1];
      expected_count[1] = counts1[2];
    end

    if (normal_count[phase] > LINES || oblique_count[phase] > LINES || expected_count[phase] > LINES) begin
      miss($sformatf("%s holds more than %0d lines", names[0], LINES));
      end_run();
    end
    if (data_lines(names[1]) != normal_count[phase] || data_lines(names[2]) != oblique_count[phase]
        || data_lines(names[3]) != expected_count[phase]) begin
      miss($sformatf("the line counts of case %s phase %0d differ from %s", test_name, phase, names[0]));
      end_run();
    end

    if (phase == 0) begin
      if (normal_count[0] > 0)   $readmemh(names[1], normal_lines0, 0, normal_count[0] - 1);
      if (oblique_count[0] > 0)  $readmemh(names[2], oblique_lines0, 0, oblique_count[0] - 1);
      if (expected_count[0] > 0) $readmemh(names[3], expected_words0, 0, expected_count[0] - 1);
    end else begin
      if (normal_count[1] > 0)   $readmemh(names[1], normal_lines1, 0, normal_count[1] - 1);
      if (oblique_count[1] > 0)  $readmemh(names[2], oblique_lines1, 0, oblique_count[1] - 1);
      if (expected_count[1] > 0) $readmemh(names[3], expected_words1, 0, expected_count[1] - 1);
    end

    event_count[phase] = 0;
    for (int i = 0; i < normal_count[phase]; i++) begin
      logic [127:0] line = normal_line(phase, i);
      if ($isunknown(line)) begin
        miss($sformatf("%s line %0d is not hex", names[1], i + 1));
        end_run();
      end
      if (is_event(line[63:0]))
        event_count[phase]++;
    end
    for (int i = 0; i < oblique_count[phase]; i++)
      if ($isunknown(oblique_line(phase, i))) begin
        miss($sformatf("%s line %0d is not hex", names[2], i + 1));
        end_run();
      end
    for (int i = 0; i < expected_count[phase]; i++)
      if ($isunknown(expected_word(phase, i))) begin
        miss($sformatf("%s line %0d is not hex", names[3], i + 1));
        end_run();
      end

    $display("case %s phase %0d: %0d normal words (%0d events), %0d oblique words, %0d results",
             test_name, phase, normal_count[phase], event_count[phase], oblique_count[phase],
             expected_count[phase]);
  endtask

  // ====================================================================
  // Result checker
  // ====================================================================

  // Words are matched against a list of segments, each the expected words
  // of one phase. A reset turns the segment in progress into a loose one,
  // of which any in-order subsequence may arrive. Only the last segment is
  // exact. The loose state keeps the earliest match, which can reach every
  // later segment, and the exact tail keeps every position it may be at.
  int segments [$];
  bit tail_active   = 1'b0;
  int tail_states [$];
  bit loose_alive   = 1'b0;
  int loose_segment = 0;
  int loose_index   = 0;
  int received      = 0;
  int checker_dead  = 0;

  task automatic begin_tail(input int phase, input bit from_start);
    segments.push_back(phase);
    tail_active = 1'b1;
    tail_states.delete();
    if (from_start)
      tail_states.push_back(0);
  endtask

  task automatic loosen();
    if (!tail_active)
      return;
    if (!loose_alive && tail_states.size() > 0) begin
      int lowest [$] = tail_states.min();
      loose_alive   = 1'b1;
      loose_segment = segments.size() - 1;
      loose_index   = lowest[0];
    end
    tail_active = 1'b0;
    tail_states.delete();
  endtask

  function automatic bit tail_complete();
    int phase;
    if (!tail_active)
      return 1'b0;
    phase = segments[segments.size() - 1];
    if (expected_count[phase] == 0)
      return loose_alive || tail_states.size() > 0;
    foreach (tail_states[k])
      if (tail_states[k] == expected_count[phase])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_result(input logic [31:0] word);
    int  next_states [$];
    int  tail_phase;
    int  last_loose;
    int  guess_phase = -1;
    int  guess_index = 0;
    bit  found;

    received++;
    last_transfer_ns = $realtime;

    // exact tail
    if (tail_active) begin
      tail_phase = segments[segments.size() - 1];
      foreach (tail_states[k]) begin
        if (tail_states[k] < expected_count[tail_phase]) begin
          if (guess_phase < 0) begin
            guess_phase = tail_phase;
            guess_index = tail_states[k];
          end
          if (expected_word(tail_phase, tail_states[k]) == word)
            next_states.push_back(tail_states[k] + 1);
        end
      end
      if (loose_alive && expected_count[tail_phase] > 0 && expected_word(tail_phase, 0) == word)
        next_states.push_back(1);
    end

    // loose segments
    if (loose_alive) begin
      last_loose = tail_active ? segments.size() - 2 : segments.size() - 1;
      found = 1'b0;
      for (int s = loose_segment; s <= last_loose && !found; s++) begin
        for (int i = (s == loose_segment) ? loose_index : 0; i < expected_count[segments[s]]; i++) begin
          if (expected_word(segments[s], i) == word) begin
            loose_segment = s;
            loose_index   = i + 1;
            found         = 1'b1;
            break;
          end
        end
      end
      loose_alive = found;
    end

    tail_states = next_states.unique();

    if (!loose_alive && tail_states.size() == 0 && checker_dead == 0) begin
      if (guess_phase >= 0) begin
        miss($sformatf("result word %0d is %h, expected %h (phase %0d word %0d)",
                       received, word, expected_word(guess_phase, guess_index), guess_phase,
                       guess_index + 1));
        // Continue by position, so that later misses are listed too.
        tail_states.push_back(guess_index + 1);
      end else begin
        miss($sformatf("result word %0d is %h, which no expected word matches in order", received, word));
        checker_dead = 1;
      end
    end
  endtask

  // The link is judged only once the report reset has first been released.
  // Before that the block may still run from its power-up state, since the
  // synchronized reset takes up to three edges to assert.
  bit link_judged = 1'b0;

  always @(posedge report_rst_n)
    link_judged = 1'b1;

  always @(posedge report_clk)
    if (link_judged && result_valid === 1'b1 && result_ready === 1'b1)
      take_result(result_data);

  // ====================================================================
  // Stream drivers
  // ====================================================================

  // Transfers are judged by an always block at the rising edge, which
  // sees the values that the block sampled. The drivers change their
  // ports at the falling edge, away from that race, because simulators
  // differ in when a waiting task resumes after a clock edge.
  bit normal_fire   = 1'b0;
  bit oblique_fire  = 1'b0;
  int oblique_total = 0;

  always @(posedge core_clk) begin
    normal_fire  = normal_valid === 1'b1 && normal_ready === 1'b1;
    oblique_fire = oblique_valid === 1'b1 && oblique_ready === 1'b1;
    if (oblique_fire)
      oblique_total++;
  end

  // A reset that ends a traffic run bumps traffic_id. A driver that finds
  // the number changed returns at once and leaves its port to the reset.
  int     traffic_id        = 0;
  int     oblique_base      = 0;
  int     normal_sent       = 0;
  int     events_sent       = 0;
  bit     normal_done       = 1'b0;
  bit     oblique_done      = 1'b0;
  int     measure_first     = -1;
  int     measure_last      = -1;
  int     measure_events    = 0;
  longint measure_start     = 0;
  longint measure_end       = 0;

  function automatic int oblique_sent();
    return oblique_total - oblique_base;
  endfunction

  task automatic drive_normal(input int phase, input int id, input bit immediate);
    for (int i = 0; i < normal_count[phase]; i++) begin
      logic [127:0] line = normal_line(phase, i);

      if (!(immediate && i == 0)) begin
        for (int wait_cycles = 0; wait_cycles < line[127:96]; wait_cycles++) begin
          @(negedge core_clk);
          if (id != traffic_id) return;
        end
      end
      while (oblique_sent() < line[95:64]) begin
        @(negedge core_clk);
        if (id != traffic_id) return;
      end

      normal_data  = line[63:0];
      normal_valid = 1'b1;
      do begin
        @(negedge core_clk);
        if (id != traffic_id) return;
      end while (!normal_fire);

      normal_valid = 1'b0;
      normal_sent++;
      last_transfer_ns = $realtime;
      if (is_event(line[63:0])) begin
        events_sent++;
        if (i > measure_first && i <= measure_last)
          measure_events++;
      end
      if (i == measure_first)
        measure_start = core_cycle;
      if (i == measure_last)
        measure_end = core_cycle;
    end
    normal_done = 1'b1;
  endtask

  task automatic drive_oblique(input int phase, input int id, input bit immediate);
    for (int i = 0; i < oblique_count[phase]; i++) begin
      logic [95:0] line = oblique_line(phase, i);

      if (!(immediate && i == 0)) begin
        for (int wait_cycles = 0; wait_cycles < line[95:64]; wait_cycles++) begin
          @(negedge core_clk);
          if (id != traffic_id) return;
        end
      end

      oblique_data  = line[63:0];
      oblique_valid = 1'b1;
      do begin
        @(negedge core_clk);
        if (id != traffic_id) return;
      end while (!oblique_fire);

      oblique_valid = 1'b0;
      last_transfer_ns = $realtime;
    end
    oblique_done = 1'b1;
  endtask

  task automatic start_traffic(input int phase, input bit immediate);
    int id;
    traffic_id++;
    id                = traffic_id;
    oblique_base      = oblique_total;
    normal_sent       = 0;
    events_sent       = 0;
    normal_done       = normal_count[phase] == 0;
    oblique_done      = oblique_count[phase] == 0;
    begin_tail(phase, !loose_alive);
    fork
      drive_normal(phase, id, immediate);
      drive_oblique(phase, id, immediate);
    join_none
  endtask

  task automatic wait_traffic();
    while (!(normal_done && oblique_done))
      @(posedge core_clk);
  endtask

  task automatic wait_events(input int count);
    while (events_sent < count && !normal_done)
      @(posedge core_clk);
  endtask

  // ====================================================================
  // Result link
  // ====================================================================

  typedef enum int {LINK_OPEN, LINK_RANDOM, LINK_BURST, LINK_SPARSE} link_pattern_t;

  link_pattern_t link_pattern = LINK_OPEN;
  bit            link_hold    = 1'b0;

  function automatic bit link_ready_now(input longint cycle);
    case (link_pattern)
      LINK_RANDOM: return ($urandom % 100) < 70;
      LINK_BURST:  return (cycle % 16) >= 5;
      LINK_SPARSE: return (cycle % 4) != 3;
      default:     return 1'b1;
    endcase
  endfunction

  always @(posedge report_clk) begin
    report_cycle++;
    result_ready <= !link_hold && link_ready_now(report_cycle);
  end

  // Holds the link until a word is waiting on it, so that a reset or a
  // readback meets a presented word.
  task automatic hold_word_on_link();
    link_hold = 1'b1;
    for (int cycle = 0; cycle < 400 && result_valid !== 1'b1; cycle++)
      @(posedge report_clk);
    if (result_valid !== 1'b1)
      $display("note %0.1f ns: no result word was waiting on the link", $realtime);
    repeat (2) @(posedge report_clk);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // Asserts the chosen resets at a phase of the other clock's rising
  // edge, for exactly the minimum length. A core reset ends the traffic
  // run, and the next one is presented in the first cycle after release.
  task automatic pulse_reset(input bit core, input bit report, input real offset_ns,
                             input real report_later_ns, input int restart_phase);
    if (core)
      @(posedge report_clk);
    else
      @(posedge core_clk);
    #(offset_ns);

    $display("reset %0.1f ns: core %0d report %0d, %0.2f ns after the other clock's edge",
             $realtime, core, report, offset_ns);
    loosen();
    if (core) begin
      traffic_id++;
      normal_valid  = 1'b0;
      oblique_valid = 1'b0;
      core_rst_n    = 1'b0;
    end
    if (report)
      report_rst_n = 1'b0;

    #(RESET_NS);
    if (core) begin
      core_rst_n = 1'b1;
      if (restart_phase >= 0)
        start_traffic(restart_phase, 1'b1);
    end
    if (report) begin
      #(report_later_ns);
      link_hold    = 1'b0;
      result_ready = 1'b1;
      report_rst_n = 1'b1;
    end
  endtask

  // ====================================================================
  // Watchdog
  // ====================================================================

  localparam real QUIET_LIMIT_NS = 300_000.0;
  localparam real RUN_LIMIT_NS   = 5_000_000.0;

  initial begin
    forever begin
      #10_000;
      if ($realtime - last_transfer_ns > QUIET_LIMIT_NS) begin
        miss($sformatf("watchdog: no transfer for %0.0f us; %0d result words received",
                       QUIET_LIMIT_NS / 1000.0, received), 1'b1);
        end_run();
      end
      if ($realtime > RUN_LIMIT_NS) begin
        miss("watchdog: run time limit reached", 1'b1);
        end_run();
      end
    end
  end

  // ====================================================================
  // End of run
  // ====================================================================

  task automatic end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (tail_active && !tail_complete())
      miss($sformatf("%0d result words received, the expected words were not all seen",
                     received), 1'b1);
    $display("%0d result words checked", received);
    if (total_misses() == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d misses in case %s", total_misses(), test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic finish_results();
    while (!tail_complete())
      @(posedge report_clk);
    link_hold = 1'b0;
    #2000;
    if (!tail_complete())
      miss($sformatf("a result word arrived after the last expected one (%0d received)", received));
  endtask

  // ====================================================================
  // Bench actions of the cases
  // ====================================================================

  // Each case file states its bench actions in its header comments. The
  // line numbers that they name ("normal line N", "normal lines A to B")
  // are read here, in order.
  int action_lines [$];

  function automatic bit is_number(input string word);
    if (word.len() == 0)
      return 1'b0;
    for (int k = 0; k < word.len(); k++)
      if (!(word.getc(k) inside {["0":"9"]}))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic read_action_lines(input int phase);
    string path = {"tests/cases/", test_name, "/normal", phase == 0 ? "" : "1", ".hex"};
    int    handle;
    string text;
    string words [$];
    string word;

    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 9 || text.substr(0, 7) != "// Bench")
        continue;
      words.delete();
      word = "";
      for (int k = 0; k < text.len(); k++) begin
        byte character = text.getc(k);
        if (character <= 8'd32 || character inside {";", ",", "(", ")"}) begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, string'(character)};
        end
      end
      for (int k = 0; k + 2 < words.size(); k++)
        if (words[k] == "normal" && (words[k + 1] == "line" || words[k + 1] == "lines")
            && is_number(words[k + 2])) begin
          action_lines.push_back(words[k + 2].atoi());
          if (k + 4 < words.size() && words[k + 3] == "to" && is_number(words[k + 4]))
            action_lines.push_back(words[k + 4].atoi());
        end
    end
    $fclose(handle);
  endtask

  task automatic need_action_lines(input int count);
    if (action_lines.size() < count) begin
      miss($sformatf("the case file names %0d normal lines for the bench actions, %0d are needed",
                     action_lines.size(), count));
      end_run();
    end
  endtask

  task automatic wait_line(input int line);
    while (normal_sent <= line && !normal_done)
      @(posedge core_clk);
  endtask

  task automatic hold_link(input int cycles);
    link_hold = 1'b1;
    repeat (cycles) @(posedge report_clk);
    link_hold = 1'b0;
  endtask

  task automatic run_plain();
    start_traffic(0, 1'b0);
    wait_traffic();
    finish_results();
  endtask

  // The figure is taken between two normal lines of the steady part,
  // both streams at full load and the link open.
  task automatic run_workload();
    need_action_lines(2);
    measure_first = action_lines[0];
    measure_last  = action_lines[1];
    run_plain();
    if (measure_events < 100 || measure_end <= measure_start)
      miss($sformatf("only %0d events measured, too few for the throughput figure", measure_events));
    else
      $display("FIGURE cycles_per_pair %0.3f", real'(measure_end - measure_start) / real'(measure_events));
  endtask

  // The full FIFO must leave at one word a report_clk cycle once the
  // link is open again. Sampled before the edge's updates, as the result
  // monitor samples.
  task automatic check_link_drain();
    int taken = 0;
    repeat (4) @(posedge report_clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge report_clk);
      if (result_valid === 1'b1 && result_ready === 1'b1)
        taken++;
    end
    $display("link drain: %0d words in 200 report cycles after the stall", taken);
    if (taken < 200)
      miss($sformatf("the link took %0d words in 200 report cycles after a stall, not one a cycle", taken));
  endtask

  // The link stalls from a stated line, for 200 us in the stall case and
  // 80 us in the configuration case, while both streams keep offering.
  task automatic run_link_stall(input int cycles);
    int taken_before;
    need_action_lines(1);
    start_traffic(0, 1'b0);
    wait_line(action_lines[0]);
    taken_before = normal_sent;
    hold_link(cycles);
    $display("link stall ends %0.1f ns: %0d report cycles, %0d normal words taken meanwhile",
             $realtime, cycles, normal_sent - taken_before);
    check_link_drain();
    wait_traffic();
    finish_results();
  endtask

  // The stated core reset with a word held on the link, then seven more
  // at other report_clk phases while phase 1 runs. Phase 1 starts again
  // after every reset, since the core state is cleared.
  task automatic run_reset_core();
    need_action_lines(1);
    start_traffic(0, 1'b0);
    wait_line(action_lines[0]);
    link_hold = 1'b1;
    repeat (100) @(posedge core_clk);
    fork
      begin
        @(posedge core_rst_n);
        repeat (100) @(posedge report_clk);
        link_hold = 1'b0;
      end
    join_none
    pulse_reset(1'b1, 1'b0, 0.0, 0.0, 1);

    for (int step = 1; step < 8; step++) begin
      wait_events(event_count[1] * (2 + step % 5) / 8);
      hold_word_on_link();
      fork
        begin
          #(RESET_NS + 200.0);
          link_hold = 1'b0;
        end
      join_none
      pulse_reset(1'b1, 1'b0, 2.5 * step, 0.0, 1);
    end
    wait_traffic();
    finish_results();
  endtask

  // The two stated report resets (FIFO full, word on the link), then six
  // more at the other core_clk phases late in phase 0. Every phase 0 line
  // is delivered, and phase 1 follows on a quiet link.
  task automatic run_reset_report();
    real step_ns = core_period_ns / 8.0;
    need_action_lines(2);
    start_traffic(0, 1'b0);

    wait_line(action_lines[0]);
    link_hold = 1'b1;
    repeat (5000) @(posedge core_clk);
    pulse_reset(1'b0, 1'b1, 0.0, 0.0, -1);

    wait_line(action_lines[1]);
    link_hold = 1'b1;
    repeat (20) @(posedge report_clk);
    pulse_reset(1'b0, 1'b1, step_ns, 0.0, -1);

    for (int step = 2; step < 8; step++) begin
      wait_line(action_lines[1] + 20 * (step - 1));
      if (step % 2 == 0)
        hold_word_on_link();
      pulse_reset(1'b0, 1'b1, step_ns * step, 0.0, -1);
    end

    wait_traffic();
    wait_quiet_link(1000);
    start_traffic(1, 1'b0);
    wait_traffic();
    finish_results();
  endtask

  // The stated reset of both domains during a table write, then five more
  // at other phases while phase 1 runs, the core released first in each.
  task automatic run_reset_both();
    need_action_lines(1);
    start_traffic(0, 1'b0);
    wait_line(action_lines[0]);
    if (!is_table_write(normal_line(0, action_lines[0])))
      miss($sformatf("normal line %0d is not a table write", action_lines[0]));
    pulse_reset(1'b1, 1'b1, 0.0, RESET_NS, 1);

    for (int step = 1; step < 6; step++) begin
      wait_events(event_count[1] * (2 + step % 5) / 8);
      if (step % 2 == 1)
        hold_word_on_link();
      pulse_reset(1'b1, 1'b1, 3.3 * step, (step % 2 == 1) ? RESET_NS : 3.0 * REPORT_PERIOD_NS, 1);
    end
    wait_traffic();
    finish_results();
  endtask

  task automatic wait_quiet_link(input int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      @(posedge report_clk);
      if (result_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      miss("no +test=<case> given");
      end_run();
    end

    load_phase(0);
    read_action_lines(0);
    if (test_name.substr(0, 4) == "reset")
      load_phase(1);

    case (test_name)
      "random":   link_pattern = LINK_RANDOM;
      "gates":    link_pattern = LINK_BURST;
      "backlog":  link_pattern = LINK_SPARSE;
      "deadlock": link_pattern = LINK_BURST;
      default:    link_pattern = LINK_OPEN;
    endcase

    // power-on reset of both domains
    #(RESET_NS + 40.0);
    core_rst_n   = 1'b1;
    report_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    case (test_name)
      "workload":     run_workload();
      "stall":        run_link_stall(10000);
      "config":       run_link_stall(4000);
      "reset_core":   run_reset_core();
      "reset_report": run_reset_report();
      "reset_both":   run_reset_both();
      default:        run_plain();
    endcase

    end_run();
  end

endmodule
