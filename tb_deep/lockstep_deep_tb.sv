// ----------------------------------------------------------------------
// lockstep_deep_tb.sv
// Frozen and derivative RTL compared cycle by cycle
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module lockstep_deep_tb;

  // ====================================================================
  // Run settings
  // ====================================================================

  localparam real CORE_PERIOD_NS   = 12.5;
  localparam real REPORT_PERIOD_NS = 20.0;
  localparam real RESET_NS         = 160.0;
  localparam int  ENGINES          = 10;
  localparam int  LISTED_MISSES    = 20;
  localparam int  FAILURE_LIMIT    = 1000;

  // A run ends with a failure when no port transfers a word for this long
  localparam longint STALL_CYCLES = 80_000;

  longint unsigned seed           = 1;
  longint          traffic_cycles = 40_000;
  int              resets_planned = 6;
  real             report_phase_ns;

  // ====================================================================
  // Random numbers
  // ====================================================================

  // xorshift64* of our own, so that a seed gives the same run on any
  // simulator and every thread draws from one sequence
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random_next();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return int'((random_next() >> 32) % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // ====================================================================
  // Clocks and shared inputs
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
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [8:0]  scan_in       = '0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("resets=%d", resets_planned));
    random_state ^= seed * 64'h0000_0100_0000_01b3;
    void'(random_next());

    // The report clock starts at a phase of its own for every seed.
    report_phase_ns = 1.0 + real'(random_below(17_000)) / 1000.0;
    $display("lockstep: seed %0d, %0d traffic cycles, %0d resets, report_clk from %.4f ns",
             seed, traffic_cycles, resets_planned, report_phase_ns);
    fork
      forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      begin
        #(report_phase_ns);
        forever #(REPORT_PERIOD_NS / 2.0) report_clk = ~report_clk;
      end
    join_none
  end

  // ====================================================================
  // Designs
  // ====================================================================

  logic        normal_ready_deep,  normal_ready_frozen;
  logic        oblique_ready_deep, oblique_ready_frozen;
  logic        result_valid_deep,  result_valid_frozen;
  logic [31:0] result_data_deep,   result_data_frozen;
  logic [8:0]  scan_out_deep,      scan_out_frozen;

  dfc #(.ENGINES(ENGINES)) u_deep (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .report_clk    (report_clk),
    .report_rst_n  (report_rst_n),
    .normal_valid  (normal_valid),
    .normal_ready  (normal_ready_deep),
    .normal_data   (normal_data),
    .oblique_valid (oblique_valid),
    .oblique_ready (oblique_ready_deep),
    .oblique_data  (oblique_data),
    .result_valid  (result_valid_deep),
    .result_ready  (result_ready),
    .result_data   (result_data_deep),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out_deep)
  );

  dfc_frozen #(.ENGINES(ENGINES)) u_frozen (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .report_clk    (report_clk),
    .report_rst_n  (report_rst_n),
    .normal_valid  (normal_valid),
    .normal_ready  (normal_ready_frozen),
    .normal_data   (normal_data),
    .oblique_valid (oblique_valid),
    .oblique_ready (oblique_ready_frozen),
    .oblique_data  (oblique_data),
    .result_valid  (result_valid_frozen),
    .result_ready  (result_ready),
    .result_data   (result_data_frozen),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out_frozen)
  );

  // ====================================================================
  // Output comparison
  // ====================================================================

  // Outputs come straight from flip-flops, so each is compared once per
  // cycle of its clock, at the falling edge.
  bit     judged          = 1'b0;
  int     mismatches      = 0;
  int     unknowns        = 0;
  int     other_failures  = 0;
  longint core_cycles     = 0;
  longint report_cycles   = 0;

  task automatic report_miss(input string kind, input string text);
    if (mismatches + unknowns + other_failures <= LISTED_MISSES)
      $display("MISS %0.3f ns %s: %s", $realtime, kind, text);
  endtask

  always @(posedge core_clk)
    if (mismatches + unknowns + other_failures >= FAILURE_LIMIT)
      finish_run();

  // A macro rather than a task, so that each port prints at its own width
  `define LOCKSTEP_COMPARE(NAME, DEEP, EXPECTED) \
    if ((DEEP) !== (EXPECTED)) begin \
      mismatches++; \
      report_miss("mismatch", $sformatf("%s is %h in the derivative, %h expected", NAME, DEEP, EXPECTED)); \
    end else if ($isunknown(DEEP)) begin \
      unknowns++; \
      report_miss("unknown", $sformatf("%s is %h in both", NAME, DEEP)); \
    end

  // The readback of register index 8 (delay_entries) is the one word that
  // differs: the derivative reads its delay-line length where the index
  // is unassigned in the block and reads zero. The register index is bits
  // 23:20 of a register readback word, and identity reads the same in both.
  localparam logic [19:0] DEEP_ENTRIES = 20'd1024;

  function automatic bit entries_word(input logic [31:0] word);
    return word[31:30] === 2'b10 && word[23:20] === 4'd8 && word[19:0] === 20'd0;
  endfunction

  function automatic logic [31:0] expected_result(input logic [31:0] frozen);
    return entries_word(frozen) ? {frozen[31:20], DEEP_ENTRIES} : frozen;
  endfunction

  always @(negedge core_clk)
    if (judged) begin
      core_cycles++;
      `LOCKSTEP_COMPARE("normal_ready", normal_ready_deep, normal_ready_frozen)
      `LOCKSTEP_COMPARE("oblique_ready", oblique_ready_deep, oblique_ready_frozen)
      `LOCKSTEP_COMPARE("scan_out", scan_out_deep, scan_out_frozen)
    end

  always @(negedge report_clk)
    if (judged) begin
      report_cycles++;
      `LOCKSTEP_COMPARE("result_valid", result_valid_deep, result_valid_frozen)
      `LOCKSTEP_COMPARE("result_data", result_data_deep, expected_result(result_data_frozen))
    end

  // ====================================================================
  // Transfer bookkeeping
  // ====================================================================

  // Transfers are taken at the rising edge from the derivative's ready and
  // valid, the values that both designs sampled. Drivers change their
  // ports at the falling edge.
  bit     normal_fire      = 1'b0;
  bit     oblique_fire     = 1'b0;
  int     normal_events    = 0;
  int     oblique_events   = 0;
  int     packets          = 0;
  int     other_words      = 0;
  int     result_words     = 0;
  int     readback_words   = 0;
  int     entries_words    = 0;
  int     paired_words     = 0;
  int     oblique_sent     = 0;
  longint normal_held      = 0;
  longint oblique_held     = 0;
  longint results_held     = 0;
  longint last_transfer    = 0;

  always @(posedge core_clk) begin
    normal_fire  = normal_valid === 1'b1 && normal_ready_deep === 1'b1;
    oblique_fire = oblique_valid === 1'b1 && oblique_ready_deep === 1'b1;
    if (normal_valid === 1'b1 && normal_ready_deep !== 1'b1)
      normal_held++;
    if (oblique_valid === 1'b1 && oblique_ready_deep !== 1'b1)
      oblique_held++;
    if (normal_fire) begin
      case (normal_data[31:30])
        2'b00:   normal_events++;
        2'b01:   packets++;
        default: other_words++;
      endcase
      last_transfer = core_cycles;
    end
    if (oblique_fire) begin
      oblique_sent++;
      if (oblique_data[31:30] == 2'b00)
        oblique_events++;
      else
        other_words++;
      last_transfer = core_cycles;
    end
  end

  always @(posedge report_clk)
    if (judged && result_valid_deep === 1'b1 && result_ready !== 1'b1)
      results_held++;

  always @(posedge report_clk)
    if (judged && result_valid_deep === 1'b1 && result_ready === 1'b1) begin
      result_words++;
      if (result_data_deep[31])
        readback_words++;
      else if (result_data_deep[30])
        paired_words++;
      if (entries_word(result_data_frozen))
        entries_words++;
      last_transfer = core_cycles;
    end

  // ====================================================================
  // Traffic generator
  // ====================================================================

  typedef struct {
    logic [63:0] word;
    int          oblique_before;
    int          gap;
  } normal_item_t;

  typedef struct {
    logic [63:0] word;
    int          gap;
  } oblique_item_t;

  normal_item_t  normal_queue [$];
  oblique_item_t oblique_queue [$];
  int            oblique_generated = 0;
  int            oblique_required  = 0;
  bit            generating        = 1'b1;

  int unsigned now_time    = 0;
  int unsigned position    = 2048;
  int unsigned offset_now  = 0;
  int          normal_gap  = 2;
  int          oblique_gap = 1;

  function automatic logic [63:0] event_word(input int unsigned time_stamp, input int unsigned place);
    logic [29:0] intensities;
    intensities = {10'(random_below(1024)), 10'(random_below(1024)), 10'(random_below(1024))};
    if (chance(50))
      intensities[random_below(3) * 10 +: 10] = '0;
    return {time_stamp[19:0], place[11:0], 2'b00, intensities};
  endfunction

  function automatic logic [63:0] mark_word(input int unsigned time_stamp);
    return {time_stamp[19:0], 12'(random_below(4096)), 2'b10, 30'(random_below(1 << 30))};
  endfunction

  function automatic logic [63:0] packet_word(input logic [1:0] operation, input logic [11:0] address,
                                              input logic [31:0] data);
    return {data, 2'b01, operation, 16'(random_below(1 << 16)), address};
  endfunction

  // Leaves score wider than the decision thresholds
  function automatic logic [31:0] node_word(input int node);
    logic [31:0] word  = 32'(random_next());
    int          range = node < 127 ? 900 : 2000;
    word[19:0] = {1'(random_below(2)), 3'(random_below(8)), 16'(random_between(-range, range))};
    return word;
  endfunction

  task automatic push_normal(input logic [63:0] word);
    normal_item_t item;
    item.word           = word;
    item.oblique_before = oblique_required;
    item.gap            = chance(700) ? 0 : random_below(normal_gap + 1);
    normal_queue.push_back(item);
  endtask

  task automatic push_oblique(input logic [63:0] word);
    oblique_item_t item;
    item.word = word;
    item.gap  = chance(700) ? 0 : random_below(oblique_gap + 1);
    oblique_queue.push_back(item);
    oblique_generated++;
  endtask

  // Normal words wait for the oblique words pushed before this call
  task automatic push_leading_oblique(input logic [63:0] word);
    push_oblique(word);
    oblique_required = oblique_generated;
  endtask

  // Register values stay mostly in the range where events pair, with an
  // occasional value anywhere in the field.
  function automatic logic [31:0] register_value(input int index);
    logic [31:0] value = 32'(random_next());
    if (chance(900))
      case (index)
        0: value = random_between(0, 400);
        1: value = random_between(0, 64);
        2: value = random_between(0, 300);
        3: value = chance(100) ? random_between(262_000, 270_000) : random_between(40_000, 262_143);
        default: ;
      endcase
    return value;
  endfunction

  task automatic push_packet();
    int          kind = random_below(100);
    logic [11:0] address;
    logic [31:0] value;
    if (kind < 35) begin
      address = {8'(random_below(256)), chance(800) ? 4'(random_below(5)) : 4'(random_below(16))};
      value   = register_value(address[3:0]);
      if (address[3:0] == 4'd2)
        offset_now = value[19:0];
      push_normal(packet_word(2'b00, address, value));
    end else if (kind < 60) begin
      address = {8'(random_below(256)), 4'(random_below(16))};
      push_normal(packet_word(2'b01, address, 32'(random_next())));
    end else if (kind < 80) begin
      address = {4'(random_below(ENGINES + 2)), 8'(random_below(256))};
      push_normal(packet_word(2'b10, address, node_word(address[7:0])));
    end else begin
      address = {4'(random_below(ENGINES + 2)), 8'(random_below(256))};
      push_normal(packet_word(2'b11, address, 32'(random_next())));
    end
  endtask

  // Scenes of the front end: a pair, a lone event on either beam, a
  // packet, a time mark, a discarded word, a quiet gap of several time
  // marks, or a burst of oblique events that later normal words do not
  // wait for, which can fill the delay line while normal events are held.
  // Oblique events lead their partners.
  task automatic generate_scene();
    int choice = random_below(1000);
    int unsigned partner_time;

    if (choice < 600) begin
      now_time = (now_time + random_between(1, 40)) % (1 << 20);
      position = (position + random_between(-200, 200)) % 4096;
      if (chance(750)) begin
        partner_time = (now_time - offset_now + random_between(-20, 20)) % (1 << 20);
        push_leading_oblique(event_word(partner_time, (position + random_between(-12, 12)) % 4096));
      end
      push_normal(event_word(now_time, position));
    end else if (choice < 800) begin
      now_time = (now_time + random_between(0, 20)) % (1 << 20);
      push_leading_oblique(event_word((now_time - offset_now) % (1 << 20), random_below(4096)));
    end else if (choice < 900) begin
      now_time = (now_time + random_between(1, 40)) % (1 << 20);
      push_normal(event_word(now_time, random_below(4096)));
    end else if (choice < 950) begin
      push_packet();
    end else if (choice < 970) begin
      if (chance(500))
        push_normal(mark_word(now_time));
      else
        push_oblique(mark_word((now_time - offset_now) % (1 << 20)));
    end else if (choice < 990) begin
      if (chance(400))
        push_normal({32'(random_next() >> 32), 2'b11, 30'(random_next())});
      else
        push_oblique({32'(random_next() >> 32), chance(500) ? 2'b01 : 2'b11, 30'(random_next())});
    end else if (choice < 993) begin
      repeat (random_between(1, 6)) begin
        now_time = (now_time + random_between(30_000, 65_536)) % (1 << 20);
        push_normal(mark_word(now_time));
        push_oblique(mark_word((now_time - offset_now) % (1 << 20)));
      end
    end else if (choice < 995) begin
      repeat (random_between(100, 700)) begin
        now_time = (now_time + random_between(0, 3)) % (1 << 20);
        push_oblique(event_word((now_time - offset_now) % (1 << 20), random_below(4096)));
      end
    end else begin
      // pace of both beams
      normal_gap  = random_between(0, 12);
      oblique_gap = random_between(0, 8);
    end
  endtask

  // Every engine's tree is written through the normal stream first,
  // because the node tables start unknown and keep their contents through
  // a reset.
  task automatic generate_tables();
    for (int engine = 0; engine < ENGINES; engine++)
      for (int node = 0; node < 256; node++)
        push_normal(packet_word(2'b10, {engine[3:0], node[7:0]}, node_word(node)));
    for (int index = 0; index < 5; index++)
      push_normal(packet_word(2'b00, 12'(index), register_value(index)));
  endtask

  bit tables_loaded = 1'b0;

  // Scenes are also generated with the oblique queue full while the normal
  // queue is empty. The delay line limit can hold the oblique stream, and
  // below full only a normal word lets the delay line drain, so both
  // streams would stop.
  initial begin
    @(posedge core_rst_n);
    generate_tables();
    while (normal_queue.size() > 0 || normal_valid)
      @(posedge core_clk);
    tables_loaded = 1'b1;
    while (generating) begin
      while (generating && normal_queue.size() < 32 && (oblique_queue.size() < 1024 || normal_queue.size() == 0))
        generate_scene();
      @(posedge core_clk);
    end
  end

  // ====================================================================
  // Delay line limit
  // ====================================================================

  // The traffic keeps the delay line below the block's capacity, where
  // the derivative must match the frozen RTL at every output. An oblique
  // event is offered only while the frozen copy's taken entries and the
  // events in its ingress stay below the limit, so it never takes more
  // than the limit. A plusarg above the capacity lifts the limit.
  localparam int CAPACITY = 512;

  int     occupancy_limit = CAPACITY - 1;
  longint limited_cycles  = 0;

  function automatic int delay_line_load();
    logic [63:0] head  = u_frozen.u_ingress.oblique_head;
    logic [63:0] spare = u_frozen.u_ingress.oblique_spare;
    return int'(u_frozen.u_align.occupancy)
         + int'(u_frozen.u_ingress.oblique_head_valid === 1'b1 && head[31:30] === 2'b00)
         + int'(u_frozen.u_ingress.oblique_spare_valid === 1'b1 && spare[31:30] === 2'b00);
  endfunction

  function automatic bit delay_line_limited();
    return delay_line_load() >= occupancy_limit;
  endfunction

  initial
    void'($value$plusargs("occupancy_limit=%d", occupancy_limit));

  // ====================================================================
  // Stream drivers
  // ====================================================================

  // A driver holds valid and its word until the transfer, through any
  // reset. The normal driver waits for the oblique words generated ahead
  // of its word, unless the limit holds them back: below full no head is
  // released without a pending normal event, so both streams would stop.
  initial begin
    @(posedge core_rst_n);
    forever begin
      normal_item_t item;
      while (normal_queue.size() == 0)
        @(negedge core_clk);
      item = normal_queue.pop_front();
      repeat (item.gap) @(negedge core_clk);
      while (oblique_sent < item.oblique_before && !delay_line_limited())
        @(negedge core_clk);
      normal_data  = item.word;
      normal_valid = 1'b1;
      do
        @(negedge core_clk);
      while (!normal_fire);
      normal_valid = 1'b0;
    end
  end

  initial begin
    @(posedge core_rst_n);
    forever begin
      oblique_item_t item;
      while (oblique_queue.size() == 0)
        @(negedge core_clk);
      item = oblique_queue.pop_front();
      repeat (item.gap) @(negedge core_clk);
      while (item.word[31:30] == 2'b00 && delay_line_limited()) begin
        limited_cycles++;
        @(negedge core_clk);
      end
      oblique_data  = item.word;
      oblique_valid = 1'b1;
      do
        @(negedge core_clk);
      while (!oblique_fire);
      oblique_valid = 1'b0;
    end
  end

  // ====================================================================
  // Result link
  // ====================================================================

  // The link switches between open, random, sparse and stalled spells.
  // A stall fills the FIFO and holds both streams through back-pressure.
  bit link_open = 1'b0;

  initial begin
    int pattern;
    int spell;
    spell = 0;
    forever begin
      @(negedge report_clk);
      if (spell == 0) begin
        pattern = random_below(100);
        spell   = pattern >= 85 ? random_between(200, 6_000) : random_between(50, 3_000);
      end
      spell--;
      if (link_open || pattern < 40)
        result_ready = 1'b1;
      else if (pattern < 65)
        result_ready = chance(600);
      else if (pattern < 85)
        result_ready = random_below(4) != 0;
      else
        result_ready = 1'b0;
    end
  end

  // ====================================================================
  // Resets
  // ====================================================================

  int core_resets   = 0;
  int report_resets = 0;
  int both_resets   = 0;

  // Kind of the latest reset (0 core, 1 report, 2 both), -1 at power-on
  int reset_kind = -1;

  function automatic string reset_kind_name(input int kind);
    return kind == 0 ? "core" : kind == 1 ? "report" : "both";
  endfunction

  function automatic string reset_kind_title(input int kind);
    return kind == 0 ? "core reset" : kind == 1 ? "report reset" : "both resets";
  endfunction

  // One reset in each stretch of the traffic, at a random cycle and a
  // random point of the period, at least the minimum length. The kinds
  // take turns from a random start, so every run of three or more resets
  // has each kind.
  task automatic pulse_reset(input int kind);
    real length_ns = RESET_NS + real'(random_below(400_000)) / 1000.0;
    real skew_ns   = real'(random_below(200_000)) / 1000.0;
    int  order     = random_below(3);

    #(real'(random_below(12_500)) / 1000.0);
    $display("reset %0.3f ns: %s for %0.3f ns", $realtime, reset_kind_name(kind), length_ns);
    reset_kind = kind;
    case (kind)
      0: begin
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        core_resets++;
      end
      1: begin
        report_rst_n = 1'b0;
        #(length_ns);
        report_rst_n = 1'b1;
        report_resets++;
      end
      default: begin
        core_rst_n   = 1'b0;
        report_rst_n = 1'b0;
        #(length_ns);
        // released together, core first, or report first
        if (order == 0) begin
          core_rst_n   = 1'b1;
          report_rst_n = 1'b1;
        end else if (order == 1) begin
          core_rst_n = 1'b1;
          #(skew_ns);
          report_rst_n = 1'b1;
        end else begin
          report_rst_n = 1'b1;
          #(skew_ns);
          core_rst_n = 1'b1;
        end
        both_resets++;
      end
    endcase
  endtask

  // ====================================================================
  // SRAM port clocks of the derivative
  // ====================================================================

  // Every port of every macro, clk0 and csb0 on the wrapper's clock0 and
  // reset0_n, clk1 and csb1 on clock1 and reset1_n. Port index 2m + p is
  // port p of macro m, in the order below: the key and payload macros of
  // bank 0, then of bank 1, the node macros and the FIFO.
  localparam int BANKS        = 2;
  localparam int MEMORIES     = ENGINES / 2;
  localparam int SRAM_PORTS   = 2 * (2 * BANKS + MEMORIES + 1);
  localparam int RESET_KINDS  = 3;
  localparam int RESET_WINDOW = 8;

  function automatic string sram_port_name(input int index);
    if (index < 4 * BANKS)
      return $sformatf("u_align.u_bank[%0d].%s port %0d", index / 4, index % 4 < 2 ? "u_delay_key" : "u_delay_int",
                       index % 2);
    if (index < SRAM_PORTS - 2)
      return $sformatf("u_ensemble.u_node[%0d] port %0d", index / 2 - 2 * BANKS, index % 2);
    return $sformatf("u_egress.u_fifo port %0d", index % 2);
  endfunction

  logic functional;
  assign functional = scan_en === 1'b0 && test_mode === 1'b0;

  longint clock_cycles          [SRAM_PORTS];
  int     clock_findings        [SRAM_PORTS];
  string  clock_first_finding   [SRAM_PORTS];
  int     clock_releases        [SRAM_PORTS][RESET_KINDS];
  int     clock_first_accesses  [SRAM_PORTS][RESET_KINDS];
  int     clock_window_accesses [SRAM_PORTS][RESET_KINDS];
  int     clock_earliest_access [SRAM_PORTS][RESET_KINDS];

  `define SRAM_PORT_CLOCK(INSTANCE, INDEX, WRAPPER, PORT) \
    sram_port_clock #( \
      .NAME   (sram_port_name(INDEX)), \
      .KINDS  (RESET_KINDS), \
      .WINDOW (RESET_WINDOW) \
    ) INSTANCE ( \
      .clock           (WRAPPER.clock``PORT), \
      .gated_clock     (WRAPPER.u_macro.clk``PORT), \
      .chip_select_n   (WRAPPER.u_macro.csb``PORT), \
      .reset_n         (WRAPPER.reset``PORT``_n), \
      .functional      (functional), \
      .reset_kind      (reset_kind), \
      .cycles          (clock_cycles[INDEX]), \
      .findings        (clock_findings[INDEX]), \
      .first_finding   (clock_first_finding[INDEX]), \
      .releases        (clock_releases[INDEX]), \
      .first_accesses  (clock_first_accesses[INDEX]), \
      .window_accesses (clock_window_accesses[INDEX]), \
      .earliest_access (clock_earliest_access[INDEX]) \
    );

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_clock_bank
    `SRAM_PORT_CLOCK(u_key0, 4 * bank,     u_deep.u_align.u_bank[bank].u_delay_key, 0)
    `SRAM_PORT_CLOCK(u_key1, 4 * bank + 1, u_deep.u_align.u_bank[bank].u_delay_key, 1)
    `SRAM_PORT_CLOCK(u_int0, 4 * bank + 2, u_deep.u_align.u_bank[bank].u_delay_int, 0)
    `SRAM_PORT_CLOCK(u_int1, 4 * bank + 3, u_deep.u_align.u_bank[bank].u_delay_int, 1)
  end

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : u_clock_node
    `SRAM_PORT_CLOCK(u_port0, 4 * BANKS + 2 * memory,     u_deep.u_ensemble.u_node[memory].u_sram, 0)
    `SRAM_PORT_CLOCK(u_port1, 4 * BANKS + 2 * memory + 1, u_deep.u_ensemble.u_node[memory].u_sram, 1)
  end

  `SRAM_PORT_CLOCK(u_clock_fifo0, SRAM_PORTS - 2, u_deep.u_egress.u_fifo, 0)
  `SRAM_PORT_CLOCK(u_clock_fifo1, SRAM_PORTS - 1, u_deep.u_egress.u_fifo, 1)

  // Accesses after each port's reset released, by the kind of the reset,
  // and the findings of every port. A kind with no access in cycle 1 or
  // in the window is stated but does not fail the run. Returns the number
  // of ports with a finding or with no cycle checked.
  function automatic int report_sram_clocks();
    int     failed_ports = 0;
    longint checked      = 0;
    int     releases        [RESET_KINDS] = '{default: 0};
    int     released_ports  [RESET_KINDS] = '{default: 0};
    int     first_accesses  [RESET_KINDS] = '{default: 0};
    int     window_accesses [RESET_KINDS] = '{default: 0};
    int     earliest        [RESET_KINDS] = '{default: 0};
    int     port_earliest;
    string  line;

    $display("SRAM port accesses after the port's reset released, by kind of reset");
    $display("%-36s %-29s %-29s %s", "", reset_kind_title(0), reset_kind_title(1), reset_kind_title(2));
    line = $sformatf("%-36s", "Port");
    for (int kind = 0; kind < RESET_KINDS; kind++)
      line = {line, $sformatf(" %8s %9s %10s", "Releases", "Cycle 1", $sformatf("Cycles 1-%0d", RESET_WINDOW))};
    $display("%s", line);

    for (int port = 0; port < SRAM_PORTS; port++) begin
      line = $sformatf("%-36s", sram_port_name(port));
      for (int kind = 0; kind < RESET_KINDS; kind++) begin
        line = {line, $sformatf(" %8d %9d %10d", clock_releases[port][kind], clock_first_accesses[port][kind],
                                clock_window_accesses[port][kind])};
        releases[kind]        += clock_releases[port][kind];
        first_accesses[kind]  += clock_first_accesses[port][kind];
        window_accesses[kind] += clock_window_accesses[port][kind];
        if (clock_releases[port][kind] > 0)
          released_ports[kind]++;
        port_earliest = clock_earliest_access[port][kind];
        if (port_earliest > 0 && (earliest[kind] == 0 || port_earliest < earliest[kind]))
          earliest[kind] = port_earliest;
      end
      $display("%s", line);
      checked += clock_cycles[port];
    end

    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      $display("CLOCK FIRST %s: %0d releases on %0d ports, %0d accesses in cycle 1, %0d in cycles 1-%0d%s",
               reset_kind_title(kind), releases[kind], released_ports[kind], first_accesses[kind],
               window_accesses[kind], RESET_WINDOW,
               earliest[kind] > 0 ? $sformatf(", the earliest in cycle %0d", earliest[kind]) : "");
      if (first_accesses[kind] == 0)
        $display("CLOCK NOTE %s: no SRAM port was accessed in cycle 1 after its reset released",
                 reset_kind_title(kind));
      if (window_accesses[kind] == 0)
        $display("CLOCK NOTE %s: no SRAM port was accessed in cycles 1-%0d after its reset released",
                 reset_kind_title(kind), RESET_WINDOW);
    end

    for (int port = 0; port < SRAM_PORTS; port++)
      if (clock_cycles[port] == 0) begin
        failed_ports++;
        $display("CLOCK FAIL %s: no cycle was checked", sram_port_name(port));
      end else if (clock_findings[port] > 0) begin
        failed_ports++;
        $display("CLOCK FAIL %s: %0d findings, the first %s", sram_port_name(port), clock_findings[port],
                 clock_first_finding[port]);
      end
    if (failed_ports == 0)
      $display("CLOCK PASS %0d SRAM ports, %0d port cycles checked through %0d resets", SRAM_PORTS, checked,
               core_resets + report_resets + both_resets);
    return failed_ports;
  endfunction

  // ====================================================================
  // Delay line guard and bank boundaries
  // ====================================================================

  // The frozen copy's taken entries are checked in every cycle. Reaching
  // the capacity fails the run, because from there the frozen RTL stalls
  // the oblique stream where the derivative accepts, and a mismatch would
  // say nothing about the derivative.
  int     peak_occupancy = 0;
  longint full_cycles    = 0;

  logic [9:0] occupancy;
  assign occupancy = u_frozen.u_align.occupancy;

  always @(negedge core_clk)
    if (judged) begin
      if ((occupancy < CAPACITY) !== 1'b1) begin
        full_cycles++;
        if (full_cycles == 1)
          report_miss("occupancy", $sformatf("the frozen delay line holds %0d entries, its capacity is %0d",
                                             occupancy, CAPACITY));
      end
      if (!$isunknown(occupancy) && int'(occupancy) > peak_occupancy)
        peak_occupancy = int'(occupancy);
    end

  // Steps of the derivative's pointers across the bank boundaries, from
  // entry 511 to 512 and from entry 1023 to 0, counted once per cycle.
  localparam int POINTERS = 3;

  logic [9:0] pointer_entry  [POINTERS];
  logic [9:0] pointer_before [POINTERS];
  int         crossings_up   [POINTERS] = '{default: 0};
  int         crossings_wrap [POINTERS] = '{default: 0};

  assign pointer_entry[0] = u_deep.u_align.write_pointer[9:0];
  assign pointer_entry[1] = u_deep.u_align.fetch_pointer[9:0];
  assign pointer_entry[2] = u_deep.u_align.head_pointer[9:0];

  function automatic string pointer_name(input int index);
    return index == 0 ? "write pointer" : index == 1 ? "fetch pointer" : "head pointer";
  endfunction

  always @(negedge core_clk) begin
    for (int pointer = 0; pointer < POINTERS; pointer++) begin
      if (pointer_before[pointer] === 10'd511 && pointer_entry[pointer] === 10'd512)
        crossings_up[pointer]++;
      if (pointer_before[pointer] === 10'd1023 && pointer_entry[pointer] === 10'd0)
        crossings_wrap[pointer]++;
      pointer_before[pointer] = pointer_entry[pointer];
    end
  end

  // Payload reads by bank, and cycles in which a write meets a payload or
  // key read in the other bank
  longint payload_reads [2] = '{default: 0};
  longint split_payload     = 0;
  longint split_key         = 0;

  always @(negedge core_clk)
    if (judged) begin
      logic write_bank;
      write_bank = u_deep.u_align.write_pointer[9];
      if (u_deep.u_align.payload_read === 1'b1)
        payload_reads[u_deep.u_align.payload_address[9]]++;
      if (u_deep.u_align.write_pending === 1'b1 && u_deep.u_align.payload_read === 1'b1
          && u_deep.u_align.payload_address[9] !== write_bank)
        split_payload++;
      if (u_deep.u_align.write_pending === 1'b1 && u_deep.u_align.fetch === 1'b1
          && u_deep.u_align.fetch_pointer[9] !== write_bank)
        split_key++;
    end

  // Peak occupancy, crossings and payload reads. Returns the number of
  // failures: the capacity reached, a boundary that a pointer never
  // crossed, or a bank that never served a payload read.
  function automatic int report_delay_line();
    int failures = 0;

    $display("OCCUPANCY peak %0d of %0d entries in the frozen delay line, limit %0d, %0d cycles of oblique events held by the limit",
             peak_occupancy, CAPACITY, occupancy_limit, limited_cycles);
    if (full_cycles > 0) begin
      failures++;
      $display("OCCUPANCY FAIL the frozen delay line held %0d entries in %0d cycles", CAPACITY, full_cycles);
    end

    for (int pointer = 0; pointer < POINTERS; pointer++) begin
      $display("BANKS %s: %0d crossings from entry 511 to 512, %0d from entry 1023 to 0", pointer_name(pointer),
               crossings_up[pointer], crossings_wrap[pointer]);
      if (crossings_up[pointer] == 0 || crossings_wrap[pointer] == 0) begin
        failures++;
        $display("BANKS FAIL %s: a bank boundary was never crossed", pointer_name(pointer));
      end
    end

    $display("BANKS payload reads: %0d in bank 0, %0d in bank 1; cycles with a write and a read in the other bank: %0d payload, %0d key",
             payload_reads[0], payload_reads[1], split_payload, split_key);
    if (payload_reads[0] == 0 || payload_reads[1] == 0) begin
      failures++;
      $display("BANKS FAIL payload reads: a bank never served one");
    end
    return failures;
  endfunction

  // ====================================================================
  // Main sequence
  // ====================================================================

  task automatic finish_run();
    int failures;
    string counts;
    other_failures += report_sram_clocks();
    other_failures += report_delay_line();
    failures = mismatches + unknowns + other_failures;
    counts = $sformatf("seed %0d: %0d core cycles, %0d report cycles, %0d events (%0d normal, %0d oblique), %0d packets, %0d other words, %0d result words (%0d paired, %0d readback, %0d delay_entries), %0d resets (%0d core, %0d report, %0d both), cycles held by back-pressure %0d normal, %0d oblique, %0d result",
                       seed, core_cycles, report_cycles, normal_events + oblique_events, normal_events,
                       oblique_events, packets, other_words, result_words, paired_words, readback_words, entries_words,
                       core_resets + report_resets + both_resets, core_resets, report_resets, both_resets,
                       normal_held, oblique_held, results_held);
    if (failures == 0) begin
      $display("LOCKSTEP PASS %s", counts);
    end else begin
      $display("LOCKSTEP FAIL %0d mismatches, %0d unknown outputs, %0d other failures; %s",
               mismatches, unknowns, other_failures, counts);
      $error("lock-step comparison failed");
    end
    $finish;
  endtask

  // A design that stops taking and giving words fails the run, because
  // two stalled designs would otherwise agree.
  initial begin
    forever begin
      repeat (1000) @(posedge core_clk);
      if (judged && core_cycles - last_transfer > STALL_CYCLES) begin
        other_failures++;
        report_miss("stall", $sformatf("no transfer on any port for %0d cycles", STALL_CYCLES));
        finish_run();
      end
    end
  end

  initial begin
    longint stretch;
    longint start;
    int     kind;
    int     quiet;

    // power-on reset of both domains
    #(RESET_NS + 40.0);
    core_rst_n   = 1'b1;
    report_rst_n = 1'b1;
    judged       = 1'b1;

    // the table load, then the traffic with its resets
    wait (tables_loaded);
    start   = core_cycles;
    stretch = traffic_cycles / (resets_planned + 1);
    kind    = random_below(3);
    for (int reset = 0; reset < resets_planned; reset++) begin
      repeat (int'(stretch / 2 + random_below(int'(stretch)))) @(posedge core_clk);
      pulse_reset(kind);
      kind = (kind + 1) % 3;
    end
    while (core_cycles - start < traffic_cycles)
      @(posedge core_clk);

    // Drain with the link open. Oblique events that the limit holds once
    // the normal words have run out wait for normal time marks, which age
    // the delay line out. A mark goes at most every 100 cycles, so that the
    // reference time stays within half a wrap of every entry.
    generating = 1'b0;
    link_open  = 1'b1;
    while (normal_queue.size() > 0 || oblique_queue.size() > 0 || normal_valid || oblique_valid) begin
      if (normal_queue.size() == 0 && !normal_valid && delay_line_limited()) begin
        now_time = (now_time + random_between(30_000, 65_536)) % (1 << 20);
        push_normal(mark_word(now_time));
        repeat (100) @(posedge core_clk);
      end
      @(posedge core_clk);
    end
    quiet = 0;
    while (quiet < 2000) begin
      @(posedge report_clk);
      quiet = result_valid_deep === 1'b1 ? 0 : quiet + 1;
    end

    if (result_words == 0 || normal_events == 0) begin
      other_failures++;
      report_miss("traffic", "no event or no result word was transferred");
    end
    if (entries_words == 0) begin
      other_failures++;
      report_miss("traffic", "no delay_entries readback was transferred");
    end
    finish_run();
  end

endmodule
