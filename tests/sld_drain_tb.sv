// ----------------------------------------------------------------------------
// sld_drain_tb.sv  Truncated-row drain testbench of the sld label output
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_drain_tb;
  import sld_model_pkg::*;
  import sld_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  real clk_period  = 7.27;
  real ring_period = 50.0;
  real ring_phase;
  int  seed        = 1;
  int  variant     = 0;
  real time_limit_us;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    ring_phase = 3.0 + ($urandom_range(0, 400) / 10.0);
    variant    = ((seed % 3) + 2) % 3;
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
  // Sizes and sections
  // ==========================================================================

  localparam int LIST_ROWS        = 4;
  localparam int COUNT_LIMIT      = 2047;
  localparam int TRUNCATION_LIMIT = LIST_ROWS + COUNT_LIMIT;
  localparam int SHORT_BEATS      = 32;
  localparam int LEAD_BEATS       = 256;
  localparam int MAX_RUN_EDGES    = 1 << 20;

  // A row start reaches the banks 13 edges after its line start, and that
  // edge truncates the row two back. label_ready is held low when sampled 7
  // to 21 edges after every line start, so no truncated-row label is loaded
  // from 5 edges before a truncation to 9 edges after it, and the list and
  // the count are known at every truncation.
  localparam int DEADLINE_EDGES   = 13;
  localparam int GUARD_FIRST      = 7;
  localparam int GUARD_LAST       = 21;

  // Latest edge, counted from the row end at the banks, at which the code
  // unit finishes a row whose stripes all lie in its first half
  localparam int CODE_ALLOWANCE   = 64;

  localparam int SECTION_START    = 0;
  localparam int SECTION_PLAIN    = 1;
  localparam int SECTION_LIST     = 2;
  localparam int SECTION_LINES    = 3;
  localparam int SECTION_QUIET    = 4;
  localparam int SECTION_LAST_ROW = 5;
  localparam int SECTION_CLEAR    = 6;
  localparam int SECTIONS         = 7;

  string section_name [SECTIONS] = '{"start", "plain", "overflow drain", "saturated drain",
                                     "saturated stall", "row 2047", "clear"};

  // ==========================================================================
  // Errors and the watchdog
  // ==========================================================================

  int errors  = 0;
  int cycle   = 0;
  int section = SECTION_START;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, clk edge %0d, seed %0d: %s", $realtime, cycle, seed, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  initial begin
    time_limit_us = 4000.0;
    void'($value$plusargs("limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, run still going after %0.0f us in the %s section, %0d line starts, %0d rows waiting, list %0d, count %0d",
             time_limit_us, section_name[section], line_count, pending.size(), list_count, count_held);
    $finish;
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  typedef enum int {FATE_OPEN, FATE_DECODED, FATE_LISTED, FATE_COUNTED, FATE_UNLABELLED} fate_t;

  class drain_row;
    row_plan plan;
    string   kind;
    int      section;
    bit      frame_allowed;
    bit      wait_drained;
    int      idle_after;
    bit      frame;
    bit      copy;
    int      index;

    function new(row_plan p, string name, int part);
      plan          = p;
      kind          = name;
      section       = part;
      frame_allowed = 0;
      wait_drained  = 0;
      idle_after    = 0;
      frame         = 0;
      copy          = 0;
      index         = -1;
    endfunction
  endclass

  class row_record;
    int     index;
    int     row;
    string  kind;
    int     section;
    label_t label [$];
    int     stripes;
    int     received;
    fate_t  fate;
    bit     ended;
    bit     copy;
    bit     distinguishes;
    int     end_edge;
    int     free_edge;
  endclass

  function automatic string fate_text(fate_t fate);
    case (fate)
      FATE_OPEN:       return "open";
      FATE_DECODED:    return "decoded";
      FATE_LISTED:     return "listed";
      FATE_COUNTED:    return "counted";
      default:         return "unlabelled";
    endcase
  endfunction

  drain_row  plan_queue [$];
  drain_row  sent_queue [$];
  row_record rows [$];
  row_record pending [$];
  int        line_edge [$];
  int        recent_lines [$];
  int        line_count = 0;

  typedef struct {
    int index;
    int decision;
  } deadline_t;

  deadline_t deadlines [$];

  // truncated rows as the block must hold them
  int list_count      = 0;
  int count_held      = 0;
  bit count_was_full  = 0;
  int pops            = 0;
  int last_end_edge   = 0;

  // per section
  int truncated_rows [SECTIONS];
  int listed_rows [SECTIONS];
  int counted_rows [SECTIONS];
  int unlabelled_rows [SECTIONS];
  int decoded_rows [SECTIONS];
  int partial_rows [SECTIONS];
  int required_rows [SECTIONS];
  int distinguishing_rows [SECTIONS];
  int lost_with_room [SECTIONS];
  int counted_after_full [SECTIONS];
  int labels_checked = 0;
  int last_row_listed = 0;

  // enabled edges up to each edge, for the budget of 2n + 48
  int enabled_at [MAX_RUN_EDGES];
  int enabled_total = 0;

  // ==========================================================================
  // Settings and the truncated-rows flag as the bench knows them
  // ==========================================================================

  settings_t core_values;
  settings_t previous_values;
  settings_t committed_values;
  settings_t ring_values;
  int        updates_committed = 0;
  int        copies_assigned   = 0;
  int        copies_done       = 0;
  real       commit_time       = 0;
  real       ack_time          = 0;
  bit        copy_waits_count  = 0;
  int        copy_section      = -1;

  function automatic void copy_done();
    copies_done++;
    ack_time = $realtime + 8 * ring_period;
  endfunction

  typedef struct {
    real at;
    bit  value;
  } flag_event_t;

  flag_event_t truncated_events [$];
  bit          truncated_now     = 0;
  int          flag_reads [2]    = '{0, 0};

  function automatic void truncated_flag(bit value, real at);
    if (value != truncated_now) begin
      truncated_events.push_back('{at, value});
      truncated_now = value;
    end
  endfunction

  // A capture reads the flag through two ring_clk stages, so a change in the
  // three ring periods before it may or may not be seen
  function automatic bit truncated_at(real capture, output bit known);
    bit value;
    value = 0;
    known = 1;
    foreach (truncated_events[i]) begin
      if (truncated_events[i].at < capture - 3 * ring_period - 5 * clk_period)
        value = truncated_events[i].value;
      else if (truncated_events[i].at <= capture)
        known = 0;
    end
    return value;
  endfunction

  // ==========================================================================
  // Row builders
  // ==========================================================================

  int_queue_t series;
  int         row_offset = 0;
  row_plan    short_plan;
  row_plan    lead_plan;
  row_plan    middle_plan;

  // Stripes from the De Bruijn series near the projected windows, so that
  // the traceback follows real pointers. A stripe takes at most 24 px.
  function automatic row_plan stripe_row(int stripes, int beats);
    int_queue_t symbol;
    row_plan    p;
    int         first;
    if (stripes == 0) begin
      p = stimulus::flat_row($urandom_range(0, 1023));
    end else begin
      first = row_offset + $urandom_range(0, 12);
      for (int k = 0; k < stripes; k++)
        symbol.push_back(series[(first + k) % series.size()]);
      p = stimulus::alternating_row(stimulus::pattern_widths(symbol), $urandom_range(8, 40));
    end
    p.beats = beats;
    return p;
  endfunction

  function automatic int stripes_that_fit(int beats);
    int most;
    most = (2 * beats - 48) / 24;
    return most > 8 ? 8 : most;
  endfunction

  typedef enum int {FILL_DECODE, FILL_MIXED, FILL_DRAIN, FILL_SQUEEZE} filler_t;

  filler_t filler_kind   = FILL_DECODE;
  bit      filler_on     = 0;
  bit      filler_frames = 0;

  function automatic drain_row filler_row();
    drain_row s;
    row_plan  p;
    int       beats_choice [5] = '{64, 96, 128, 192, 256};
    int       beats;
    int       stripes;
    case (filler_kind)
      FILL_DRAIN: begin
        if (list_count + count_held > 48)
          s = new(short_plan, "short empty", section);
        else
          s = null;
      end
      FILL_SQUEEZE: begin
        p = stripe_row($urandom_range(26, 30), 400);
        s = new(p, "squeeze", section);
      end
      default: s = null;
    endcase
    if (s == null) begin
      if (filler_kind == FILL_DECODE)
        beats = beats_choice[$urandom_range(3, 4)] - 32 * $urandom_range(0, 1);
      else
        beats = beats_choice[$urandom_range(0, 4)];
      stripes = $urandom_range(0, 7) == 0 ? 0 : $urandom_range(1, stripes_that_fit(beats));
      p = stripe_row(stripes, beats);
      s = new(p, "decode", section);
    end
    s.frame_allowed = filler_frames;
    return s;
  endfunction

  // ==========================================================================
  // Label checker
  // ==========================================================================

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // Line of the oldest row still waiting for a label, or the next line
  function automatic int head_index();
    if (pending.size() == 0)
      return line_count;
    return pending[0].index;
  endfunction

  function automatic bit head_ended();
    if (pending.size() == 0)
      return 0;
    return pending[0].ended;
  endfunction

  // Rows end in order. A row without a label ends at its truncation, and
  // the next row waits for the back end from the latest end before it.
  function automatic void end_row(row_record r, int at);
    r.ended    = 1;
    r.end_edge = at;
    while (head_ended()) begin
      last_end_edge = max_int(last_end_edge, pending[0].end_edge);
      void'(pending.pop_front());
      if (pending.size() > 0)
        pending[0].free_edge = last_end_edge;
    end
  endfunction

  function automatic void label_seen(label_t got);
    row_record r;
    label_t    want;

    labels_checked++;
    if (pending.size() == 0) begin
      fail($sformatf("label with no row outstanding: %s", label_text(got)));
      return;
    end
    r = pending[0];

    case (r.fate)
      FATE_LISTED:  want = empty_label(r.row);
      FATE_COUNTED: want = overflow_label();
      default: begin
        if (r.received >= r.label.size()) begin
          fail($sformatf("row %0d (line %0d, %s): label after its end of row: %s", r.row, r.index, r.kind,
                         label_text(got)));
          return;
        end
        want = r.label[r.received];
      end
    endcase

    if (got !== want) begin
      fail($sformatf("%s section, row %0d (line %0d, %s, %0d stripes, %s, %0d labels received): expected %s, got %s",
                     section_name[r.section], r.row, r.index, r.kind, r.stripes, fate_text(r.fate),
                     r.received, label_text(want), label_text(got)));
      if (!got.end_of_row) begin
        if (r.fate == FATE_OPEN)
          r.received++;
        return;
      end
    end

    case (r.fate)
      FATE_OPEN: begin
        r.received++;
        if (!got.end_of_row)
          return;
        r.fate = FATE_DECODED;
        decoded_rows[r.section]++;
        if (r.distinguishes)
          distinguishing_rows[r.section]++;
        if (r.copy)
          copy_done();
      end
      FATE_LISTED: begin
        list_count--;
        pops++;
        if (r.row == OVERFLOW_ROW)
          last_row_listed++;
        if (r.copy)
          copy_done();
      end
      default: begin
        count_held--;
        pops++;
        if (count_held == 0)
          count_was_full = 0;
        if (copy_waits_count) begin
          copy_waits_count = 0;
          copy_done();
        end else if (r.copy) begin
          copy_done();
        end
      end
    endcase
    end_row(r, cycle - 1);
  endfunction

  // ==========================================================================
  // Line starts and deadlines
  // ==========================================================================

  int        row_counter = 0;
  bit        first_line  = 1;
  bit        distinguish = 0;

  function automatic bit labels_differ(label_t a [$], label_t b [$]);
    if (a.size() != b.size())
      return 1;
    foreach (a[i])
      if (a[i] != b[i])
        return 1;
    return 0;
  endfunction

  function automatic void line_start_seen(drain_row s);
    row_record    r;
    sld_row_model m;
    sld_row_model other;

    s.index = line_count;
    if (s.frame || first_line)
      row_counter = 0;
    else
      row_counter = (row_counter + 1) % ROW_NUMBERS;
    first_line = 0;

    if (s.copy) begin
      if ($realtime < commit_time + 5 * clk_period)
        fail("bench: frame start too close to the update that it copies");
      previous_values = core_values;
      core_values     = committed_values;
      copy_section    = s.section;
      distinguish     = previous_values != core_values;
      // the edge unit clears the flags one cycle after its copy
      if (core_values.clear_status)
        truncated_flag(0, $realtime + clk_period);
    end

    m = stimulus::decode(s.plan, core_values, row_counter);
    r = new();
    r.index           = line_count;
    r.row             = row_counter;
    r.kind            = s.kind;
    r.section         = s.section;
    r.label           = m.label;
    r.stripes         = m.window.size();
    r.received        = 0;
    r.fate            = FATE_OPEN;
    r.ended           = 0;
    r.copy            = s.copy;
    r.end_edge        = -1;
    r.free_edge       = -1;
    r.distinguishes   = 0;
    if (distinguish && s.section == copy_section && r.stripes > 0) begin
      other           = stimulus::decode(s.plan, previous_values, row_counter);
      r.distinguishes = labels_differ(m.label, other.label);
    end

    rows.push_back(r);
    pending.push_back(r);
    if (pending.size() == 1)
      r.free_edge = last_end_edge;
    line_edge.push_back(cycle);
    recent_lines.push_back(cycle);
    if (line_count >= 2)
      deadlines.push_back('{line_count - 2, cycle + DEADLINE_EDGES + 1});
    line_count++;
  endfunction

  // Enabled edges that the back end had for a row, from the later of the
  // end of the rows before it and its code unit finishing, to the line
  // start after next
  function automatic int row_budget(row_record r);
    int first;
    int last;
    if (r.free_edge < 0)
      return 0;
    first = max_int(r.free_edge, line_edge[r.index + 1] + DEADLINE_EDGES + CODE_ALLOWANCE);
    last  = line_edge[r.index + 2];
    if (first >= last)
      return 0;
    return enabled_at[last] - enabled_at[first];
  endfunction

  // Decided one edge after the truncation edge, so that a last label loaded
  // at the truncation edge itself counts as a row decoded in full
  function automatic void deadline_reached(row_record r, int truncation_edge);
    int budget;
    int needed;
    budget = row_budget(r);
    needed = 2 * r.stripes + 48;

    if (r.fate == FATE_DECODED) begin
      if (budget >= needed)
        required_rows[r.section]++;
      return;
    end
    if (r.fate != FATE_OPEN) begin
      fail($sformatf("bench: row %0d (line %0d) reached its deadline as %s", r.row, r.index, fate_text(r.fate)));
      return;
    end
    if (budget >= needed)
      fail($sformatf("%s section, row %0d (line %0d, %s, %0d stripes): truncated with %0d enabled cycles before the line start after next, %0d decode it in full",
                     section_name[r.section], r.row, r.index, r.kind, r.stripes, budget, needed));

    truncated_flag(1, $realtime);
    truncated_rows[r.section]++;
    if (r.received > 0)
      partial_rows[r.section]++;

    if (list_count < LIST_ROWS && count_held == 0) begin
      r.fate = FATE_LISTED;
      list_count++;
      listed_rows[r.section]++;
    end else if (count_held < COUNT_LIMIT) begin
      r.fate = FATE_COUNTED;
      if (count_was_full)
        counted_after_full[r.section]++;
      count_held++;
      if (count_held == COUNT_LIMIT)
        count_was_full = 1;
      counted_rows[r.section]++;
    end else begin
      r.fate = FATE_UNLABELLED;
      unlabelled_rows[r.section]++;
      if (list_count < LIST_ROWS)
        lost_with_room[r.section]++;
      if (r.copy)
        copy_waits_count = 1;
      end_row(r, truncation_edge);
    end
  endfunction

  // ==========================================================================
  // Ready generator
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_HOLD, READY_BURST, READY_PULSE} ready_mode_t;

  ready_mode_t ready_mode     = READY_HIGH;
  int          burst_high_max = 12;
  int          burst_low_max  = 8;
  bit          burst_high     = 1;
  int          burst_left     = 0;
  int          pulse_goal     = 0;
  int          last_pulse     = -100;

  function automatic bit in_guard(int sampled);
    foreach (recent_lines[i])
      if (sampled - recent_lines[i] >= GUARD_FIRST && sampled - recent_lines[i] <= GUARD_LAST)
        return 1;
    return 0;
  endfunction

  // Value of label_ready sampled at the next edge. A pulse is one edge high,
  // and the next one waits until the pop that it asked for has been seen.
  function automatic bit next_ready();
    int sampled;
    sampled = cycle + 1;
    if (burst_left == 0) begin
      burst_high = !burst_high;
      burst_left = burst_high ? $urandom_range(1, burst_high_max) : $urandom_range(1, burst_low_max);
    end
    burst_left--;
    while (recent_lines.size() > 0 && sampled - recent_lines[0] > GUARD_LAST)
      void'(recent_lines.pop_front());

    if (ready_mode == READY_HOLD || in_guard(sampled))
      return 0;
    case (ready_mode)
      READY_HIGH:  return 1;
      READY_BURST: return burst_high;
      default: begin
        if (pops < pulse_goal && sampled - last_pulse >= 4) begin
          last_pulse = sampled;
          return 1;
        end
        return 0;
      end
    endcase
  endfunction

  task automatic set_bursts(int high_max, int low_max);
    burst_high_max = high_max;
    burst_low_max  = low_max;
    burst_left     = 0;
  endtask

  // ==========================================================================
  // Clock edge: monitor, deadlines, pixel and ready drivers
  // ==========================================================================

  localparam int DRAIN_WAIT_LIMIT = 40000;

  drain_row current;
  int       beat         = 0;
  int       idle_count   = 0;
  int       drained_wait = 0;
  bit       monitor_on   = 0;
  bit       ready_seen [2] = '{1'b1, 1'b1};

  function automatic bit drained_before(drain_row s);
    return list_count == 0 && count_held == 0 && head_index() >= s.index - 1;
  endfunction

  task automatic drive_idle();
    pix_valid       <= 1'b0;
    pix_line_start  <= 1'b0;
    pix_frame_start <= 1'b0;
  endtask

  task automatic drive_pixels();
    if (current != null) begin
      if (beat >= current.plan.beats) begin
        if (current.wait_drained && !drained_before(current) && drained_wait < DRAIN_WAIT_LIMIT) begin
          drained_wait++;
          if (drained_wait == DRAIN_WAIT_LIMIT)
            fail($sformatf("the truncated rows of the stall have not drained after %0d cycles, list %0d, count %0d",
                           DRAIN_WAIT_LIMIT, list_count, count_held));
        end else if (idle_count < current.idle_after) begin
          idle_count++;
        end else begin
          current = null;
        end
      end
    end

    if (current == null) begin
      if (plan_queue.size() == 0 && filler_on)
        plan_queue.push_back(filler_row());
      if (plan_queue.size() > 0) begin
        current      = plan_queue.pop_front();
        beat         = 0;
        idle_count   = 0;
        drained_wait = 0;
      end
    end

    if (current == null) begin
      drive_idle();
    end else if (beat >= current.plan.beats) begin
      drive_idle();
    end else begin
      if (beat == 0) begin
        current.frame = current.plan.frame_start;
        if (current.frame_allowed && updates_committed > copies_assigned &&
            $realtime >= commit_time + 8 * clk_period) begin
          current.frame = 1;
          current.copy  = 1;
          copies_assigned++;
        end
        sent_queue.push_back(current);
      end
      pix_valid       <= 1'b1;
      pix_line_start  <= beat == 0;
      pix_frame_start <= beat == 0 && current.frame;
      pix_data        <= {current.plan.pixel[2*beat+1][9:0], current.plan.pixel[2*beat][9:0]};
      beat++;
    end
  endtask

  always @(posedge clk) begin : bench_edge
    cycle++;
    enabled_total += int'(ready_seen[0]);
    if (cycle < MAX_RUN_EDGES)
      enabled_at[cycle] = enabled_total;

    if (monitor_on) begin
      if (label_valid === 1'b1) begin
        if (ready_seen[1] !== 1'b1)
          fail("label_valid is 1 at the second edge after label_ready was sampled 0");
        label_seen(label_t'(label_data));
      end else if (label_valid !== 1'b0) begin
        fail("label_valid is unknown");
      end

      if (pix_valid === 1'b1 && pix_line_start === 1'b1)
        line_start_seen(sent_queue.pop_front());

      while (deadlines.size() > 0 && deadlines[0].decision <= cycle) begin
        deadline_t d;
        d = deadlines.pop_front();
        deadline_reached(rows[d.index], d.decision - 1);
      end

      drive_pixels();
      label_ready <= next_ready();
    end

    ready_seen[1] = ready_seen[0];
    ready_seen[0] = label_ready;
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

  // Capture and L shifts. Every position is compared with the image that
  // the bench expects, and `values` is shifted in.
  task automatic ring_access(settings_t values, string name);
    ring_t image;
    ring_t expected;
    real   capture_time;
    bit    known;
    bit    truncated;
    image = ring_image(values, 3'b000);
    ring_pins(1, 0, 0, 0);
    capture_time = $realtime + ring_period / 2.0;
    for (int p = 0; p < RING_LENGTH; p++) begin
      ring_pins(0, 1, 0, image[p]);
      if (p == 0) begin
        truncated = truncated_at(capture_time, known);
        expected  = ring_image(ring_values, {1'b0, truncated, 1'b0});
      end
      if (p == STATUS_TRUNCATED && !known)
        continue;
      if (p == STATUS_TRUNCATED)
        flag_reads[truncated]++;
      if (ring_so !== expected[p])
        fail($sformatf("ring read %s, position %0d (%s): read %b, expected %b", name, p, field_name(p),
                       ring_so, expected[p]));
    end
    ring_pins(0, 0, 0, 0);
    if (known)
      $display("%9.1f us  ring read %s: truncated-rows flag %0d", $realtime / 1000.0, name, truncated);
    else
      $display("%9.1f us  ring read %s: truncated-rows flag not compared, it changed near the capture",
               $realtime / 1000.0, name);
  endtask

  task automatic ring_read(string name);
    ring_access(ring_values, name);
  endtask

  // Wait until the last copy has left the back end and its acknowledge has
  // crossed, because an update that meets an outstanding request is ignored
  task automatic wait_ack();
    while (copies_done != copies_assigned || updates_committed != copies_assigned)
      @(posedge clk);
    wait_until(ack_time);
  endtask

  task automatic ring_write(settings_t values, int offset, string name);
    wait_ack();
    ring_access(values, name);
    ring_pins(0, 0, 1, 0);
    commit_time = $realtime + ring_period / 2.0;
    ring_pins(0, 0, 0, 0);
    ring_values      = values;
    committed_values = values;
    row_offset       = offset;
    updates_committed++;
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_started(drain_row s);
    while (s.index < 0)
      @(posedge clk);
  endtask

  task automatic wait_lines(int count);
    int target;
    target = line_count + count;
    while (line_count < target)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    while (list_count != 0 || count_held != 0)
      @(posedge clk);
  endtask

  task automatic wait_ended(int index);
    while (head_index() <= index)
      @(posedge clk);
  endtask

  // Edge after the guard of the line start of a row. A ring access inside
  // a stall must end before it, or ready would return late.
  task automatic wait_guard_end(drain_row s);
    wait_started(s);
    if (cycle > line_edge[s.index] + GUARD_LAST + 2)
      fail($sformatf("bench: the %s section reached line %0d only %0d edges after its line start",
                     section_name[section], s.index, cycle - line_edge[s.index]));
    while (cycle < line_edge[s.index] + GUARD_LAST)
      @(posedge clk);
  endtask

  function automatic void push(drain_row s);
    plan_queue.push_back(s);
  endfunction

  // Stall rows: one of 256 beats and short rows after it, all empty
  function automatic void make_stall(ref drain_row stall [$], input int count, input int frame_index);
    drain_row s;
    for (int i = 0; i < count; i++) begin
      s = new(i == 0 ? lead_plan : short_plan, "stall", section);
      s.frame_allowed = i == frame_index;
      stall.push_back(s);
    end
  endfunction

  // label_ready falls once the rows before the stall have ended. The first
  // stall row is long, so the back end cannot have taken it yet.
  task automatic start_hold(drain_row first);
    wait_started(first);
    while (head_index() != first.index)
      @(posedge clk);
    if (cycle > line_edge[first.index] + LEAD_BEATS - 40)
      fail($sformatf("bench: the rows before the stall ended %0d edges after its first line start",
                     cycle - line_edge[first.index]));
    ready_mode = READY_HOLD;
    $display("%9.1f us  %s section: label_ready held low from line %0d", $realtime / 1000.0,
             section_name[section], first.index);
  endtask

  // Fates of the stall rows against the limits of the list and the count
  function automatic void check_stall(drain_row stall [$], int first, int last, int listed, int counted,
                                      int unlabelled);
    int fates [5];
    foreach (fates[i])
      fates[i] = 0;
    for (int i = first; i <= last; i++)
      fates[int'(rows[stall[i].index].fate)]++;
    if (fates[FATE_LISTED] != listed || fates[FATE_COUNTED] != counted || fates[FATE_UNLABELLED] != unlabelled ||
        fates[FATE_OPEN] + fates[FATE_DECODED] != 0)
      fail($sformatf("%s section: stall rows %0d to %0d gave %0d labels with their own row number, %0d as row %0d, %0d no label and %0d were decoded, expected %0d, %0d and %0d",
                     section_name[section], first, last, fates[FATE_LISTED], fates[FATE_COUNTED], OVERFLOW_ROW,
                     fates[FATE_UNLABELLED], fates[FATE_OPEN] + fates[FATE_DECODED], listed, counted, unlabelled));
  endfunction

  function automatic void expect_fate(drain_row s, fate_t fate, string reason);
    if (rows[s.index].fate != fate)
      fail($sformatf("%s section: line %0d (row %0d) is %s, expected %s, %s", section_name[section], s.index,
                     rows[s.index].row, fate_text(rows[s.index].fate), fate_text(fate), reason));
  endfunction

  function automatic void expect_copy(drain_row s);
    if (!s.copy)
      fail($sformatf("bench: the %s section's frame row (line %0d) carries no update", section_name[section], s.index));
  endfunction

  // Rows after the drain, first with the given bursts, then with ready high
  task automatic decode_after_drain(int burst_rows, int high_rows);
    filler_kind = FILL_MIXED;
    set_bursts(12, 8);
    ready_mode = READY_BURST;
    wait_lines(burst_rows);
    filler_kind = FILL_DECODE;
    ready_mode  = READY_HIGH;
    wait_lines(high_rows);
    wait_ended(line_count - 2);
  endtask

  function automatic void begin_section(int part);
    section     = part;
    distinguish = 0;
    $display("%9.1f us  %s section", $realtime / 1000.0, section_name[section]);
  endfunction

  function automatic void section_summary();
    $display("%9.1f us  %s section: %0d truncated (%0d own row number, %0d as row %0d, %0d no label, %0d after labels had left), %0d decoded (%0d with the budget of 2n + 48, %0d that the update changes)",
             $realtime / 1000.0, section_name[section], truncated_rows[section], listed_rows[section],
             counted_rows[section], OVERFLOW_ROW, unlabelled_rows[section], partial_rows[section],
             decoded_rows[section], required_rows[section], distinguishing_rows[section]);
  endfunction

  function automatic void expect_distinguishing(int least);
    if (distinguishing_rows[section] < least)
      fail($sformatf("bench: %s section decoded %0d rows whose labels show the update, expected %0d or more",
                     section_name[section], distinguishing_rows[section], least));
  endfunction

  // ==========================================================================
  // Settings of each section
  // ==========================================================================

  function automatic settings_t section_settings(int part);
    settings_t s;
    case (part)
      SECTION_PLAIN: begin
        s = pattern_settings(0);
      end
      SECTION_LIST: begin
        s = pattern_settings(3);
        s.unresolved_limit = 9;
        s.margin           = 3;
        s.penalty_same     = 12;
        s.penalty_skip1    = 6;
        s.penalty_skip2    = 20;
        s.clear_status     = 1;
      end
      SECTION_LINES: begin
        s = pattern_settings(7);
        s.unresolved_limit = 4;
        s.edge_threshold   = 300;
        s.margin           = 5;
      end
      SECTION_QUIET: begin
        s = pattern_settings(11);
        s.unresolved_limit = 8;
        s.penalty_same     = 20;
        s.penalty_skip1    = 10;
        s.penalty_skip2    = 12;
      end
      default: begin
        s = pattern_settings(0);
        s.unresolved_limit = 7;
        s.clear_status     = 1;
      end
    endcase
    return s;
  endfunction

  localparam int OFFSETS [SECTIONS] = '{0, 0, 3, 7, 11, 0, 0};

  // ==========================================================================
  // Start and the plain section
  // ==========================================================================

  // Frame starts on warm-up rows 0, 3 and 6 serve the reload that each
  // reset release requests, before the first update is written
  task automatic start_bench();
    drain_row s;
    series          = de_bruijn();
    core_values     = reset_settings();
    previous_values = core_values;
    ring_values     = core_values;
    short_plan      = stimulus::flat_row(BASE_LEVEL);
    short_plan.beats = SHORT_BEATS;
    lead_plan       = stimulus::flat_row(BASE_LEVEL);
    lead_plan.beats = LEAD_BEATS;
    middle_plan     = stimulus::flat_row(BASE_LEVEL);
    middle_plan.beats = 2 * SHORT_BEATS;

    repeat (6) @(posedge ring_clk);
    #(3.3);
    ring_rst_n = 1'b1;
    #(11.1);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    monitor_on = 1;

    for (int i = 0; i < 8; i++) begin
      row_plan p;
      p = stimulus::flat_row(BASE_LEVEL);
      p.beats       = 128;
      p.frame_start = i % 3 == 0;
      s = new(p, "warm-up", SECTION_START);
      push(s);
    end
    filler_kind = FILL_DECODE;
    filler_on   = 1;
    wait_lines(8);
    wait_ended(6);
    #(8 * ring_period);
  endtask

  task automatic plain_section();
    begin_section(SECTION_PLAIN);
    ring_write(section_settings(SECTION_PLAIN), OFFSETS[SECTION_PLAIN], "of the reset values");
    filler_frames = 1;
    wait_ack();
    filler_frames = 0;
    wait_lines(4);
    wait_ended(line_count - 2);
    ring_read("after the first update");
    expect_distinguishing(2);
    section_summary();
  endtask

  // ==========================================================================
  // Stall into the count, drained while line starts keep coming
  // ==========================================================================

  // The update is written before the stall. Its frame row is the second
  // stall row (into the list) or a later one (into the count).
  task automatic overflow_section();
    drain_row stall [$];
    int       hold;
    int       frame_index;

    begin_section(SECTION_LIST);
    ring_write(section_settings(SECTION_LIST), OFFSETS[SECTION_LIST], "before the stall");
    hold        = LIST_ROWS + $urandom_range(150, 400);
    frame_index = variant == 0 ? 1 : $urandom_range(LIST_ROWS + 1, hold - 3);
    make_stall(stall, hold + 2, frame_index);
    filler_kind = FILL_DRAIN;
    foreach (stall[i])
      push(stall[i]);
    start_hold(stall[0]);

    wait_started(stall[24]);
    ring_read("inside the stall");

    // the line start of row hold + 1 truncates row hold - 1
    wait_guard_end(stall[hold + 1]);
    set_bursts(12, 8);
    ready_mode = READY_BURST;
    $display("%9.1f us  %s section: %0d rows truncated, ready returns in bursts with line starts",
             $realtime / 1000.0, section_name[section], truncated_rows[section]);
    wait_drained();
    $display("%9.1f us  %s section: drained at line %0d", $realtime / 1000.0, section_name[section], line_count);

    // rows of 26 to 30 stripes with ready high about one cycle in seven
    filler_kind = FILL_SQUEEZE;
    set_bursts(1, 9);
    wait_lines(6);
    decode_after_drain(8, 6);
    wait_ack();
    ring_read("after the drain");

    expect_copy(stall[frame_index]);
    check_stall(stall, 0, hold - 1, LIST_ROWS, hold - LIST_ROWS, 0);
    if (unlabelled_rows[section] != 0)
      fail($sformatf("%s section: %0d rows without a label below the limit", section_name[section],
                     unlabelled_rows[section]));
    expect_distinguishing(2);
    section_summary();
  endtask

  // ==========================================================================
  // Saturating stall, drained while line starts keep coming
  // ==========================================================================

  // Rows 0 to X are truncated with ready low, the last few past the limit.
  // Single pulses then pop two listed rows, so row X + 1 meets a saturated
  // count with room in the list, then two listed and one counted row, so
  // row X + 2 enters the count again. The update is written during the
  // stall, and its frame row is row X - 1, X + 1 or X + 2.
  task automatic saturation_section();
    drain_row stall [$];
    int       beyond;
    int       last;
    int       frame_index;
    int       reported;

    begin_section(SECTION_LINES);
    wait_ack();
    beyond      = $urandom_range(3, 8);
    last        = TRUNCATION_LIMIT + beyond - 1;
    frame_index = variant == 0 ? last - 1 : (variant == 1 ? last + 1 : last + 2);
    make_stall(stall, last + 10, frame_index);
    for (int i = last + 2; i <= last + 5; i++)
      stall[i].plan = middle_plan;
    filler_kind = FILL_DRAIN;
    foreach (stall[i])
      push(stall[i]);
    start_hold(stall[0]);

    wait_started(stall[100]);
    ring_write(section_settings(SECTION_LINES), OFFSETS[SECTION_LINES], "inside the stall, before the update");
    ring_read("inside the stall, after the update");

    wait_guard_end(stall[last + 2]);
    ready_mode = READY_PULSE;
    pulse_goal = pops + 2;
    wait_guard_end(stall[last + 3]);
    pulse_goal = pops + 3;
    wait_guard_end(stall[last + 4]);
    pulse_goal = pops + 1;
    wait_guard_end(stall[last + 5]);
    set_bursts(12, 8);
    ready_mode = READY_BURST;
    $display("%9.1f us  %s section: ready returns in bursts with line starts", $realtime / 1000.0,
             section_name[section]);
    wait_drained();
    $display("%9.1f us  %s section: drained at line %0d", $realtime / 1000.0, section_name[section], line_count);
    decode_after_drain(8, 6);
    wait_ack();
    ring_read("after the drain");

    expect_copy(stall[frame_index]);
    check_stall(stall, 0, last, LIST_ROWS, COUNT_LIMIT, beyond);
    expect_fate(stall[last + 1], FATE_UNLABELLED, "the count held 2047 rows with two list entries free");
    expect_fate(stall[last + 2], FATE_COUNTED, "one counted row had left");
    expect_fate(stall[last + 3], FATE_COUNTED, "one counted row had left");
    if (lost_with_room[section] == 0 || counted_after_full[section] == 0)
      fail($sformatf("bench: %s section reached %0d truncations with room in the list and %0d into the count after it was full",
                     section_name[section], lost_with_room[section], counted_after_full[section]));
    reported = listed_rows[section] + counted_rows[section];
    if (reported <= TRUNCATION_LIMIT)
      fail($sformatf("%s section: %0d truncated-row labels, a drain with line starts must report more than %0d",
                     section_name[section], reported, TRUNCATION_LIMIT));
    $display("%9.1f us  %s section: %0d truncated-row labels with line starts during the drain, %0d rows without a label",
             $realtime / 1000.0, section_name[section], reported, unlabelled_rows[section]);
    expect_distinguishing(2);
    section_summary();
  endtask

  // ==========================================================================
  // Saturating stall, drained without line starts
  // ==========================================================================

  // Rows 0 to N - 1 are truncated with ready low, then the line starts stop
  // until every truncated-row label has left in bursts. That gives exactly
  // 2051 labels, four with their own row number. The frame row of the
  // update written before the stall is the last listed row, the last
  // counted row or the first row past the limit.
  task automatic quiet_section();
    drain_row stall [$];
    int       beyond;
    int       last;
    int       frame_index;

    begin_section(SECTION_QUIET);
    ring_write(section_settings(SECTION_QUIET), OFFSETS[SECTION_QUIET], "before the stall");
    beyond      = $urandom_range(2, 6);
    last        = TRUNCATION_LIMIT + beyond - 1;
    frame_index = variant == 0 ? LIST_ROWS - 1 : (variant == 1 ? TRUNCATION_LIMIT - 1 : TRUNCATION_LIMIT);
    make_stall(stall, last + 3, frame_index);
    stall[last + 2].wait_drained = 1;
    stall[last + 2].idle_after   = 200;
    filler_kind = FILL_DECODE;
    foreach (stall[i])
      push(stall[i]);
    start_hold(stall[0]);

    wait_started(stall[100]);
    ring_read("inside the stall");

    wait_guard_end(stall[last + 2]);
    set_bursts(16, 16);
    ready_mode = READY_BURST;
    $display("%9.1f us  %s section: %0d rows truncated, ready returns in bursts without line starts",
             $realtime / 1000.0, section_name[section], truncated_rows[section]);
    wait_drained();
    wait_lines(1);
    if (truncated_rows[section] != last + 1)
      fail($sformatf("%s section: %0d rows truncated, expected %0d", section_name[section],
                     truncated_rows[section], last + 1));
    ready_mode = READY_HIGH;
    wait_lines(8);
    wait_ended(line_count - 2);
    wait_ack();
    ring_read("after the drain");

    expect_copy(stall[frame_index]);
    check_stall(stall, 0, last, LIST_ROWS, COUNT_LIMIT, beyond);
    expect_fate(stall[last + 1], FATE_DECODED, "its deadline came after the drain");
    $display("%9.1f us  %s section: stall of %0d rows without line starts during the drain gave %0d labels (%0d with their own row number, %0d as row %0d), %0d rows no label",
             $realtime / 1000.0, section_name[section], last + 1, listed_rows[section] + counted_rows[section],
             listed_rows[section], counted_rows[section], OVERFLOW_ROW, unlabelled_rows[section]);
    expect_distinguishing(2);
    section_summary();
  endtask

  // ==========================================================================
  // Stall from row 2047
  // ==========================================================================

  // A frame start and 2046 more short rows bring the row number to 2047.
  // The stall then lists rows 2047, 0, 1 and 2 and counts the rows after
  // them. The listed row 2047 keeps confidence 0, and every counted row
  // leaves as an overflow label, so the two must differ at the output.
  task automatic last_row_section();
    drain_row lead [$];
    drain_row stall [$];
    drain_row s;
    row_plan  frame_plan;
    int       hold;
    int       listed;
    int       undecoded;

    begin_section(SECTION_LAST_ROW);
    wait_ack();
    listed = last_row_listed;
    frame_plan             = stimulus::flat_row(BASE_LEVEL);
    frame_plan.beats       = SHORT_BEATS;
    frame_plan.frame_start = 1;
    s = new(frame_plan, "frame", section);
    lead.push_back(s);
    for (int i = 1; i < OVERFLOW_ROW; i++) begin
      s = new(short_plan, "short empty", section);
      lead.push_back(s);
    end
    hold = LIST_ROWS + $urandom_range(2, 6);
    make_stall(stall, hold + 2, -1);
    filler_kind = FILL_DRAIN;
    foreach (lead[i])
      push(lead[i]);
    foreach (stall[i])
      push(stall[i]);
    start_hold(stall[0]);

    // a row truncated here would leave an entry in the list
    undecoded = 0;
    foreach (lead[i])
      undecoded += int'(rows[lead[i].index].fate != FATE_DECODED);
    if (undecoded != 0)
      fail($sformatf("%s section: %0d of the short rows before the stall were not decoded", section_name[section],
                     undecoded));
    if (rows[stall[0].index].row != OVERFLOW_ROW)
      fail($sformatf("%s section: the stall begins at row %0d, expected %0d", section_name[section],
                     rows[stall[0].index].row, OVERFLOW_ROW));

    wait_guard_end(stall[hold + 1]);
    set_bursts(12, 8);
    ready_mode = READY_BURST;
    $display("%9.1f us  %s section: %0d rows truncated from row %0d, ready returns in bursts",
             $realtime / 1000.0, section_name[section], truncated_rows[section], rows[stall[0].index].row);
    wait_drained();
    decode_after_drain(4, 4);

    check_stall(stall, 0, hold - 1, LIST_ROWS, hold - LIST_ROWS, 0);
    expect_fate(stall[0], FATE_LISTED, "the list was empty at its truncation");
    if (last_row_listed == listed)
      fail($sformatf("%s section: no listed row numbered %0d reached the label output", section_name[section],
                     OVERFLOW_ROW));
    section_summary();
  endtask

  // ==========================================================================
  // Clear the flags and finish
  // ==========================================================================

  task automatic clear_section();
    drain_row last_row;
    begin_section(SECTION_CLEAR);
    ring_write(section_settings(SECTION_CLEAR), OFFSETS[SECTION_CLEAR], "before the clear");
    filler_frames = 1;
    wait_ack();
    filler_frames = 0;
    wait_lines(4);
    wait_ended(line_count - 2);
    #(8 * ring_period);
    ring_read("after the clear");
    expect_distinguishing(1);

    // a full row ends by itself
    filler_on = 0;
    last_row = new(stimulus::flat_row(BASE_LEVEL), "last", SECTION_CLEAR);
    push(last_row);
    wait_started(last_row);
    repeat (4000) begin
      if (pending.size() == 0)
        break;
      @(posedge clk);
    end
    if (pending.size() != 0)
      fail($sformatf("%0d rows without their end-of-row label at the end, the first line %0d", pending.size(),
                     pending[0].index));
    section_summary();
  endtask

  initial begin : run_sequence
    int partial;
    int required;
    #(0.5);
    start_bench();
    plain_section();
    overflow_section();
    saturation_section();
    quiet_section();
    last_row_section();
    clear_section();

    partial  = 0;
    required = 0;
    for (int i = 0; i < SECTIONS; i++) begin
      partial  += partial_rows[i];
      required += required_rows[i];
    end
    if (partial == 0)
      fail("bench: no row was truncated after some of its labels had left");
    if (flag_reads[0] < 2 || flag_reads[1] < 4)
      fail($sformatf("bench: the truncated-rows flag was compared %0d times as 0 and %0d times as 1",
                     flag_reads[0], flag_reads[1]));
    $display("summary: %0d rows, %0d labels, %0d truncated-row labels, %0d rows after labels had left, %0d rows with the budget of 2n + 48",
             line_count, labels_checked, pops, partial, required);
    if (copies_done != updates_committed)
      fail($sformatf("%0d updates written, %0d copied by the back end", updates_committed, copies_done));
    $display("summary: %0d updates written and %0d copied, truncated-rows flag read %0d times as 1 and %0d as 0",
             updates_committed, copies_done, flag_reads[1], flag_reads[0]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
