// ----------------------------------------------------------------------------
// sld_stall_tb.sv  Stall sweep testbench of the sld label handshake
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_stall_tb;
  import sld_model_pkg::*;
  import sld_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  real clk_period  = 7.27;
  real ring_period = 50.0;
  real ring_phase;
  int  seed        = 1;
  real time_limit_us;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    ring_phase = 3.0 + ($urandom_range(0, 400) / 10.0);
  end

  initial begin
    #(1.0);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial if (!ring_map_checked) $fatal(1, "ring map: agreement check did not run");

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [19:0] pix_data        = '0;
  logic        pix_line_start  = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic        pix_valid       = 1'b0;
  logic [39:0] label_data;
  logic        label_valid;
  logic        label_ready     = 1'b1;
  logic        rst_n           = 1'b0;
  logic        ring_rst_n      = 1'b0;
  logic        ring_si         = 1'b0;
  logic        ring_shift      = 1'b0;
  logic        ring_capture    = 1'b0;
  logic        ring_update     = 1'b0;
  logic        ring_so;
  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [9:0]  scan_in         = '0;
  logic [9:0]  scan_out;
  logic        bist_en         = 1'b0;
  logic [5:0]  bist_men        = '0;
  logic        bist_wen        = 1'b0;
  logic        bist_ren        = 1'b0;
  logic [7:0]  bist_addr       = '0;
  logic [47:0] bist_din        = '0;
  logic [2:0]  bist_sel        = '0;
  logic [47:0] bist_dout;

  sld dut (
    .pix_data        (pix_data),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .pix_valid       (pix_valid),
    .label_data      (label_data),
    .label_valid     (label_valid),
    .label_ready     (label_ready),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_si),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_so         (ring_so),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_sel        (bist_sel),
    .bist_dout       (bist_dout)
  );

  // ==========================================================================
  // Errors and the watchdog
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  initial begin
    time_limit_us = 8000.0;
    void'($value$plusargs("limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, run still going after %0.0f us, %0d rows started, %0d finished",
             time_limit_us, line_count, rows_finished);
    $finish;
  end

  // ==========================================================================
  // Rows and stall patterns
  // ==========================================================================

  // label_ready is low for `low` cycles out of every `low + high`, starting
  // `phase` cycles after the anchor edge
  typedef struct {
    int low;
    int high;
    int phase;
  } stall_pattern_t;

  localparam stall_pattern_t NO_STALL = '{0, 1, 0};

  localparam int TRUNCATION_NEVER    = 0;
  localparam int TRUNCATION_REQUIRED = 1;

  class stall_row;
    row_plan        plan;
    string          kind;
    stall_pattern_t pattern;
    bit             anchor;
    bit             frame_allowed;
    bit             frame;
    bit             copy;
    int             truncation;
    int             index;
  endclass

  class row_record;
    int     row;
    string  kind;
    label_t label [$];
    int     stripes;
    int     received;
    int     truncation;
    bit     truncated;
    bit     copy;
    bit     done;
  endclass

  stall_row  plan_queue [$];
  stall_row  sent_queue [$];
  row_record expected [$];
  row_record row_by_index [int];
  real       line_time [$];
  int        rows_pushed   = 0;
  int        line_count    = 0;
  int        rows_finished = 0;

  function automatic void push(stall_row s);
    s.index = rows_pushed;
    rows_pushed++;
    plan_queue.push_back(s);
  endfunction

  function automatic stall_row make_row(row_plan p, string kind, stall_pattern_t pattern, bit anchor);
    stall_row s;
    s               = new();
    s.plan          = p;
    s.kind          = kind;
    s.pattern       = pattern;
    s.anchor        = anchor;
    s.frame_allowed = 0;
    s.frame         = 0;
    s.copy          = 0;
    s.truncation    = TRUNCATION_NEVER;
    return s;
  endfunction

  // ==========================================================================
  // Settings as the bench knows them
  // ==========================================================================

  settings_t core_values;
  settings_t committed_values;
  settings_t update_set [2];
  real       commit_time       = 0;
  int        updates_committed = 0;
  int        copies_assigned   = 0;
  int        copies_done       = 0;
  int        copies_truncated  = 0;
  int        copies_in_stall   = 0;
  bit        updates_enabled   = 0;

  function automatic bit update_pending();
    return updates_committed > copies_assigned;
  endfunction

  // ==========================================================================
  // Pixel and ready driver
  // ==========================================================================

  // One block drives the pixels and label_ready, so that a row's stall
  // pattern is anchored at a fixed edge after the row's last beat.
  stall_row       current;
  int             beat;
  stall_pattern_t pattern         = NO_STALL;
  stall_pattern_t pattern_next;
  bit             pattern_request = 0;
  int             pattern_count   = 0;
  bit             hold_low        = 0;

  always @(posedge clk) begin : driver
    int  period;
    bit  low;
    bit  frame;

    if (pattern_request) begin
      pattern         = pattern_next;
      pattern_count   = 0;
      pattern_request = 0;
    end

    // row end anchors the pattern for the back-end time of that row
    if (current != null && beat == current.plan.beats) begin
      if (current.anchor) begin
        pattern       = current.pattern;
        pattern_count = 0;
      end
      current = null;
    end

    if (current == null && plan_queue.size() > 0) begin
      current = plan_queue.pop_front();
      beat    = 0;
    end

    if (current == null) begin
      pix_valid       <= 1'b0;
      pix_line_start  <= 1'b0;
      pix_frame_start <= 1'b0;
    end else begin
      if (beat == 0) begin
        frame = current.plan.frame_start;
        if (current.frame_allowed && update_pending() && $realtime >= commit_time + 8 * clk_period) begin
          frame        = 1;
          current.copy = 1;
          copies_assigned++;
        end
        current.frame = frame;
        sent_queue.push_back(current);
      end
      pix_valid       <= 1'b1;
      pix_line_start  <= beat == 0;
      pix_frame_start <= beat == 0 && current.frame;
      pix_data        <= {current.plan.pixel[2*beat+1][9:0], current.plan.pixel[2*beat][9:0]};
      beat++;
    end

    period = pattern.low + pattern.high;
    low    = hold_low || (pattern.low > 0 && (pattern_count + period - pattern.phase) % period < pattern.low);
    label_ready <= !low;
    pattern_count++;
  end

  task automatic request_pattern(stall_pattern_t p);
    pattern_next    = p;
    pattern_request = 1;
  endtask

  // ==========================================================================
  // Monitor and label checker
  // ==========================================================================

  int  row_counter      = 0;
  bit  first_line       = 1;
  bit  ready_seen [2]   = '{1'b1, 1'b1};
  int  labels_checked   = 0;
  int  ready_falls      = 0;
  int  stall_cycles     = 0;
  int  rows_truncated   = 0;
  int  partial_rows     = 0;
  bit  monitor_on       = 0;

  function automatic bit truncated_form(label_t l, row_record r);
    return l.stripe == 0 && l.column == 0 && l.confidence == 0 && l.unresolved && l.end_of_row &&
           l.row == r.row[10:0];
  endfunction

  function automatic void line_start_seen(stall_row s, real t);
    row_record    r;
    sld_row_model m;

    if (s.frame || first_line)
      row_counter = 0;
    else
      row_counter = (row_counter + 1) % ROW_NUMBERS;
    first_line = 0;

    if (s.copy) begin
      if (t < commit_time + 5 * clk_period)
        fail("bench: frame start too close to the update that it copies");
      core_values = committed_values;
      if (ready_seen[0] !== 1'b1)
        copies_in_stall++;
    end

    m = stimulus::decode(s.plan, core_values, row_counter);
    r = new();
    r.row        = row_counter;
    r.kind       = s.kind;
    r.label      = m.label;
    r.stripes    = m.window.size();
    r.received   = 0;
    r.truncation = s.truncation;
    r.truncated  = 0;
    r.copy       = s.copy;
    r.done       = 0;
    expected.push_back(r);
    row_by_index[s.index] = r;
    line_time.push_back(t);
    line_count++;
  endfunction

  function automatic void finish_row(row_record r, bit truncated);
    r.truncated = truncated;
    r.done      = 1;
    if (truncated) begin
      rows_truncated++;
      if (r.received > 0)
        partial_rows++;
      if (r.copy)
        copies_truncated++;
    end
    if (r.truncation == TRUNCATION_REQUIRED && !truncated)
      fail($sformatf("row %0d (%s, %0d stripes): decoded in full through a stall over its deadline",
                     r.row, r.kind, r.stripes));
    if (r.copy)
      copies_done++;
    void'(expected.pop_front());
    rows_finished++;
  endfunction

  function automatic void label_seen(label_t got);
    row_record r;
    if (expected.size() == 0) begin
      fail($sformatf("label with no row outstanding: %s", label_text(got)));
      return;
    end
    r = expected[0];

    if (r.received < r.label.size() && got == r.label[r.received]) begin
      r.received++;
      if (got.end_of_row)
        finish_row(r, 0);
    end else if (r.truncation == TRUNCATION_REQUIRED && truncated_form(got, r)) begin
      finish_row(r, 1);
    end else begin
      if (r.truncation == TRUNCATION_REQUIRED)
        fail($sformatf("row %0d (%s, %0d stripes) label %0d: expected %s or the truncated-row label, got %s",
                       r.row, r.kind, r.stripes, r.received,
                       r.received < r.label.size() ? label_text(r.label[r.received]) : "nothing",
                       label_text(got)));
      else if (r.received < r.label.size())
        fail($sformatf("row %0d (%s, %0d stripes) label %0d: expected %s, got %s", r.row, r.kind,
                       r.stripes, r.received, label_text(r.label[r.received]), label_text(got)));
      else
        fail($sformatf("row %0d (%s): extra label after %0d: %s", r.row, r.kind, r.received,
                       label_text(got)));
      // resynchronize at the end of the row
      if (got.end_of_row)
        finish_row(r, 0);
      else
        r.received++;
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (monitor_on) begin
      if (label_valid === 1'b1) begin
        if (ready_seen[1] !== 1'b1)
          fail("label_valid is 1 at the second edge after label_ready was sampled 0");
        labels_checked++;
        label_seen(label_t'(label_data));
      end else if (label_valid !== 1'b0) begin
        fail("label_valid is unknown");
      end
      if (ready_seen[0] === 1'b1 && label_ready === 1'b0)
        ready_falls++;
      if (label_ready === 1'b0)
        stall_cycles++;
    end
    ready_seen[1] = ready_seen[0];
    ready_seen[0] = label_ready;

    if (pix_valid === 1'b1 && pix_line_start === 1'b1)
      line_start_seen(sent_queue.pop_front(), $realtime);
  end

  // ==========================================================================
  // Control ring
  // ==========================================================================

  task automatic ring_pins(bit capture, bit shift, bit update, bit si);
    @(negedge ring_clk);
    ring_capture <= capture;
    ring_shift   <= shift;
    ring_update  <= update;
    ring_si      <= si;
  endtask

  task automatic ring_load(settings_t values);
    ring_t image;
    image = ring_image(values, 3'b000);
    ring_pins(1, 0, 0, 0);
    for (int p = 0; p < RING_LENGTH; p++)
      ring_pins(0, 1, 0, image[p]);
    ring_pins(0, 0, 0, 0);
  endtask

  // Updates alternate between two sets. Each is committed only after the
  // copy of the one before has left the back end and its acknowledge has
  // had time to cross, because an update that meets an outstanding request
  // is ignored.
  initial begin : ring_updates
    settings_t values;
    wait (updates_enabled);
    forever begin
      values = update_set[updates_committed % 2];
      ring_load(values);
      wait (copies_done == updates_committed);
      #(8 * ring_period);
      wait (copies_done == updates_committed);
      if (!updates_enabled)
        break;
      ring_pins(0, 0, 1, 0);
      @(posedge ring_clk);
      committed_values = values;
      commit_time      = $realtime;
      updates_committed++;
      ring_pins(0, 0, 0, 0);
    end
  end

  // ==========================================================================
  // Row builders
  // ==========================================================================

  int_queue_t series;

  // Stripes from a random point of the De Bruijn series, so that most of
  // them match a projected window and the traceback follows real pointers
  function automatic row_plan stripe_row(int stripes, int beats);
    int_queue_t symbol;
    row_plan    p;
    int         first;
    first = $urandom_range(0, series.size() - 1);
    for (int k = 0; k < stripes; k++)
      symbol.push_back(series[(first + k) % series.size()]);
    if (stripes == 0)
      p = stimulus::flat_row($urandom_range(0, 1023));
    else
      p = stimulus::alternating_row(stimulus::pattern_widths(symbol), $urandom_range(8, 40));
    p.beats = beats;
    return p;
  endfunction

  function automatic void check_stripes(row_plan p, int low, int high, string kind);
    sld_row_model m;
    m = stimulus::decode(p, pattern_settings(0), 0);
    if (m.window.size() < low || m.window.size() > high)
      fail($sformatf("stimulus: %s row has %0d stripes, expected %0d to %0d", kind,
                     m.window.size(), low, high));
  endfunction

  task automatic wait_line(int index);
    wait (line_count > index);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // ==========================================================================
  // Stall sweep
  // ==========================================================================

  // Every row carries one stall pattern for the time that it spends in the
  // back end, and K = low + high successive rows of a kind take the K
  // phases of that pattern. A stall then begins after every count of
  // enabled edges from the take of the row, from 0 (ready falls in the
  // cycle of the take) to the row's last label.
  //
  // Row lengths give each row its 2n + 48 enabled cycles at the slowest
  // pattern, (low + high) / high = 4.4, with about 60 cycles for the code
  // unit to finish a row and for the longest stall before the take.
  task automatic sweep_kind(string kind, int low_stripes, int high_stripes, int beats,
                            stall_pattern_t patterns [$]);
    int       rows;
    stall_row s;
    row_plan  p;
    rows = 0;
    foreach (patterns[i])
      for (int phase = 0; phase < patterns[i].low + patterns[i].high; phase++) begin
        stall_pattern_t pattern;
        pattern       = patterns[i];
        pattern.phase = phase;
        if (kind == "full")
          p = stimulus::pattern_row(3);
        else
          p = stripe_row($urandom_range(low_stripes, high_stripes), beats);
        if (rows == 0)
          check_stripes(p, low_stripes, high_stripes, kind);
        s               = make_row(p, kind, pattern, 1);
        s.frame_allowed = 1;
        push(s);
        rows++;
      end
    $display("%9.1f us  sweep of %s rows, %0d to %0d stripes, %0d beats: %0d rows queued",
             $realtime / 1000.0, kind, low_stripes, high_stripes, beats, rows);
    wait (plan_queue.size() < 4);
  endtask

  task automatic sweep_section();
    stall_pattern_t patterns [$];
    stall_pattern_t light [$];

    patterns = '{'{1, 1, 0}, '{2, 1, 0}, '{1, 2, 0}, '{3, 1, 0}, '{1, 3, 0},
                 '{2, 3, 0}, '{3, 2, 0}, '{3, 5, 0}, '{6, 4, 0}, '{17, 5, 0}};
    // 128 stripes fill a row of 1,024 beats, so these patterns keep at least
    // half of the cycles enabled
    light    = '{'{1, 1, 0}, '{1, 2, 0}, '{2, 2, 0}, '{3, 3, 0}, '{1, 3, 0}};

    sweep_kind("empty",          0,   0, 288, patterns);
    sweep_kind("one stripe",     1,   1, 288, patterns);
    sweep_kind("few stripes",    2,   6, 352, patterns);
    sweep_kind("one per column", 32, 32, 576, patterns);
    sweep_kind("over columns",   36, 44, 672, patterns);
    sweep_kind("full",           128, 128, ROW_BEATS, light);
  endtask

  // ==========================================================================
  // Truncation
  // ==========================================================================

  localparam int TRUNCATION_BEATS = 384;

  // Rows w0 to w[count + 1] of 384 beats. label_ready is held low from
  // before the take of w0 to 128 cycles after the line start of w[count + 1],
  // past the deadlines of w0 to w[count - 1], which are truncated, and well
  // before the deadline of w[count]. The release pattern then sweeps the pops
  // of the truncated-row list. With middle set, w0 has 40 or more stripes and
  // the stall begins once ten of its labels have left. With copy set, w1
  // starts a frame that carries a settings update.
  task automatic truncation_variant(int count, bit middle, bit copy, stall_pattern_t release_pattern);
    int        first;
    row_record head;
    stall_row  s;
    row_plan   p;

    if (copy)
      while (!update_pending())
        @(posedge clk);
    first = rows_pushed;
    for (int i = 0; i <= count + 1; i++) begin
      if (i == 0 && middle)
        p = stripe_row($urandom_range(40, 44), TRUNCATION_BEATS);
      else
        p = stripe_row($urandom_range(1, 6), TRUNCATION_BEATS);
      s               = make_row(p, "truncation", NO_STALL, 0);
      s.frame_allowed = copy && i == 1;
      s.truncation    = i < count ? TRUNCATION_REQUIRED : TRUNCATION_NEVER;
      push(s);
    end

    wait_line(first);
    request_pattern(NO_STALL);
    if (middle) begin
      head = row_by_index[first];
      while (head.received < 10 && !head.done)
        @(posedge clk);
      #(clk_period / 4.0);
    end else begin
      wait_until(line_time[first] + (300 - 0.5) * clk_period);
    end
    hold_low = 1;

    wait_line(first + count + 1);
    wait_until(line_time[first + count + 1] + (128 - 0.5) * clk_period);
    request_pattern(release_pattern);
    hold_low = 0;
  endtask

  task automatic truncation_section();
    stall_pattern_t release_patterns [$];
    int             variant;

    release_patterns = '{'{1, 1, 0}, '{1, 1, 1}, '{1, 2, 0}, '{1, 2, 1}, '{1, 2, 2},
                         '{2, 1, 0}, '{2, 1, 1}, '{2, 1, 2}};

    // the last sweep row finishes under its own pattern
    push(make_row(stimulus::flat_row(BASE_LEVEL), "padding", NO_STALL, 1));

    $display("%9.1f us  truncation by long stalls, %0d variants", $realtime / 1000.0, 4 * release_patterns.size());
    variant = 0;
    for (int count = 1; count <= 4; count++)
      foreach (release_patterns[i]) begin
        truncation_variant(count, variant % 3 == 2, variant % 2 == 1, release_patterns[i]);
        variant++;
      end
  endtask

  // ==========================================================================
  // Frame start inside a stall
  // ==========================================================================

  localparam int FRAME_BEATS = 512;

  // Rows w0, w1 and w2 of 512 beats, w1 starting a frame with an update.
  // label_ready is low from `lead` cycles ahead of the line start of w1 to
  // `hold` cycles past it, across the take of w0, the last row of the old
  // frame. The pattern that follows runs over the take and copy of w1.
  task automatic frame_variant(int lead, int hold, stall_pattern_t release_pattern);
    int       first;
    stall_row s;

    while (!update_pending())
      @(posedge clk);
    first = rows_pushed;
    for (int i = 0; i < 3; i++) begin
      s               = make_row(stripe_row($urandom_range(1, 6), FRAME_BEATS), "frame", NO_STALL, 0);
      s.frame_allowed = i == 1;
      push(s);
    end

    wait_line(first);
    request_pattern(NO_STALL);
    wait_until(line_time[first] + (FRAME_BEATS - lead - 0.5) * clk_period);
    hold_low = 1;
    wait_line(first + 1);
    if (!row_by_index[first + 1].copy)
      fail("bench: the frame row of a stall variant carries no update");
    wait_until(line_time[first + 1] + (hold - 0.5) * clk_period);
    request_pattern(release_pattern);
    hold_low = 0;
  endtask

  task automatic frame_section();
    stall_pattern_t release_patterns [$];
    release_patterns = '{'{1, 1, 0}, '{1, 1, 1}, '{1, 2, 1}, '{2, 2, 0}, '{2, 2, 3}, '{1, 3, 2}};
    $display("%9.1f us  frame starts inside stalls, %0d variants", $realtime / 1000.0, release_patterns.size());
    foreach (release_patterns[i])
      frame_variant(1 + 4 * i, 40 + 20 * i, release_patterns[i]);
  endtask

  // ==========================================================================
  // Start, warm-up and verdict
  // ==========================================================================

  // Frame starts on rows 0, 3 and 6 serve the reload that each reset
  // release requests, before the first update is committed.
  task automatic start_bench();
    stall_row s;
    core_values   = reset_settings();
    series        = de_bruijn();
    update_set[0] = pattern_settings(0);
    update_set[1] = pattern_settings(5);
    update_set[1].penalty_same     = 12;
    update_set[1].penalty_skip1    = 6;
    update_set[1].penalty_skip2    = 20;
    update_set[1].unresolved_limit = 5;
    update_set[1].margin           = 3;

    repeat (6) @(posedge ring_clk);
    #(3.3);
    ring_rst_n = 1'b1;
    #(11.1);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    monitor_on = 1;

    for (int i = 0; i < 8; i++) begin
      s = make_row(stimulus::flat_row(BASE_LEVEL), "warm-up", NO_STALL, 1);
      s.plan.beats       = 128;
      s.plan.frame_start = i % 3 == 0;
      push(s);
    end
    fork
      begin
        wait (rows_finished >= 7);
        #(8 * ring_period);
        updates_enabled = 1;
      end
    join_none
  endtask

  task automatic drain();
    fork
      wait (plan_queue.size() == 0 && expected.size() == 0 && line_count == rows_pushed);
      begin
        repeat (20000) @(posedge clk);
        fail($sformatf("drain: %0d rows without their end-of-row label", expected.size()));
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk);
  endtask

  initial begin : run_sequence
    #(0.5);
    start_bench();
    sweep_section();
    truncation_section();
    frame_section();

    // a full row ends the last short row
    updates_enabled = 0;
    wait (plan_queue.size() == 0);
    request_pattern(NO_STALL);
    push(make_row(stimulus::flat_row(BASE_LEVEL), "last", NO_STALL, 1));
    drain();

    if (copies_in_stall == 0 || copies_truncated == 0)
      fail($sformatf("bench: %0d updates copied at a frame start inside a stall, %0d on a truncated row",
                     copies_in_stall, copies_truncated));
    if (partial_rows == 0)
      fail("bench: no row was truncated after some of its labels had left");
    $display("summary: %0d rows, %0d labels, %0d ready falls, %0d stalled cycles",
             rows_finished, labels_checked, ready_falls, stall_cycles);
    $display("summary: %0d rows truncated (%0d after some labels), %0d updates, %0d copied inside a stall, %0d on a truncated row",
             rows_truncated, partial_rows, updates_committed, copies_in_stall, copies_truncated);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
