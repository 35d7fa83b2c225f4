// ----------------------------------------------------------------------------
// sld_order_tb.sv  Row order testbench around truncated rows
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_order_tb;
  import sld_model_pkg::*;
  import sld_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  real   clk_period  = 7.27;
  real   ring_period = 50.0;
  real   ring_phase;
  int    seed        = 1;
  string part        = "all";
  int    random_rows = 300;
  real   time_limit_us;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("rows=%d", random_rows));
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
  // Sizes
  // ==========================================================================

  localparam int MAX_RUN_EDGES  = 1 << 20;
  localparam int WATCHDOG_EDGES = 600000;
  localparam int IDLE_LIMIT     = 40000;
  localparam int LIST_ROWS      = 4;

  // A row start reaches the banks 13 edges after its line start, and that
  // edge truncates the row two back
  localparam int DEADLINE_EDGES = 13;

  // The code unit finishes a row within this many edges of its end at the
  // banks, plus two for every edge kept
  localparam int CODE_ALLOWANCE = 64;

  // ==========================================================================
  // Errors and the watchdog
  // ==========================================================================

  int    errors       = 0;
  int    order_errors = 0;
  int    cycle        = 0;
  string stage        = "start";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, clk edge %0d, seed %0d: %s", $realtime, cycle, seed, message);
    if (errors >= 100) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  initial begin
    #(0.5);
    time_limit_us = WATCHDOG_EDGES * clk_period / 1000.0;
    void'($value$plusargs("limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, run still going after %0.0f us in %s, %0d line starts, %0d rows waiting",
             time_limit_us, stage, line_count, pending.size());
    $finish;
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  class order_row;
    row_plan plan;
    string   name;
    int      idle_after;
    bit      anchor;
    bit      stall_set;
    int      stall_first;
    int      stall_last;
    bit      frame_allowed;
    bit      frame;
    bit      copy;
    int      index;

    function new(row_plan p, string row_name);
      plan          = p;
      name          = row_name;
      idle_after    = 0;
      anchor        = 0;
      stall_set     = 0;
      stall_first   = 0;
      stall_last    = -1;
      frame_allowed = 0;
      frame         = 0;
      copy          = 0;
      index         = -1;
    endfunction
  endclass

  class row_record;
    int     index;
    int     row;
    string  name;
    label_t label [$];
    int     stripes;
    int     edges;
    int     beats;
    int     received;
    bit     ended;
    bit     truncated;
    bit     copy;
    bit     deadline_done;
    bit     allowed;
    bit     required;
    bit     order_told;
    int     budget;
    int     end_edge;
  endclass

  typedef struct {
    int index;
    int line_after_next;
  } deadline_t;

  order_row  plan_queue [$];
  order_row  sent_queue [$];
  row_record rows [$];
  row_record pending [$];
  deadline_t deadlines [$];
  int        line_edge [$];
  int        line_count     = 0;
  int        last_end_edge  = 0;
  int        labels_checked = 0;

  // enabled edges up to each edge
  int enabled_at [MAX_RUN_EDGES];
  int enabled_total = 0;

  function automatic string describe(row_record r);
    return $sformatf("row %0d (line %0d, %s, %0d stripes)", r.row, r.index, r.name, r.stripes);
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // A short row ends at the next line start
  function automatic int row_end_edge(row_record r);
    if (r.beats >= ROW_BEATS)
      return line_edge[r.index] + ROW_BEATS - 1;
    return line_edge[r.index + 1];
  endfunction

  function automatic void push(order_row s);
    plan_queue.push_back(s);
  endfunction

  // ==========================================================================
  // Settings as the bench knows them
  // ==========================================================================

  settings_t core_values;
  settings_t committed_values;
  settings_t shifted_values;
  int        updates_committed = 0;
  int        copies_assigned   = 0;
  int        copies_done       = 0;
  real       commit_time       = 0;
  real       ack_time          = 0;
  bit        update_window     = 0;
  int        row_offset        = 0;

  // Code unit settings of one set with the back end settings of another
  function automatic settings_t mixed_settings(settings_t front, settings_t back);
    settings_t s;
    s                  = front;
    s.penalty_same     = back.penalty_same;
    s.penalty_skip1    = back.penalty_skip1;
    s.penalty_skip2    = back.penalty_skip2;
    s.unresolved_limit = back.unresolved_limit;
    s.windows          = back.windows;
    return s;
  endfunction

  // ==========================================================================
  // Label checker
  // ==========================================================================

  int truncated_rows  = 0;
  int partial_rows    = 0;
  int hazards         = 0;
  int random_from     = -1;

  function automatic bit is_next(row_record r, label_t got);
    return r.received < r.label.size() && got == r.label[r.received];
  endfunction

  // A label belongs to a row when it is the row's next label, or its
  // truncated-row label once the row's deadline has passed
  function automatic bit belongs(row_record r, label_t got);
    if (r.ended)
      return 0;
    return is_next(r, got) || (r.deadline_done && got == empty_label(r.row));
  endfunction

  function automatic void check_required(row_record r);
    if (r.ended && r.deadline_done && !r.truncated && r.required)
      fail($sformatf("%s: decoded in full, although the back end had fewer enabled edges than stripes between its end and its deadline",
                     describe(r)));
  endfunction

  // Row r + 1 had its line end and its code unit allowance before the row
  // start that truncated row r
  function automatic void count_hazard(row_record r);
    row_record next;
    if (r.index + 2 >= line_count || r.index < random_from || random_from < 0)
      return;
    next = rows[r.index + 1];
    if (next.beats >= ROW_BEATS &&
        row_end_edge(next) + CODE_ALLOWANCE + 2 * next.edges < line_edge[r.index + 2])
      hazards++;
  endfunction

  function automatic void end_row(row_record r, bit truncated);
    r.ended     = 1;
    r.truncated = truncated;
    r.end_edge  = cycle;
    if (truncated) begin
      truncated_rows++;
      if (r.received > 0)
        partial_rows++;
      count_hazard(r);
    end
    check_required(r);
    if (r.copy) begin
      copies_done++;
      ack_time = $realtime + 8 * ring_period;
    end
    while (pending.size() > 0 && pending[0].ended) begin
      last_end_edge = max_int(last_end_edge, pending[0].end_edge);
      void'(pending.pop_front());
    end
  endfunction

  function automatic void label_seen(label_t got);
    row_record r;
    int        head;
    int        owner;
    bit        mismatch;

    labels_checked++;
    head = -1;
    for (int i = 0; i < pending.size() && head < 0; i++)
      if (!pending[i].ended)
        head = i;
    if (head < 0) begin
      fail($sformatf("label with no row waiting for one: %s", label_text(got)));
      return;
    end

    // owner of the label, or else the oldest row with its row number
    owner = -1;
    for (int i = head; i < pending.size() && owner < 0; i++)
      if (belongs(pending[i], got))
        owner = i;
    mismatch = owner < 0;
    if (mismatch) begin
      owner = head;
      for (int i = pending.size() - 1; i >= head; i--)
        if (!pending[i].ended && pending[i].row == got.row)
          owner = i;
      r = pending[owner];
      fail($sformatf("%s label %0d: expected %s, got %s", describe(r), r.received,
                     r.received < r.label.size() ? label_text(r.label[r.received]) : "no further label",
                     label_text(got)));
    end
    r = pending[owner];

    if (owner != head && !r.order_told) begin
      r.order_told = 1;
      order_errors++;
      fail($sformatf("order: %s sent a label while %s still waited for its end-of-row label (%s)",
                     describe(r), describe(pending[head]), label_text(got)));
    end

    if (mismatch || is_next(r, got)) begin
      r.received++;
      if (got.end_of_row)
        end_row(r, 0);
      return;
    end

    // truncated-row label
    if (!r.allowed)
      fail($sformatf("%s: truncated after %0d of %0d labels with %0d enabled edges before its deadline, 2n + 48 = %0d decode it in full",
                     describe(r), r.received, r.label.size(), r.budget, 2 * r.stripes + 48));
    end_row(r, 1);
  endfunction

  // ==========================================================================
  // Line starts and deadlines
  // ==========================================================================

  int row_counter = 0;
  bit first_line  = 1;

  function automatic void line_start_seen(order_row s);
    row_record    r;
    sld_row_model m;

    s.index = line_count;
    if (s.frame || first_line)
      row_counter = 0;
    else
      row_counter = (row_counter + 1) % ROW_NUMBERS;
    first_line = 0;

    if (s.copy) begin
      if ($realtime < commit_time + 5 * clk_period)
        fail("bench: frame start too close to the update that it copies");
      core_values = committed_values;
    end

    m = stimulus::decode(s.plan, core_values, row_counter);
    r = new();
    r.index         = line_count;
    r.row           = row_counter;
    r.name          = s.name;
    r.label         = m.label;
    r.stripes       = m.window.size();
    r.edges         = m.edge_position.size();
    r.beats         = s.plan.beats;
    r.received      = 0;
    r.ended         = 0;
    r.truncated     = 0;
    r.copy          = s.copy;
    r.deadline_done = 0;
    r.allowed       = 0;
    r.required      = 0;
    r.order_told    = 0;
    r.budget        = 0;
    r.end_edge      = -1;
    rows.push_back(r);
    pending.push_back(r);
    line_edge.push_back(cycle);
    if (line_count >= 2)
      deadlines.push_back('{line_count - 2, cycle});
    line_count++;
    random_line_start();
  endfunction

  // Enabled edges from the later of the end of every earlier row and the
  // code unit finishing, to the line start after next. Fewer than 2n + 48
  // allow a truncation. Fewer than n after the row's end at the banks
  // cannot decode it, so they require one.
  function automatic void deadline_reached(row_record r, int line_after_next);
    int start;
    int truncation_edge;
    int window;

    truncation_edge = line_after_next + DEADLINE_EDGES;
    start = max_int(last_end_edge, row_end_edge(r) + DEADLINE_EDGES + CODE_ALLOWANCE + 2 * r.edges);
    for (int i = 0; i < pending.size() && pending[i] != r && !r.ended; i++)
      start = pending[i].ended ? max_int(start, pending[i].end_edge) : line_after_next;

    r.budget        = start >= line_after_next ? 0 : enabled_at[line_after_next] - enabled_at[start];
    r.allowed       = r.budget < 2 * r.stripes + 48;
    window          = enabled_at[truncation_edge] - enabled_at[row_end_edge(r) + DEADLINE_EDGES];
    r.required      = r.stripes > 0 && window < r.stripes;
    r.deadline_done = 1;
    check_required(r);
  endfunction

  function automatic int possibly_truncated();
    int count;
    count = 0;
    foreach (pending[i])
      count += int'(pending[i].deadline_done && !pending[i].ended);
    return count;
  endfunction

  // ==========================================================================
  // Ready generator
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_CASE, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode     = READY_HIGH;
  int          case_anchor    = -1;
  int          case_low_from  = 0;
  int          case_low_to    = -1;
  int          burst_high_max = 16;
  int          burst_low_max  = 2;
  bit          burst_high     = 1;
  int          burst_left     = 0;
  int          stall_from     = -1;
  int          stall_to       = -1;
  int          long_stalls    = 0;

  // Bursts of ready high and low as (high, low) run limits
  localparam int PROFILES = 5;
  localparam int PROFILE_HIGH [PROFILES] = '{24, 16, 8, 4, 3};
  localparam int PROFILE_LOW  [PROFILES] = '{1, 3, 4, 4, 6};

  function automatic void random_line_start();
    if (ready_mode != READY_RANDOM || cycle <= stall_to || $urandom_range(0, 3) != 0)
      return;
    stall_from = cycle + $urandom_range(0, 1100);
    stall_to   = stall_from + ($urandom_range(0, 1) ? $urandom_range(200, 1200) : $urandom_range(1500, 3600));
    long_stalls++;
  endfunction

  // Value of label_ready sampled at the next edge. In random mode ready
  // stays high while three rows may wait as truncated rows, so the list
  // never fills and no row goes to the overflow count.
  function automatic bit next_ready();
    int sampled;
    sampled = cycle + 1;
    case (ready_mode)
      READY_CASE:
        return !(case_anchor >= 0 && sampled >= case_anchor + case_low_from &&
                 sampled <= case_anchor + case_low_to);
      READY_RANDOM: begin
        if (sampled % 4096 == 0) begin
          int profile;
          profile        = $urandom_range(0, PROFILES - 1);
          burst_high_max = PROFILE_HIGH[profile];
          burst_low_max  = PROFILE_LOW[profile];
        end
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? $urandom_range(1, burst_high_max) : $urandom_range(1, burst_low_max);
        end
        burst_left--;
        if (possibly_truncated() >= LIST_ROWS - 1)
          return 1;
        if (sampled >= stall_from && sampled <= stall_to)
          return 0;
        return burst_high;
      end
      default:
        return 1;
    endcase
  endfunction

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  order_row current;
  int       beat       = 0;
  int       idle_count = 0;
  bit       monitor_on = 0;
  bit       ready_seen [2] = '{1'b1, 1'b1};

  task automatic drive_pixels();
    if (current != null && beat >= current.plan.beats) begin
      if (idle_count < current.idle_after)
        idle_count++;
      else
        current = null;
    end
    if (current == null && plan_queue.size() > 0) begin
      current    = plan_queue.pop_front();
      beat       = 0;
      idle_count = 0;
    end

    if (current == null || beat >= current.plan.beats) begin
      pix_valid       <= 1'b0;
      pix_line_start  <= 1'b0;
      pix_frame_start <= 1'b0;
      return;
    end

    // A frame start takes a pending update. None is sent near the update
    // edge, where the copy may or may not be taken.
    if (beat == 0) begin
      current.frame = current.plan.frame_start ||
                      (current.frame_allowed && updates_committed > copies_assigned);
      if (update_window && current.frame) begin
        if (ready_mode != READY_RANDOM)
          fail($sformatf("bench: frame row %s starts inside the update window", current.name));
        current.frame = 0;
      end
      if (current.frame && updates_committed > copies_assigned) begin
        current.copy = 1;
        copies_assigned++;
      end
      if (current.anchor)
        case_anchor = cycle + 1;
      if (current.stall_set) begin
        stall_from = cycle + 1 + current.stall_first;
        stall_to   = cycle + 1 + current.stall_last;
      end
      sent_queue.push_back(current);
    end
    pix_valid       <= 1'b1;
    pix_line_start  <= beat == 0;
    pix_frame_start <= beat == 0 && current.frame;
    pix_data        <= {current.plan.pixel[2*beat+1][9:0], current.plan.pixel[2*beat][9:0]};
    beat++;
  endtask

  // ==========================================================================
  // Clock edge
  // ==========================================================================

  always @(posedge clk) begin : bench_edge
    cycle++;
    enabled_total += int'(ready_seen[0]);
    if (cycle < MAX_RUN_EDGES)
      enabled_at[cycle] = enabled_total;

    if (monitor_on) begin
      while (deadlines.size() > 0 && deadlines[0].line_after_next + DEADLINE_EDGES < cycle) begin
        deadline_t d;
        d = deadlines.pop_front();
        deadline_reached(rows[d.index], d.line_after_next);
      end

      if (label_valid === 1'b1) begin
        if (ready_seen[1] !== 1'b1)
          fail("label_valid is 1 at the second edge after label_ready was sampled 0");
        label_seen(label_t'(label_data));
      end else if (label_valid !== 1'b0) begin
        fail("label_valid is unknown");
      end

      if (pix_valid === 1'b1 && pix_line_start === 1'b1)
        line_start_seen(sent_queue.pop_front());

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

  task automatic ring_shift_in(settings_t values);
    ring_t image;
    image = ring_image(values, 3'b000);
    ring_pins(1, 0, 0, 0);
    for (int p = 0; p < RING_LENGTH; p++)
      ring_pins(0, 1, 0, image[p]);
    ring_pins(0, 0, 0, 0);
    shifted_values = values;
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // The last copy must have left the back end and its acknowledge crossed,
  // because an update that meets an outstanding request is ignored
  task automatic wait_ack();
    while (copies_done != updates_committed || copies_assigned != updates_committed)
      @(posedge clk);
    wait_until(ack_time);
  endtask

  task automatic ring_commit();
    update_window = 1;
    ring_pins(0, 0, 1, 0);
    @(posedge ring_clk);
    committed_values = shifted_values;
    commit_time      = $realtime;
    updates_committed++;
    ring_pins(0, 0, 0, 0);
    wait_until(commit_time + 8 * clk_period);
    update_window = 0;
  endtask

  // ==========================================================================
  // Settings sets
  // ==========================================================================

  int settings_written = 0;

  function automatic settings_t directed_settings(int number, output int offset);
    settings_t s;
    case (number % 3)
      0: begin
        offset = 0;
        s      = pattern_settings(offset);
      end
      1: begin
        offset             = 5;
        s                  = pattern_settings(offset);
        s.penalty_same     = 12;
        s.penalty_skip1    = 6;
        s.penalty_skip2    = 20;
        s.unresolved_limit = 5;
        s.margin           = 3;
        s.width_low        = 30;
        s.width_high       = 60;
      end
      default: begin
        offset             = 11;
        s                  = pattern_settings(offset);
        s.penalty_same     = 20;
        s.penalty_skip1    = 10;
        s.penalty_skip2    = 12;
        s.unresolved_limit = 7;
        s.margin           = 5;
        s.width_low        = 34;
        s.width_high       = 66;
      end
    endcase
    return s;
  endfunction

  function automatic settings_t random_update(output int offset);
    settings_t s;
    offset = $urandom_range(0, 20);
    if ($urandom_range(0, 5) == 0)
      return random_settings();
    s                  = pattern_settings(offset);
    s.edge_threshold   = $urandom_range(200, 400);
    s.width_low        = $urandom_range(28, 36);
    s.width_high       = $urandom_range(56, 70);
    s.margin           = $urandom_range(2, 6);
    s.penalty_same     = $urandom_range(4, 30);
    s.penalty_skip1    = $urandom_range(2, 20);
    s.penalty_skip2    = $urandom_range(4, 30);
    s.unresolved_limit = $urandom_range(0, 9);
    s.clear_status     = $urandom_range(0, 3) == 0;
    return s;
  endfunction

  // ==========================================================================
  // Row builders
  // ==========================================================================

  int_queue_t series;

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
    return (2 * beats - 48) / 24;
  endfunction

  function automatic order_row case_row(string name, int stripes, int beats, settings_t values);
    sld_row_model m;
    order_row     s;
    row_plan      p;
    p = stripe_row(stripes, beats);
    s = new(p, name);
    m = stimulus::decode(s.plan, values, 0);
    if (m.window.size() != stripes)
      fail($sformatf("bench: row %s has %0d stripes, expected %0d", name, m.window.size(), stripes));
    return s;
  endfunction

  // Every plan goes through a variable before new, because a function
  // result passed straight to it arrives as a null handle in Verilator 5.046
  function automatic order_row flat_full_row(string name);
    order_row s;
    row_plan  p;
    p = stimulus::flat_row(BASE_LEVEL);
    s = new(p, name);
    return s;
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_lines(int count);
    int target;
    target = line_count + count;
    while (line_count < target)
      @(posedge clk);
  endtask

  // Every row sent has given its end-of-row label
  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    while ((plan_queue.size() > 0 || current != null || sent_queue.size() > 0 || pending.size() > 0) &&
           waited < IDLE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited < IDLE_LIMIT)
      return;
    fail($sformatf("%s: %0d rows without their end-of-row label after %0d edges, the oldest %s", what,
                   pending.size(), IDLE_LIMIT, pending.size() > 0 ? describe(pending[0]) : "none"));
    foreach (pending[i])
      pending[i].ended = 1;
    pending.delete();
    deadlines.delete();
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  int    cases_run    = 0;
  int    cases_failed = 0;
  string case_name;
  int    case_errors;

  // label_ready is sampled 0 at edges low_from to low_to, counted from the
  // line start of the first row, and 1 elsewhere
  task automatic start_case(string name, order_row main [$], int low_from, int low_to);
    wait_idle($sformatf("before case %s", name));
    case_name     = name;
    case_errors   = errors;
    case_anchor   = -1;
    case_low_from = low_from;
    case_low_to   = low_to;
    ready_mode    = READY_CASE;
    stage         = $sformatf("case %s", name);
    main[0].anchor = 1;
    foreach (main[i])
      push(main[i]);
    while (case_anchor < 0)
      @(posedge clk);
  endtask

  function automatic string order_text(row_record list [$]);
    string text;
    text = "";
    foreach (list[i]) begin
      text = {text, i == 0 ? "" : ", ", list[i].name};
      if (list[i].truncated)
        text = {text, " truncated"};
      if (!list[i].ended)
        text = {text, " (no end-of-row label)"};
    end
    return text;
  endfunction

  // Rows of the case in the order of their end-of-row labels against the
  // expected order, with line starts at the planned edges
  task automatic finish_case(order_row main [$], string expected);
    row_record seen [$];
    string     got;
    int        offset;

    wait_idle($sformatf("case %s", case_name));
    ready_mode = READY_HIGH;

    offset = 0;
    foreach (main[i]) begin
      if (main[i].index < 0) begin
        fail($sformatf("bench: case %s row %s was never sent", case_name, main[i].name));
        continue;
      end
      if (line_edge[main[i].index] - line_edge[main[0].index] != offset)
        fail($sformatf("bench: case %s row %s starts at edge %0d, planned %0d", case_name, main[i].name,
                       line_edge[main[i].index] - line_edge[main[0].index], offset));
      offset += main[i].plan.beats + main[i].idle_after;
      seen.push_back(rows[main[i].index]);
    end
    seen.sort() with (item.ended ? item.end_edge : MAX_RUN_EDGES);
    got = order_text(seen);
    if (got != expected)
      fail($sformatf("case %s: rows left as %s, expected %s", case_name, got, expected));
    cases_run++;
    if (errors != case_errors) begin
      cases_failed++;
      $display("%9.1f us  case %s: FAILED, %0d errors, rows left as %s", $realtime / 1000.0, case_name,
               errors - case_errors, got);
    end else begin
      $display("%9.1f us  case %s: rows left as %s", $realtime / 1000.0, case_name, got);
    end
  endtask

  task automatic run_case(string name, order_row main [$], int low_from, int low_to, string expected);
    start_case(name, main, low_from, low_to);
    finish_case(main, expected);
  endtask

  // Write the next directed set into the shift stages
  task automatic prepare_update(output settings_t values, output int offset);
    wait_ack();
    values = directed_settings(++settings_written, offset);
    ring_shift_in(values);
  endtask

  // Rows A, B and C, six stripes each and 1,024 beats. label_ready falls at
  // edge 99 and returns at edge 3,459, counted from the line start of A, and
  // 60 idle cycles separate B and C. With copy set, A takes an update.
  task automatic exact_case(bit copy);
    order_row  main [$];
    settings_t values;
    int        offset;

    if (copy) begin
      prepare_update(values, offset);
      ring_commit();
      row_offset = offset;
    end else begin
      values = committed_values;
    end
    main.push_back(case_row("A", 6, ROW_BEATS, values));
    main.push_back(case_row("B", 6, ROW_BEATS, values));
    main.push_back(case_row("C", 6, ROW_BEATS, values));
    main[0].plan.frame_start = 1;
    main[0].frame_allowed    = copy;
    main[1].idle_after       = 60;
    run_case(copy ? "exact, A takes an update" : "exact", main, 99, 3458, "A truncated, B, C");
    if (copy && !main[0].copy)
      fail("bench: row A of the exact case carries no update");
  endtask

  // B without stripes, all three back to back
  task automatic empty_case(int ready_edge);
    order_row main [$];
    main.push_back(case_row("A", 6, ROW_BEATS, committed_values));
    main.push_back(case_row("B", 0, ROW_BEATS, committed_values));
    main.push_back(case_row("C", 6, ROW_BEATS, committed_values));
    main[0].plan.frame_start = 1;
    run_case($sformatf("empty B, ready at edge %0d", ready_edge), main, 99, ready_edge - 1, "A truncated, B, C");
  endtask

  // Idle cycles between B and C, ready returning a number of edges after
  // the line start of C
  task automatic blanking_case(int blanking, int stall_start, int ready_after);
    order_row main [$];
    int       c_line;
    main.push_back(case_row("A", $urandom_range(1, 12), ROW_BEATS, committed_values));
    main.push_back(case_row("B", $urandom_range(1, 40), ROW_BEATS, committed_values));
    main.push_back(case_row("C", $urandom_range(1, 40), ROW_BEATS, committed_values));
    main[0].plan.frame_start = 1;
    main[1].idle_after       = blanking;
    c_line = 2 * ROW_BEATS + blanking;
    run_case($sformatf("blanking %0d, ready low from edge %0d to C + %0d", blanking, stall_start, ready_after),
             main, stall_start, c_line + ready_after - 1, "A truncated, B, C");
  endtask

  // B starts a frame with an update that the ring accepted during A. B, C
  // and the rows after them are decoded with the new set, and each shows it.
  task automatic copy_case(int b_stripes, int blanking, int ready_after);
    order_row  main [$];
    order_row  after [$];
    settings_t previous;
    settings_t values;
    int        offset;
    string     name;

    previous = committed_values;
    prepare_update(values, offset);
    row_offset = offset;
    main.push_back(case_row("A", 6, ROW_BEATS, previous));
    main.push_back(case_row("B", b_stripes, ROW_BEATS, values));
    main.push_back(case_row("C", 6, ROW_BEATS, values));
    main[0].plan.frame_start = 1;
    main[1].plan.frame_start = 1;
    main[1].frame_allowed    = 1;
    main[1].idle_after       = blanking;
    name = $sformatf("update on B, B %0d stripes, blanking %0d, ready at C + %0d", b_stripes, blanking, ready_after);

    start_case(name, main, 99, 2 * ROW_BEATS + blanking + ready_after - 1);
    wait (cycle >= case_anchor + 300);
    ring_commit();
    finish_case(main, "A truncated, B, C");
    if (!main[1].copy)
      fail($sformatf("bench: row B of case %s carries no update", name));
    if (b_stripes > 0)
      distinct_rows(main[1], previous, previous);
    distinct_rows(main[2], values, previous);

    // rows after the case, ready high
    for (int i = 0; i < 3; i++)
      after.push_back(case_row($sformatf("%s of case %s", i == 0 ? "D" : (i == 1 ? "E" : "F"), name),
                               $urandom_range(4, 24), ROW_BEATS, values));
    foreach (after[i])
      push(after[i]);
    wait_idle($sformatf("rows after case %s", name));
    foreach (after[i])
      distinct_rows(after[i], previous, previous);
  endtask

  // A row's labels must differ under the settings that a stale take would
  // give it, or the case could not show the fault
  function automatic void distinct_rows(order_row s, settings_t front, settings_t back);
    sld_row_model other;
    row_record    r;
    bit           same;
    if (s.index < 0)
      return;
    r     = rows[s.index];
    other = stimulus::decode(s.plan, mixed_settings(front, back), r.row);
    same  = other.label.size() == r.label.size();
    foreach (other.label[i])
      if (same && other.label[i] != r.label[i])
        same = 0;
    if (same)
      fail($sformatf("bench: %s decodes the same with the settings of the previous frame", describe(r)));
  endfunction

  // A has 40 stripes and label_ready falls after the back end took it
  task automatic held_case(int stall_start);
    order_row main [$];
    main.push_back(case_row("A", 40, ROW_BEATS, committed_values));
    main.push_back(case_row("B", 6, ROW_BEATS, committed_values));
    main.push_back(case_row("C", 6, ROW_BEATS, committed_values));
    main[0].plan.frame_start = 1;
    main[1].idle_after       = 60;
    run_case($sformatf("A in the back end, ready low from edge %0d", stall_start), main, stall_start,
             2 * ROW_BEATS + 60 + 1351 - 1, "A truncated, B, C");
  endtask

  // label_ready falls once ten of A's 40 labels have left
  task automatic partial_case();
    order_row main [$];
    main.push_back(case_row("A", 40, ROW_BEATS, committed_values));
    main.push_back(case_row("B", 6, ROW_BEATS, committed_values));
    main.push_back(case_row("C", 6, ROW_BEATS, committed_values));
    main[0].plan.frame_start = 1;
    main[1].idle_after       = 60;
    start_case("A truncated after ten labels", main, MAX_RUN_EDGES, 2 * ROW_BEATS + 60 + 1351 - 1);
    while (main[0].index < 0 || rows[main[0].index].received < 10)
      @(posedge clk);
    case_low_from = cycle + 1 - case_anchor;
    finish_case(main, "A truncated, B, C");
    if (rows[main[0].index].received < 10)
      fail("bench: row A of the partial case left fewer than ten labels");
  endtask

  // B has its 256 edges at the end and C is 100 beats long, so the line
  // start of D aborts B in the code unit. With stall set, A also waits
  // past its deadline behind label_ready held low.
  task automatic abort_case(bit stall);
    order_row main [$];
    order_row late_row;
    row_plan  p;
    p        = stimulus::packed_end_row();
    late_row = new(p, "B");
    main.push_back(case_row("A", 6, ROW_BEATS, committed_values));
    main.push_back(late_row);
    main.push_back(case_row("C", 3, 100, committed_values));
    main.push_back(case_row("D", 6, ROW_BEATS, committed_values));
    main[0].plan.frame_start = 1;
    if (stall)
      run_case("B aborted in the code unit behind a truncated A", main, 99, 2 * ROW_BEATS + 100 + 1200,
               "A truncated, B truncated, C, D");
    else
      run_case("B aborted in the code unit, ready high", main, 1, 0, "A, B truncated, C, D");
  endtask

  function automatic int pick(int k, int count);
    return ((k % count) + count) % count;
  endfunction

  // The first eleven cases have a B that finishes the code unit before A
  // is truncated and ready returning after C has finished it, where a
  // stale choice of the oldest waiting row shows. The cases after them
  // keep the order where that choice cannot go stale.
  task automatic directed_part();
    int blanking_list [7] = '{4, 8, 20, 60, 150, 400, 900};
    int ready_list    [5] = '{1060, 1100, 1351, 1800, 2400};
    int start_list    [5] = '{99, 0, 700, 99, 400};
    int k;

    stage = "directed cases";
    exact_case(0);
    empty_case(3459);
    empty_case(2 * ROW_BEATS + ready_list[pick(seed, 5)]);
    for (int i = 0; i < 5; i++) begin
      k = (seed - 1) * 5 + i;
      blanking_case(blanking_list[pick(k, 7)], start_list[i], ready_list[i]);
    end
    copy_case(6, 60, 1351);
    copy_case(0, 0, ready_list[pick(seed + 2, 5)]);
    exact_case(1);

    blanking_case(1, 99, 1351);
    blanking_case(60, 99, 600);
    held_case(1060);
    partial_case();
    abort_case(1);
    abort_case(0);
    $display("%9.1f us  directed cases: %0d run, %0d failed", $realtime / 1000.0, cases_run, cases_failed);
  endtask

  // ==========================================================================
  // Random part
  // ==========================================================================

  bit updates_enabled = 0;
  bit updater_busy    = 0;
  int episodes        = 0;

  function automatic order_row random_row();
    order_row s;
    row_plan  p;
    int       kind;
    int       beats;
    int       most;

    beats = $urandom_range(0, 99) < 55 ? ROW_BEATS : $urandom_range(64, 900);
    most  = stripes_that_fit(beats);
    kind  = $urandom_range(0, 99);
    if (kind < 12)
      p = stripe_row(0, beats);
    else if (kind < 50)
      p = stripe_row($urandom_range(1, 6 < most ? 6 : most), beats);
    else if (kind < 70)
      p = stripe_row($urandom_range(1, 31 < most ? 31 : most), beats);
    else if (kind < 78)
      p = stripe_row($urandom_range(1, 44 < most ? 44 : most), beats);
    else if (kind < 84)
      p = stimulus::pattern_row(3);
    else if (kind < 89)
      p = stimulus::packed_end_row();
    else if (kind < 96) begin
      p       = stimulus::random_row($urandom_range(4, 60), $urandom_range(0, 20));
      p.beats = beats;
    end else
      p = stimulus::dense_row();
    p.frame_start = $urandom_range(0, 9) == 0;

    s = new(p, "random");
    s.frame_allowed = $urandom_range(0, 1);
    case ($urandom_range(0, 9))
      0, 1, 2, 3: s.idle_after = 0;
      4, 5, 6:    s.idle_after = $urandom_range(1, 100);
      default:    s.idle_after = $urandom_range(100, 900);
    endcase
    return s;
  endfunction

  // Rows A, B and C with label_ready low from a point in A to a point in
  // C or the idle cycles after it, so that A waits past its deadline while
  // B, and often C, have finished the code unit
  task automatic episode();
    order_row group [3];
    int       length;
    for (int i = 0; i < 3; i++) begin
      group[i] = random_row();
      if ($urandom_range(0, 3) != 0) begin
        group[i].plan       = stripe_row($urandom_range(0, 12), ROW_BEATS);
        group[i].plan.frame_start = $urandom_range(0, 9) == 0;
      end
      group[i].name = $sformatf("episode %s", i == 0 ? "A" : (i == 1 ? "B" : "C"));
    end
    if ($urandom_range(0, 1))
      group[1].idle_after = $urandom_range(4, 200);
    length = group[0].plan.beats + group[0].idle_after + group[1].plan.beats + group[1].idle_after;
    group[0].stall_set   = 1;
    group[0].stall_first = $urandom_range(0, 1100);
    group[0].stall_last  = length + $urandom_range(0, group[2].plan.beats + group[2].idle_after + 300);
    episodes++;
    for (int i = 0; i < 3; i++) begin
      push(group[i]);
      while (plan_queue.size() > 1)
        @(posedge clk);
    end
  endtask

  task automatic updater();
    settings_t values;
    int        offset;
    updater_busy = 1;
    while (updates_enabled) begin
      wait_ack();
      if (!updates_enabled)
        break;
      values = random_update(offset);
      ring_shift_in(values);
      repeat ($urandom_range(0, 3000)) @(posedge clk);
      if (!updates_enabled)
        break;
      ring_commit();
      row_offset = offset;
    end
    updater_busy = 0;
  endtask

  task automatic random_part(int count);
    order_row s;
    stage       = "random part";
    random_from = line_count;
    ready_mode  = READY_RANDOM;
    burst_left  = 0;
    updates_enabled = 1;
    fork
      updater();
    join_none
    $display("%9.1f us  random part: %0d rows", $realtime / 1000.0, count);

    for (int i = 0; i < count; i++) begin
      if ($urandom_range(0, 9) < 4) begin
        episode();
        i += 2;
        continue;
      end
      push(random_row());
      while (plan_queue.size() > 1)
        @(posedge clk);
    end

    // the last update is taken, then a full row ends the last short row
    updates_enabled = 0;
    while (updater_busy || copies_assigned != updates_committed) begin
      if (copies_assigned == updates_committed) begin
        @(posedge clk);
        continue;
      end
      s = flat_full_row("random, frame");
      s.frame_allowed = 1;
      push(s);
      wait_lines(1);
    end
    push(flat_full_row("random, last"));
    wait_lines(1);
    ready_mode = READY_HIGH;
    wait_idle("random part");
  endtask

  // ==========================================================================
  // Start and verdict
  // ==========================================================================

  // Frame starts on rows 0, 3 and 6 serve the reload that each reset
  // release requests, and a full row ends the last short one. The first
  // update then sets the pattern settings.
  task automatic start_bench();
    order_row  s;
    settings_t values;
    int        offset;

    series      = de_bruijn();
    core_values = reset_settings();

    repeat (6) @(posedge ring_clk);
    #(3.3);
    ring_rst_n = 1'b1;
    #(11.1);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    monitor_on = 1;

    for (int i = 0; i < 8; i++) begin
      s = flat_full_row("warm-up");
      s.plan.beats       = 128;
      s.plan.frame_start = i % 3 == 0;
      push(s);
    end
    push(flat_full_row("warm-up"));
    wait_idle("warm-up");
    #(8 * ring_period);

    values = directed_settings(0, offset);
    ring_shift_in(values);
    ring_commit();
    row_offset = offset;
    s = flat_full_row("first update");
    s.frame_allowed = 1;
    push(s);
    wait_idle("first update");
    if (copies_done != 1)
      fail("bench: the first update was not copied");
  endtask

  initial begin : run_sequence
    #(0.5);
    start_bench();
    if (part != "random")
      directed_part();
    if (part != "directed")
      random_part(random_rows);

    if (part != "random" && (cases_run != 17 || partial_rows == 0))
      fail($sformatf("bench: %0d directed cases run, %0d rows truncated after some labels had left",
                     cases_run, partial_rows));
    if (part != "directed" && (hazards == 0 || copies_done < 3))
      fail($sformatf("bench: the random part truncated %0d rows that a finished row waited behind, %0d updates copied",
                     hazards, copies_done));
    if (copies_done != updates_committed)
      fail($sformatf("%0d updates written, %0d copied by the back end", updates_committed, copies_done));
    $display("summary: %0d rows, %0d labels, %0d truncated (%0d after some labels), %0d random rows truncated with the next row finished",
             line_count, labels_checked, truncated_rows, partial_rows, hazards);
    $display("summary: %0d directed cases, %0d failed, %0d order errors, %0d updates, %0d long stalls, %0d episodes",
             cases_run, cases_failed, order_errors, updates_committed, long_stalls, episodes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
