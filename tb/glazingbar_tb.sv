`timescale 1ps / 1ps

module glazingbar_tb;

  localparam longint CORE_PERIOD = 8316;
  localparam longint CROSSING = 3 * CORE_PERIOD;
  localparam longint TTC_HIGH = CROSSING / 2;
  localparam longint TTC_DATA_DELAY = 6000;
  localparam longint RING_PERIOD = 100_000;
  localparam longint RING_START = 61_234;
  localparam longint RING_DRIVE = 20_000;
  localparam longint RING_SAMPLE = 50_000;
  localparam longint RESET_LENGTH = 200_000;
  localparam int TTC_RECORDS = 1 << 17;
  localparam int LINK_RECORDS = 1 << 17;
  localparam int ACTION_WORDS = 1 << 16;
  localparam int MAX_ERRORS = 25;

  localparam int ACTION_RING = 1;
  localparam int ACTION_RESET = 2;
  localparam int ACTION_WINDOW = 3;
  localparam int ACTION_STATUS = 4;
  localparam int ACTION_END = 5;
  localparam int ACTION_TEST_MODE = 6;
  localparam int ACTION_QUIET = 7;

  logic core_clk = 1'b0;
  logic ttc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] ttc_data = 16'h8000;
  logic ring_in = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire ring_out;
  wire [1:0] status;
  wire [15:0] link_data;
  wire [1:0] link_clk;

  glazingbar dut (
    .core_clk (core_clk),
    .ttc_clk  (ttc_clk),
    .ttc_data (ttc_data),
    .link_data(link_data),
    .link_clk (link_clk),
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .status   (status),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  // case files
  string test_name;
  logic [63:0] ttc_file [TTC_RECORDS];
  logic [127:0] link_file [LINK_RECORDS];
  logic [63:0] action_file [ACTION_WORDS];

  longint edge_time [];
  logic [15:0] edge_word [];
  logic [127:0] slot [];

  int errors = 0;
  longint end_time = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_bits = 0;
  longint slots_checked = 0;
  longint bits_checked = 0;
  int ring_checked = 0;
  int ring_dropped = 0;
  longint quiet_checked = 0;
  longint status_checked = 0;
  bit test_mode_tail = 1'b0;
  bit link_done = 1'b0;
  int test_mode_checked = 0;

  real latency_max = 0.0;
  longint group_low [256];
  longint group_high [256];
  bit group_used [256];
  int latency_samples = 0;

  longint rise_time [2];
  int rise_count [2][];

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH ERROR at %0d ps: %s", $time, message);
  endfunction

  task automatic wait_until(longint t);
    if (t > $time)
      #(t - $time);
  endtask

  // load and expand
  initial begin
    real period_ns;
    int edges;
    int slots;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 8.3155 || period_ns > 8.3165) begin
      $display("BENCH FAIL: the cases are generated for a core_clk period of 8.316 ns");
      $finish;
    end

    foreach (ttc_file[i]) ttc_file[i] = '0;
    foreach (link_file[i]) link_file[i] = '0;
    foreach (action_file[i]) action_file[i] = '0;
    $readmemh({"tests/cases/", test_name, "_ttc.hex"}, ttc_file);
    $readmemh({"tests/cases/", test_name, "_link.hex"}, link_file);
    $readmemh({"tests/cases/", test_name, "_act.hex"}, action_file);

    edges = 0;
    for (int r = 0; r < TTC_RECORDS / 2 && ttc_file[2 * r][63:48] != 0; r++)
      edges += int'(ttc_file[2 * r][63:48]);
    edge_time = new[edges];
    edge_word = new[edges];
    edges = 0;
    for (int r = 0; r < TTC_RECORDS / 2 && ttc_file[2 * r][63:48] != 0; r++)
      for (int k = 0; k < int'(ttc_file[2 * r][63:48]); k++) begin
        edge_time[edges] = longint'(ttc_file[2 * r][47:0]) + k * longint'(ttc_file[2 * r + 1][47:16]);
        edge_word[edges] = ttc_file[2 * r + 1][15:0];
        edges++;
      end

    slots = 0;
    for (int r = 0; r < LINK_RECORDS && link_file[r][127:113] != 0; r++)
      slots += int'(link_file[r][127:113]);
    slot = new[slots];
    rise_count[0] = new[slots];
    rise_count[1] = new[slots];
    slots = 0;
    for (int r = 0; r < LINK_RECORDS && link_file[r][127:113] != 0; r++)
      for (int k = 0; k < int'(link_file[r][127:113]); k++) begin
        slot[slots] = link_file[r];
        slots++;
      end

    if (edges == 0 || action_file[0] == 0) begin
      $display("BENCH FAIL: case files for %s are missing or empty", test_name);
      $finish;
    end
    $display("bench: %s, %0d ttc edges, %0d link slots", test_name, edges, slots);
  end

  // clocks
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  longint ring_cycle = -1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ttc_clk and ttc_data; a word is driven after the edge before the one that captures it
  // the next word waits for the core_clk edge nearest to TTC_DATA_DELAY, still inside the input delay and hold
  // of the pads, because every time step costs the simulator one evaluation of the whole design
  // in test mode the ttc pads feed scan flops on core_clk, so there the word keeps its delay
  function automatic longint ttc_word_time(longint t_rise);
    longint t = t_rise + TTC_DATA_DELAY;
    if (test_mode) return t;
    return (t + CORE_PERIOD / 4) / (CORE_PERIOD / 2) * (CORE_PERIOD / 2);
  endfunction

  initial begin
    longint t_rise;
    #1;
    if (edge_time.size() > 0) ttc_data = edge_word[0];
    for (int i = 0; i < edge_time.size(); i++) begin
      wait_until(edge_time[i]);
      t_rise = $time;
      ttc_clk = 1'b1;
      wait_until(ttc_word_time(t_rise));
      if (i + 1 < edge_time.size()) ttc_data = edge_word[i + 1];
      wait_until(t_rise + TTC_HIGH);
      ttc_clk = 1'b0;
    end
  end

  // actions
  initial begin
    #2;
    for (int a = 0; a + 3 < ACTION_WORDS && action_file[a] != 0; a += 4) begin
      automatic logic [63:0] w0 = action_file[a];
      automatic logic [63:0] w1 = action_file[a + 1];
      automatic logic [63:0] w2 = action_file[a + 2];
      automatic logic [63:0] w3 = action_file[a + 3];
      case (int'(w0[63:56]))
        ACTION_RESET: fork
          drive_reset(longint'(w0[47:0]), longint'(w1));
        join_none
        ACTION_RING: begin
          ring_queue.push_back({w0, w1, w2, w3});
          mark_frame(longint'(w0[47:0]), w1[6], w1[7]);
        end
        ACTION_WINDOW: begin
          window_start = longint'(w0[47:0]);
          window_end = longint'(w1);
        end
        ACTION_STATUS: status_queue.push_back({w0, w1, w2});
        ACTION_END: end_time = longint'(w0[47:0]);
        ACTION_TEST_MODE: test_mode_tail = 1'b1;
        ACTION_QUIET: begin
          quiet_start.push_back(longint'(w0[47:0]));
          quiet_end.push_back(longint'(w1));
        end
        default: fail($sformatf("unknown action %h", w0));
      endcase
    end
    if (end_time == 0) begin
      $display("BENCH FAIL: no end action");
      $finish;
    end
    fork
      ring_host();
      status_checker();
      link_checker();
    join_none
    wait_until(end_time);
    wait (link_done);
    if (test_mode_tail) test_mode_check();
    finish_run();
  end

  longint last_reset = -1;

  function automatic bit reset_seen_since(longint cycle);
    return last_reset >= RING_START + cycle * RING_PERIOD;
  endfunction

  task automatic drive_reset(longint t_assert, longint length);
    wait_until(t_assert);
    rst_n = 1'b0;
    last_reset = $time;
    #(length);
    rst_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #100;
    wait (end_time != 0);
    wait_until(end_time + 50_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ring host
  logic [255:0] ring_queue [$];

  task automatic ring_host();
    while (ring_queue.size() > 0) begin
      automatic logic [255:0] op = ring_queue.pop_front();
      ring_frame(op);
    end
  endtask

  task automatic ring_frame(logic [255:0] op);
    logic [63:0] w0, w1, w2, w3;
    logic [60:0] sent;
    logic [63:0] seen;
    longint cycle;
    logic [3:0] hop;
    logic write, bad, unchecked, dropped;
    logic [14:0] address;
    logic [15:0] data, data_mask, low, high, read_data;
    logic [3:0] expect_hop, status_mask;
    logic [1:0] frame_status;
    {w0, w1, w2, w3} = op;
    cycle = longint'(w0[47:0]);
    hop = w1[3:0];
    write = w1[4];
    bad = w1[5];
    unchecked = w1[6];
    dropped = w1[7];
    address = w1[30:16];
    data = w1[47:32];
    expect_hop = w2[3:0];
    status_mask = w2[7:4];
    data_mask = w2[31:16];
    low = w2[47:32];
    high = w2[63:48];

    sent = '0;
    sent[0] = 1'b1;
    sent[4:1] = hop;
    sent[5] = write;
    sent[20:6] = address;
    sent[36:21] = data;
    sent[37] = ~(^sent[36:1]) ^ bad;

    if (RING_START + cycle * RING_PERIOD < $time)
      fail($sformatf("ring op %0d starts late", w3));
    fork
      begin
        automatic bit cut = 1'b0;
        for (int b = 0; b <= 61; b++) begin
          wait_until(RING_START + (cycle + b) * RING_PERIOD + RING_DRIVE);
          // a frame cut by rst_n is abandoned, as the slave would take its tail for a new frame
          cut |= !rst_n || reset_seen_since(cycle);
          ring_in = b <= 60 && !cut ? sent[b] : 1'b0;
        end
      end
      begin
        seen = '0;
        for (int b = 0; b < 63; b++) begin
          wait_until(RING_START + (cycle + b + 1) * RING_PERIOD + RING_SAMPLE);
          seen[b] = ring_out;
        end
      end
    join

    if (unchecked) return;
    ring_checked++;
    if (dropped) begin
      ring_dropped++;
      if (seen !== '0)
        fail($sformatf("ring op %0d (address %h): frame sent into the ring soft reset came out, ring_out %b", w3,
                       address, seen));
      return;
    end
    if (seen[0] !== 1'b1) begin
      fail($sformatf("ring op %0d (address %h): no frame returned, ring_out %b", w3, address, seen));
      return;
    end
    if (seen[4:1] !== expect_hop)
      fail($sformatf("ring op %0d: hop count %0d returned, %0d expected", w3, seen[4:1], expect_hop));
    if (seen[36:5] !== sent[36:5])
      fail($sformatf("ring op %0d: request fields changed, %h sent, %h returned", w3, sent[36:5], seen[36:5]));
    if ((^seen[37:1]) !== !bad)
      fail($sformatf("ring op %0d: returned request parity wrong", w3));
    if (seen[41:38] !== 4'b0)
      fail($sformatf("ring op %0d: gap bits %b", w3, seen[41:38]));
    if (seen[62:61] !== 2'b0)
      fail($sformatf("ring op %0d: ring_out not idle after the frame", w3));
    if (hop != 0) begin
      if (seen[60:42] !== '0)
        fail($sformatf("ring op %0d: response bits of a passing frame changed to %h", w3, seen[60:42]));
      return;
    end
    read_data = seen[57:42];
    frame_status = seen[59:58];
    if ((^seen[60:42]) !== 1'b1)
      fail($sformatf("ring op %0d: response parity wrong", w3));
    if (!status_mask[frame_status])
      fail($sformatf("ring op %0d (%s %h): status %0d, allowed mask %b", w3, write ? "write" : "read",
                     address, frame_status, status_mask));
    if ((read_data & data_mask) < low || (read_data & data_mask) > high)
      fail($sformatf("ring op %0d (%s %h): data %h, expected %h..%h under mask %h", w3,
                     write ? "write" : "read", address, read_data, low, high, data_mask));
  endtask

  // idle ring line
  // the slave sends a frame from the edge after the one that samples its start bit, so ring_out may be 1 only at
  // the samples of bits 0 to 60 of a frame that comes back, or anywhere in an unchecked one
  bit ring_busy [longint];
  longint quiet_start [$];
  longint quiet_end [$];

  function automatic void mark_frame(longint cycle, bit unchecked, bit dropped);
    if (dropped) return;
    for (longint k = cycle + 1; k <= cycle + (unchecked ? 63 : 61); k++)
      ring_busy[k] = 1'b1;
  endfunction

  // sampled after a delay, because Verilator skipped an @(negedge ring_clk) here while the status checker's
  // delays ended on the same edges
  initial begin
    #(RING_START + RING_SAMPLE);
    forever begin
      foreach (quiet_start[i])
        if ($time >= quiet_start[i] && $time < quiet_end[i] && !ring_busy.exists(ring_cycle)) begin
          quiet_checked++;
          if (ring_out !== 1'b0)
            fail($sformatf("ring_out %b at ring_clk cycle %0d, outside every frame", ring_out, ring_cycle));
        end
      #(RING_PERIOD);
    end
  end

  // status pins
  logic [191:0] status_queue [$];

  task automatic status_checker();
    longint t;
    longint t_to;
    logic [1:0] mask, value;
    while (status_queue.size() > 0) begin
      automatic logic [191:0] entry = status_queue.pop_front();
      t = longint'(entry[175:128]);
      t_to = longint'(entry[127:64]);
      mask = entry[1:0];
      value = entry[3:2];
      while (1) begin
        @(posedge ring_clk);
        if ($time + RING_SAMPLE >= t_to) break;
        if ($time + RING_SAMPLE < t) continue;
        #(RING_SAMPLE);
        status_checked++;
        if (((status ^ value) & mask) != 0)
          fail($sformatf("status pins %b, expected %b under mask %b", status, value, mask));
      end
    end
  endtask

  // quarter points of the link clock
  // the pins are taken as they stood before their first change at or after a quarter point, which gives the
  // value at that point without a time step of its own
  longint quarter_time = -1;
  int quarter_slot = 0;
  bit quarter_held;
  logic [15:0] quarter_data;
  logic [1:0] quarter_clock;
  logic [15:0] settled_data;
  logic [1:0] settled_clock;
  bit quarter_rise_held [2];
  longint quarter_rise_time [2];
  int quarter_rise_count [2];

  initial forever begin
    @(link_data or link_clk);
    if (quarter_time >= 0 && !quarter_held && $time >= quarter_time) begin
      quarter_held = 1'b1;
      quarter_data = settled_data;
      quarter_clock = settled_clock;
    end
    settled_data = link_data;
    settled_clock = link_clk;
  end

  task automatic arm_quarter(longint t, int index);
    quarter_time = t;
    quarter_slot = index;
    quarter_held = 1'b0;
    quarter_rise_held = '{1'b0, 1'b0};
    settled_data = link_data;
    settled_clock = link_clk;
  endtask

  task automatic take_quarter(output logic [15:0] data, output logic [1:0] clock, output longint last_rise [2],
                              output int rises [2]);
    if ($time < quarter_time)
      wait_until(quarter_time);
    data = quarter_held ? quarter_data : link_data;
    clock = quarter_held ? quarter_clock : link_clk;
    for (int c = 0; c < 2; c++) begin
      last_rise[c] = quarter_rise_held[c] ? quarter_rise_time[c] : rise_time[c];
      rises[c] = quarter_rise_held[c] ? quarter_rise_count[c] : rise_count[c][quarter_slot];
    end
    quarter_time = -1;
  endtask

  // link clocks: every rising edge in a checked slot must be where the model puts it
  for (genvar clock = 0; clock < 2; clock++) begin : g_clock_watch
    always @(posedge link_clk[clock]) begin
      automatic longint index = $time / CROSSING;
      automatic longint offset = $time % CROSSING;
      if (quarter_time >= 0 && !quarter_rise_held[clock] && $time >= quarter_time) begin
        quarter_rise_held[clock] = 1'b1;
        quarter_rise_time[clock] = rise_time[clock];
        quarter_rise_count[clock] = rise_count[clock][quarter_slot];
      end
      rise_time[clock] = $time;
      if (index < slot.size() && slot[index][112]) begin
        rise_count[clock][index]++;
        if (offset != longint'(slot[index][63:48]))
          fail($sformatf("link_clk[%0d] rises %0d ps into slot %0d, expected %0d", clock, offset, index,
                         slot[index][63:48]));
      end
    end
  end

  longint trace_from = -1;
  longint trace_to = -1;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  task automatic link_checker();
    logic [15:0] a_first, a_second, b_first, b_second;
    logic [1:0] clock_high_first, clock_high_second, clock_low_first, clock_low_second;
    longint last_rise [2], rise_unused [2];
    int rises [2], count_unused [2];
    longint t_rise;
    int pending = -1;

    // a slot is checked once its last quarter point has passed, at the next slot's first sample
    for (int j = 0; j < slot.size(); j++) begin
      if (!slot[j][112]) continue;
      t_rise = longint'(j) * CROSSING + longint'(slot[j][63:48]);
      if (t_rise + CROSSING > end_time) break;

      wait_until(t_rise + CORE_PERIOD / 2);
      if (pending >= 0) begin
        take_quarter(b_second, clock_low_second, last_rise, rises);
        check_slot(pending, a_first, a_second, b_first, b_second, clock_high_first, clock_high_second,
                   clock_low_first, clock_low_second, last_rise, rises);
      end
      a_first = link_data;
      clock_high_first = link_clk;
      arm_quarter(t_rise + 5 * CORE_PERIOD / 4, j);

      wait_until(t_rise + 2 * CORE_PERIOD);
      b_first = link_data;
      clock_low_first = link_clk;
      take_quarter(a_second, clock_high_second, rise_unused, count_unused);
      arm_quarter(t_rise + 11 * CORE_PERIOD / 4, j);
      pending = j;
    end

    if (pending >= 0) begin
      wait_until(end_time);
      take_quarter(b_second, clock_low_second, last_rise, rises);
      check_slot(pending, a_first, a_second, b_first, b_second, clock_high_first, clock_high_second,
                 clock_low_first, clock_low_second, last_rise, rises);
    end
    link_done = 1'b1;
  endtask

  task automatic check_slot(int j, logic [15:0] a_first, logic [15:0] a_second, logic [15:0] b_first,
                            logic [15:0] b_second, logic [1:0] clock_high_first, logic [1:0] clock_high_second,
                            logic [1:0] clock_low_first, logic [1:0] clock_low_second, longint last_rise [2],
                            int rises [2]);
    logic [15:0] a_expect, b_expect, mask, latency_links;
    longint t_rise, word, group;
    t_rise = longint'(j) * CROSSING + longint'(slot[j][63:48]);
    a_expect = slot[j][15:0];
    b_expect = slot[j][31:16];
    mask = slot[j][47:32];
    latency_links = slot[j][79:64];
    word = longint'(slot[j][103:80]);
    group = longint'(slot[j][111:104]);

    slots_checked++;
    if (j >= trace_from && j <= trace_to)
      $display("trace slot %0d: A %h B %h, expected A %h B %h mask %h", j, a_first, b_first, a_expect, b_expect,
               mask);
    if (clock_high_first !== 2'b11 || clock_high_second !== 2'b11 || clock_low_first !== 2'b00
        || clock_low_second !== 2'b00)
      fail($sformatf("slot %0d: link_clk %b %b while high, %b %b while low", j, clock_high_first,
                     clock_high_second, clock_low_first, clock_low_second));
    if (rises[0] != 1 || rises[1] != 1)
      fail($sformatf("slot %0d: link_clk rose %0d and %0d times", j, rises[0], rises[1]));
    if (((a_first ^ a_expect) & mask) != 0 || ((a_second ^ a_expect) & mask) != 0)
      fail($sformatf("slot %0d: A bits %h %h, expected %h under mask %h", j, a_first, a_second, a_expect,
                     mask));
    if (((b_first ^ b_expect) & mask) != 0 || ((b_second ^ b_expect) & mask) != 0)
      fail($sformatf("slot %0d: B bits %h %h, expected %h under mask %h", j, b_first, b_second, b_expect,
                     mask));
    for (int n = 0; n < 16; n++)
      if (mask[n]) begin
        bits_checked += 2;
        if (window_start >= 0 && t_rise >= window_start && t_rise + CROSSING <= window_end)
          window_bits += 2;
      end

    for (int n = 0; n < 16; n++)
      if (latency_links[n] && a_first[n] && word < edge_time.size()) begin
        automatic longint latency = last_rise[n / 8] - edge_time[word];
        latency_samples++;
        if (real'(latency) > latency_max) latency_max = real'(latency);
        if (!group_used[group]) begin
          group_used[group] = 1'b1;
          group_low[group] = latency;
          group_high[group] = latency;
        end
        if (latency < group_low[group]) group_low[group] = latency;
        if (latency > group_high[group]) group_high[group] = latency;
      end
  endtask

  // test mode tail: every domain runs on core_clk, so both link clocks follow it
  task automatic link_clock_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4);
      test_mode_checked++;
      if (link_clk !== 2'b11)
        fail($sformatf("test mode: link_clk %b a quarter cycle after core_clk rose", link_clk));
      @(negedge core_clk);
      #(CORE_PERIOD / 4);
      if (link_clk !== 2'b00)
        fail($sformatf("test mode: link_clk %b a quarter cycle after core_clk fell", link_clk));
    end
  endtask

  task automatic test_mode_check();
    test_mode = 1'b1;
    #(20 * CORE_PERIOD);
    rst_n = 1'b0;
    last_reset = $time;
    repeat (50) begin
      #(RESET_LENGTH / 50);
      if (link_clk !== 2'b00)
        fail($sformatf("test mode: link_clk %b while rst_n is low", link_clk));
    end
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    link_clock_cycles(64);

    // the output registers are in the chains, so the pads are not checked while shifting
    scan_en = 1'b1;
    repeat (40) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    scan_en = 1'b0;
    link_clock_cycles(64);
    $display("bench: %0d test mode cycles checked", test_mode_checked);
  endtask

  task automatic finish_run();
    longint spread = 0;
    $display("bench: %0d slots and %0d link bits checked, %0d ring frames, %0d status samples",
             slots_checked, bits_checked, ring_checked, status_checked);
    if (quiet_start.size() > 0)
      $display("bench: %0d ring frames dropped, %0d idle ring samples", ring_dropped, quiet_checked);
    if (slots_checked == 0)
      fail("no link slot was checked");
    if (window_start >= 0) begin
      $display("FIGURE link_mbps %0.1f", real'(window_bits) * 1.0e6 / real'(window_end - window_start));
      $display("FIGURE workload_start_ns %0d", window_start / 1000);
      $display("FIGURE workload_end_ns %0d", window_end / 1000);
    end
    if (latency_samples > 0) begin
      for (int k = 0; k < 256; k++)
        if (group_used[k] && group_high[k] - group_low[k] > spread)
          spread = group_high[k] - group_low[k];
      $display("FIGURE l1a_latency_bx %0.3f", latency_max / 24950.0);
      $display("FIGURE l1a_latency_spread_cycles %0.2f", real'(spread) / real'(CORE_PERIOD));
    end
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
