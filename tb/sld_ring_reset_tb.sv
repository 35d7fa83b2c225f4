// ----------------------------------------------------------------------------
// sld_ring_reset_tb.sv  Resets swept across a settings transfer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_ring_reset_tb;
  import sld_model_pkg::*;
  import sld_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  localparam real CLK_PERIOD  = 7.27;
  localparam real RING_PERIOD = 50.0;
  localparam real CORE_RESET  = 60.0;
  localparam real RING_RESET  = 200.0;
  localparam real CLK_FIRST   = 1.0 + CLK_PERIOD / 2.0;
  localparam int  ROW_LENGTH  = 120;
  localparam int  ROW_GAP     = 24;
  localparam int  FRAME_DELAY = 5;
  localparam real LEAD_WINDOW = 0.45;

  typedef enum {CORE, RING, BOTH} reset_kind_t;

  string kind_name    = "ring";
  string random_kinds = "ring,core,both";
  int    phase        = 0;
  int    seed         = 1;
  int    first_offset = -2;
  int    last_offset  = -1;
  int    random_cases = 6;
  real   ring_phase   = 10.0;
  real   ring_first   = 35.0;
  real   limit_us     = 0.0;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #(1.0);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // The phase is drawn at time 0 by the main process
  initial begin
    #(0.2);
    #(ring_phase - 0.2);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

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
  logic        rst_n           = 1'b1;
  logic        ring_rst_n      = 1'b1;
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
  // Clock edge arithmetic
  // ==========================================================================

  function automatic int clk_index(real t);
    return $rtoi($floor((t - CLK_FIRST) / CLK_PERIOD + 0.5));
  endfunction

  function automatic real clk_edge(int n);
    return CLK_FIRST + n * CLK_PERIOD;
  endfunction

  function automatic real clk_edge_after(real t);
    int n;
    n = $rtoi($floor((t - CLK_FIRST) / CLK_PERIOD)) + 1;
    if (clk_edge(n) - t < 0.002)
      n++;
    return clk_edge(n);
  endfunction

  function automatic real ring_edge_after(real t);
    int  n;
    real edge_time;
    n = $rtoi($floor((t - ring_first) / RING_PERIOD)) + 1;
    edge_time = ring_first + n * RING_PERIOD;
    if (edge_time - t < 0.002)
      edge_time += RING_PERIOD;
    return edge_time;
  endfunction

  function automatic real ring_distance(real t);
    real after;
    after = ring_edge_after(t);
    return (after - t < t - (after - RING_PERIOD)) ? after - t : t - (after - RING_PERIOD);
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // ==========================================================================
  // Settings sets
  // ==========================================================================

  // Two families that differ in every stage. The edge thresholds sit on
  // either side of the weak stripes of the rows below, and so does the
  // reset value of 256.
  function automatic settings_t family_settings(bit high);
    settings_t s;
    s = reset_settings();
    if (!high) begin
      s.edge_threshold   = 12'($urandom_range(160, 200));
      s.width_low        = 10'($urandom_range(14, 20));
      s.width_high       = 10'($urandom_range(40, 46));
      s.margin           = 10'($urandom_range(1, 3));
      s.unresolved_limit = 4'($urandom_range(1, 3));
    end else begin
      s.edge_threshold   = 12'($urandom_range(400, 480));
      s.width_low        = 10'($urandom_range(32, 36));
      s.width_high       = 10'($urandom_range(56, 62));
      s.margin           = 10'($urandom_range(5, 7));
      s.unresolved_limit = 4'($urandom_range(8, 11));
    end
    s.penalty_same  = 8'($urandom_range(0, 40));
    s.penalty_skip1 = 8'($urandom_range(0, 40));
    s.penalty_skip2 = 8'($urandom_range(0, 60));
    for (int j = 0; j < COLUMNS; j++)
      s.windows[8*j +: 8] = 8'($urandom());
    s.clear_status = 1'b0;
    return s;
  endfunction

  // Edge unit fields from e, code unit fields from c, back end fields from b
  function automatic settings_t mix(settings_t e, settings_t c, settings_t b);
    settings_t s;
    s                = b;
    s.edge_threshold = e.edge_threshold;
    s.clear_status   = e.clear_status;
    s.width_low      = c.width_low;
    s.width_high     = c.width_high;
    s.margin         = c.margin;
    return s;
  endfunction

  function automatic bit same_stage(settings_t a, settings_t b, int stage);
    if (stage == 0)
      return a.edge_threshold == b.edge_threshold && a.clear_status == b.clear_status;
    if (stage == 1)
      return a.width_low == b.width_low && a.width_high == b.width_high && a.margin == b.margin;
    return a.penalty_same == b.penalty_same && a.penalty_skip1 == b.penalty_skip1 &&
           a.penalty_skip2 == b.penalty_skip2 && a.unresolved_limit == b.unresolved_limit &&
           a.windows == b.windows;
  endfunction

  typedef settings_t settings_queue_t [$];

  function automatic void add_unique(ref settings_t list [$], input settings_t s);
    foreach (list[i])
      if (list[i] == s)
        return;
    list.push_back(s);
  endfunction

  // ==========================================================================
  // Rows
  // ==========================================================================

  // Seven strong stripes of 4 to 17 px and two weak ones (steps of 110 and
  // 75, derivative peaks of 330 and 225) in random order, in a short row
  function automatic row_plan short_row(string role, bit frame_start);
    row_plan p;
    int      height [9];
    int      width [9];
    int      order [9];
    int      x;
    p             = new(role);
    p.beats       = ROW_LENGTH;
    p.idle_after  = ROW_GAP;
    p.frame_start = frame_start;
    for (int i = 0; i < 7; i++) begin
      height[i] = 400;
      width[i]  = 4 + 2 * i + $urandom_range(0, 1);
    end
    height[7] = 110;
    width[7]  = 8;
    height[8] = 75;
    width[8]  = 8;
    foreach (order[i])
      order[i] = i;
    for (int i = 8; i > 0; i--) begin
      int j;
      int swap;
      j        = $urandom_range(0, i);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    x = 8 + $urandom_range(0, 6);
    foreach (order[i]) begin
      p.level(x, x + width[order[i]] - 1, BASE_LEVEL + height[order[i]]);
      x += width[order[i]] + 10 + $urandom_range(0, 2);
    end
    return p;
  endfunction

  function automatic bit same_labels(label_t a [$], label_t b [$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  class label_list;
    label_t item [$];
  endclass

  // Labels of consecutive rows numbered from 0, one stream per set. Sets
  // below first_distinct must give a stream of their own.
  function automatic bit rows_separate(row_plan rows [$], settings_t sets [$], int first_distinct);
    label_list stream [$];
    foreach (sets[i]) begin
      label_list one;
      one = new();
      foreach (rows[k]) begin
        sld_row_model m;
        m = stimulus::decode(rows[k], sets[i], k);
        foreach (m.label[n])
          one.item.push_back(m.label[n]);
      end
      stream.push_back(one);
    end
    for (int i = 0; i < first_distinct && i < sets.size(); i++)
      for (int j = i + 1; j < sets.size(); j++)
        if (sets[i] != sets[j] && same_labels(stream[i].item, stream[j].item))
          return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef class frame_record;

  class case_record;
    int          index       = 0;
    reset_kind_t kind        = BOTH;
    int          offset      = 0;
    real         lead        = 0.0;
    settings_t   old_set;
    settings_t   new_set;
    settings_t   probe;
    bit          has_update  = 0;
    bit          has_probe   = 0;
    real         update_edge = -1.0;
    real         first_edge  = -1.0;
    real         core_assert = -1.0;
    real         core_release = -1.0;
    real         ring_assert = -1.0;
    real         ring_release = -1.0;
    int          access_edge = 1;
    string       access      = "";
    frame_record sweep;
    frame_record probe_frame;
    int          errors      = 0;
    string       first_error = "";
    string       failure     = "";

    function real last_release();
      return core_release > ring_release ? core_release : ring_release;
    endfunction
  endclass

  class frame_record;
    int          id          = 0;
    real         start       = 0.0;
    string       role        = "filler";
    frame_record previous;
    case_record  owner;
    bit          resolved    = 0;
    bit          relaxed     = 0;
    settings_t   candidate [$];
    bit          alive [$];
    real         first_label = -1.0;
    int          rows        = 0;
  endclass

  class row_record;
    row_plan     plan;
    int          number   = 0;
    frame_record frame;
    case_record  owner;
    real         start    = 0.0;
    int          received = 0;
    bit          failed   = 0;
    bit          first    = 0;
    string       allowed  = "";
    label_list   wanted [$];
    label_t      got [$];
  endclass

  // ==========================================================================
  // Errors
  // ==========================================================================

  int          errors       = 0;
  int          printed      = 0;
  case_record  running;
  int          cases_run    = 0;
  int          cases_failed = 0;
  string       failed_list  = "";

  function automatic string reset_text(reset_kind_t kind);
    case (kind)
      CORE:    return "rst_n alone";
      RING:    return "ring_rst_n alone";
      default: return "both resets";
    endcase
  endfunction

  function automatic void fail(string message, case_record owner = null);
    case_record c;
    c = owner != null ? owner : running;
    errors++;
    if (c != null) begin
      if (c.errors == 0)
        c.first_error = message;
      c.errors++;
    end
    if (printed < 60) begin
      if (c != null && c.index > 0)
        $display("ERROR at %0.3f ns (clk edge %0d), case %0d (%s, offset %0d, lead %0.2f ns): %s",
                 $realtime, clk_index($realtime), c.index, reset_text(c.kind), c.offset, c.lead, message);
      else
        $display("ERROR at %0.3f ns (clk edge %0d), start-up: %s", $realtime, clk_index($realtime), message);
      printed++;
    end
  endfunction

  // Watchdog
  initial begin
    #(1.0);
    wait (limit_us > 0.0);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    $display("RESULT FAIL: watchdog after %0d cases", cases_run);
    $finish;
  end

  // ==========================================================================
  // Ring model and monitor
  // ==========================================================================

  ring_t     shift_stage;
  settings_t update_stage;
  bit        lost_flag          = 0;
  int        ring_edges         = 0;
  int        ring_position      = 0;
  bit        ring_model_on      = 0;
  int        ring_bits_compared = 0;
  int        updates_accepted   = 0;
  real       history_time [$];
  settings_t history_value [$];

  function automatic void ring_model_reset(real t);
    update_stage  = reset_settings();
    shift_stage   = ring_image(update_stage, 3'b000);
    lost_flag     = 0;
    ring_position = 0;
    history_time.push_back(t);
    history_value.push_back(update_stage);
  endfunction

  function automatic settings_t ring_value_at(real t);
    for (int i = history_time.size() - 1; i >= 0; i--)
      if (history_time[i] <= t)
        return history_value[i];
    return reset_settings();
  endfunction

  // Core reset as the ring sees it: a first stage cleared by rst_n, and a
  // second stage that follows it at each ring edge
  bit core_seen_1 = 0;
  bit core_seen_2 = 0;

  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      core_seen_1 <= 1'b0;
    else
      core_seen_1 <= 1'b1;
  end

  always @(posedge ring_clk)
    core_seen_2 <= core_seen_1;

  function automatic void ring_model_edge(bit capture, bit shift, bit update, bit si);
    ring_t previous;
    previous = shift_stage;
    if (update && !core_seen_2) begin
      update    = 0;
      lost_flag = 1;
    end
    if (capture) begin
      shift_stage   = ring_image(update_stage, {lost_flag, 2'b00});
      ring_position = 0;
    end else if (shift) begin
      shift_stage = {si, shift_stage[RING_LENGTH-1:1]};
      ring_position++;
    end
    if (update) begin
      update_stage = ring_settings(previous);
      history_time.push_back($realtime);
      history_value.push_back(update_stage);
      updates_accepted++;
    end
  endfunction

  always @(posedge ring_clk) begin
    if (ring_model_on) begin
      if (ring_so !== shift_stage[0]) begin
        fail($sformatf("ring_so at ring position %0d (%s) read %b, expected %b", ring_position,
                       ring_position < RING_LENGTH ? field_name(ring_position) : "shifted in",
                       ring_so, shift_stage[0]));
        if (running != null && running.failure == "")
          running.failure = $sformatf("ring_so wrong at %s", ring_position < RING_LENGTH ?
                                      field_name(ring_position) : "a shifted-in bit");
      end
      ring_bits_compared++;
      if (ring_rst_n !== 1'b1) begin
        ring_edges = 0;
      end else begin
        ring_edges++;
        if (ring_edges > 2)
          ring_model_edge(ring_capture, ring_shift, ring_update, ring_si);
      end
    end
  end

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  class scheduled_row;
    row_plan plan;
    int      edge_index = -1;
  endclass

  scheduled_row pending_rows [$];
  row_plan      sent_rows [$];
  row_plan      active_row;
  bit           row_running  = 0;
  int           active_beat  = 0;
  int           gap_left     = 0;
  bit           driver_busy  = 0;
  bit           filler_on    = 0;
  int           filler_count = 0;

  function automatic void schedule_row(row_plan p, int edge_index);
    scheduled_row s;
    s            = new();
    s.plan       = p;
    s.edge_index = edge_index;
    pending_rows.push_back(s);
  endfunction

  // A row with an edge starts exactly there and cuts the row being sent
  always @(posedge clk) begin : pixel_driver
    int next_edge;
    next_edge = clk_index($realtime) + 1;
    if (pending_rows.size() > 0) begin
      if (pending_rows[0].edge_index >= 0 && pending_rows[0].edge_index < next_edge) begin
        fail($sformatf("bench: row planned for clk edge %0d was missed", pending_rows[0].edge_index));
        void'(pending_rows.pop_front());
      end
    end
    if (pending_rows.size() > 0) begin
      if (pending_rows[0].edge_index == next_edge) begin
        row_running = 0;
        gap_left    = 0;
      end
    end
    if (!row_running && gap_left == 0) begin
      if (pending_rows.size() > 0) begin
        if (pending_rows[0].edge_index < 0 || pending_rows[0].edge_index == next_edge) begin
          scheduled_row s;
          s           = pending_rows.pop_front();
          active_row  = s.plan;
          active_beat = 0;
          row_running = 1;
        end
      end else if (filler_on) begin
        active_row  = short_row("filler", filler_count % 2 == 0);
        active_beat = 0;
        row_running = 1;
        filler_count++;
      end
    end
    if (row_running) begin
      pix_valid       <= 1'b1;
      pix_line_start  <= active_beat == 0;
      pix_frame_start <= active_beat == 0 && active_row.frame_start;
      pix_data        <= {10'(active_row.pixel[2*active_beat+1]), 10'(active_row.pixel[2*active_beat])};
      if (active_beat == 0)
        sent_rows.push_back(active_row);
      active_beat++;
      if (active_beat == active_row.beats) begin
        gap_left    = active_row.idle_after;
        row_running = 0;
      end
    end else begin
      pix_valid       <= 1'b0;
      pix_line_start  <= 1'b0;
      pix_frame_start <= 1'b0;
      if (gap_left > 0)
        gap_left--;
    end
    driver_busy = row_running || pending_rows.size() > 0;
  end

  // ==========================================================================
  // Expected settings of a frame
  // ==========================================================================

  frame_record current_frame;
  int          frames_made = 0;

  function automatic settings_queue_t survivors(frame_record f);
    settings_queue_t list;
    if (f == null) begin
      list.push_back(reset_settings());
      return list;
    end
    foreach (f.candidate[i])
      if (f.alive[i])
        list.push_back(f.candidate[i]);
    return list;
  endfunction

  // A copy is whole unless a ring reset falls on a copy in flight, when the
  // stages that had not copied keep their old values. A reset release ends
  // in a reload, certain for a frame start five clk periods after a request
  // raised within six ring periods of the later of the release and the
  // acknowledge still in flight.
  function automatic void resolve(frame_record f);
    settings_queue_t held;
    settings_t       incoming;
    case_record      c;
    real             released;
    real             quiet;
    if (f.resolved)
      return;
    f.resolved = 1;
    c          = f.owner;
    if (f.previous != null && !f.previous.resolved)
      fail("bench: frame resolved before the one ahead of it", c);
    if (f.previous != null && f.previous.relaxed && f.role != "pre" && f.role != "probe") begin
      f.relaxed = 1;
      return;
    end
    held = survivors(f.previous);

    if (f.role == "pre") begin
      add_unique(f.candidate, reset_settings());
    end else if (f.role == "probe") begin
      add_unique(f.candidate, c.probe);
    end else if (f.role == "sweep") begin
      incoming = c.new_set;
      if (c.kind == RING && c.ring_assert >= 0.0 && c.ring_assert < f.first_label + 3.0 * CLK_PERIOD) begin
        foreach (held[i])
          add_unique(f.candidate, held[i]);
        if (c.ring_assert >= f.start - 3.0 * CLK_PERIOD)
          foreach (held[i]) begin
            add_unique(f.candidate, mix(incoming, held[i], held[i]));
            add_unique(f.candidate, mix(incoming, incoming, held[i]));
            add_unique(f.candidate, incoming);
          end
      end else begin
        add_unique(f.candidate, incoming);
      end
    end else begin
      released = c.last_release();
      if (released < 0.0 || f.start < released) begin
        foreach (held[i])
          add_unique(f.candidate, held[i]);
      end else begin
        incoming = ring_value_at(f.start);
        quiet    = released;
        if (c.kind == RING && c.sweep != null && c.sweep.first_label > quiet)
          quiet = c.sweep.first_label;
        if (f.start < quiet + 6.0 * RING_PERIOD + 5.0 * CLK_PERIOD)
          foreach (held[i])
            add_unique(f.candidate, held[i]);
        add_unique(f.candidate, incoming);
      end
    end
    foreach (f.candidate[i])
      f.alive.push_back(1'b1);
  endfunction

  function automatic string stage_name(settings_t s, int stage, case_record c);
    if (c != null && c.has_update && same_stage(s, c.new_set, stage))
      return "new";
    if (c != null && same_stage(s, c.old_set, stage))
      return "old";
    if (same_stage(s, reset_settings(), stage))
      return "reset";
    if (c != null && c.has_probe && same_stage(s, c.probe, stage))
      return "probe";
    return "other";
  endfunction

  function automatic string combo_name(settings_t s, case_record c);
    string edge_text;
    string code_text;
    string back_text;
    edge_text = stage_name(s, 0, c);
    code_text = stage_name(s, 1, c);
    back_text = stage_name(s, 2, c);
    if (edge_text == code_text && code_text == back_text)
      return edge_text == "reset" ? "reset values" : {edge_text, " set"};
    return {"edge ", edge_text, ", code ", code_text, ", back end ", back_text};
  endfunction

  function automatic string candidate_text(frame_record f, bit all_of_them);
    string text;
    text = "";
    foreach (f.candidate[i])
      if (all_of_them || f.alive[i]) begin
        if (text != "")
          text = {text, " or "};
        text = {text, combo_name(f.candidate[i], f.owner)};
      end
    return text;
  endfunction

  // Every mix of the known sets under which the row gives what was seen,
  // named by the first, and whole sets are tried first
  function automatic string diagnose(row_record r, ref settings_t found [$]);
    settings_t  pool [$];
    settings_t  trial [$];
    case_record c;
    string      text;
    c = r.owner;
    pool.push_back(reset_settings());
    if (c != null) begin
      add_unique(pool, c.old_set);
      if (c.has_update)
        add_unique(pool, c.new_set);
      if (c.has_probe)
        add_unique(pool, c.probe);
    end
    foreach (pool[i])
      trial.push_back(pool[i]);
    foreach (pool[e])
      foreach (pool[k])
        foreach (pool[b])
          add_unique(trial, mix(pool[e], pool[k], pool[b]));
    text = "";
    foreach (trial[i]) begin
      sld_row_model m;
      m = stimulus::decode(r.plan, trial[i], r.number);
      if (same_labels(m.label, r.got)) begin
        if (found.size() == 0)
          text = combo_name(trial[i], c);
        found.push_back(trial[i]);
      end
    end
    if (found.size() == 0)
      return "no mix of the old, new, probe and reset settings";
    if (found.size() > 1)
      text = {text, $sformatf(" (or %0d mixes that give the same labels)", found.size() - 1)};
    return text;
  endfunction

  // ==========================================================================
  // Pixel and label monitor
  // ==========================================================================

  int        core_edges      = 0;
  bit        armed           = 0;
  int        row_counter     = 0;
  bit        first_line      = 1;
  row_record expected [$];
  int        rows_checked    = 0;
  int        rows_covered    = 0;
  int        labels_checked  = 0;
  bit        probe_seen      = 0;

  function automatic void line_start_seen(row_plan p);
    row_record r;
    if (p.frame_start || first_line)
      row_counter = 0;
    else
      row_counter = (row_counter + 1) % ROW_NUMBERS;
    first_line = 0;
    if (p.frame_start) begin
      frame_record f;
      f          = new();
      f.id       = frames_made++;
      f.start    = $realtime;
      f.role     = (p.kind == "sweep" || p.kind == "probe") ? p.kind : "filler";
      f.previous = current_frame;
      f.owner    = running;
      current_frame = f;
      if (p.kind == "sweep")
        running.sweep = f;
      if (p.kind == "probe")
        running.probe_frame = f;
    end
    r        = new();
    r.plan   = p;
    r.number = row_counter;
    r.frame  = current_frame;
    r.owner  = current_frame.owner;
    r.start  = $realtime;
    current_frame.rows++;
    expected.push_back(r);
  endfunction

  function automatic void prepare_row(row_record r);
    foreach (r.frame.candidate[i]) begin
      label_list    list;
      sld_row_model m;
      list = new();
      m    = stimulus::decode(r.plan, r.frame.candidate[i], r.number);
      list.item = m.label;
      r.wanted.push_back(list);
    end
  endfunction

  function automatic void row_finished(row_record r);
    frame_record f;
    f = r.frame;
    if (r.failed) begin
      settings_t found [$];
      string     seen;
      seen = diagnose(r, found);
      if (printed < 60)
        $display("       row %0d of frame %0d (%s) as a whole matches: %s", r.number, f.id, f.role, seen);
      if (r.first && r.owner.failure == "")
        r.owner.failure = $sformatf("%s frame decoded with %s, allowed %s", f.role, seen, r.allowed);
      if (found.size() > 0) begin
        f.candidate.delete();
        f.alive.delete();
        foreach (found[i]) begin
          f.candidate.push_back(found[i]);
          f.alive.push_back(1'b1);
        end
      end else begin
        f.relaxed = 1;
      end
    end
    void'(expected.pop_front());
    rows_checked++;
  endfunction

  function automatic void label_seen(label_t got);
    row_record   r;
    frame_record f;
    bit          still [$];
    bit          any;
    if (expected.size() == 0) begin
      fail({"label with no row outstanding: ", label_text(got)});
      return;
    end
    r = expected[0];
    f = r.frame;
    labels_checked++;
    if (r.received == 0) begin
      if (f.first_label < 0.0) begin
        f.first_label = $realtime;
        if (f.role == "probe")
          probe_seen = 1;
      end
      resolve(f);
      if (!f.relaxed)
        prepare_row(r);
    end
    r.got.push_back(got);

    if (f.relaxed || r.failed) begin
      if (f.relaxed && got.row != r.number[10:0])
        fail($sformatf("row %0d of frame %0d: label %0d carries row %0d", r.number, f.id, r.received, got.row), r.owner);
    end else begin
      any = 0;
      foreach (f.candidate[i]) begin
        bit match;
        match = f.alive[i] && r.received < r.wanted[i].item.size() && got == r.wanted[i].item[r.received];
        still.push_back(match);
        any |= match;
      end
      if (any) begin
        f.alive = still;
      end else begin
        string listed;
        listed = "";
        foreach (f.candidate[i])
          if (f.alive[i])
            listed = {listed, "\n         ", combo_name(f.candidate[i], f.owner), ": ",
                      r.received < r.wanted[i].item.size() ? label_text(r.wanted[i].item[r.received]) : "no label"};
        fail($sformatf("row %0d of frame %0d (%s, frame start at clk edge %0d), label %0d: got %s, expected%s",
                       r.number, f.id, f.role, clk_index(f.start), r.received, label_text(got), listed), r.owner);
        r.failed  = 1;
        r.first   = r.owner != null && r.owner.errors == 1;
        r.allowed = candidate_text(f, 0);
      end
    end

    r.received++;
    if (r.received > MAX_STRIPES + 1 && !got.end_of_row) begin
      fail($sformatf("row %0d: more than %0d labels without an end of row", r.number, MAX_STRIPES), r.owner);
      row_finished(r);
      return;
    end
    if (got.end_of_row)
      row_finished(r);
  endfunction

  always @(posedge clk) begin : core_monitor
    if (rst_n !== 1'b1)
      core_edges = 0;
    else if (core_edges < 1000)
      core_edges++;

    if (armed) begin
      if (rst_n !== 1'b1 || core_edges <= 2) begin
        if (label_valid !== 1'b0)
          fail($sformatf("label_valid is %b during a core reset or the two edges after it", label_valid));
      end else if (label_valid === 1'b1) begin
        label_seen(label_t'(label_data));
      end else if (label_valid !== 1'b0) begin
        fail("label_valid is unknown");
      end
    end

    if (pix_valid === 1'b1 && pix_line_start === 1'b1) begin
      row_plan p;
      p = sent_rows.pop_front();
      if (armed && rst_n === 1'b1 && core_edges >= 3)
        line_start_seen(p);
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_pins(bit capture, bit shift, bit update, bit si);
    @(negedge ring_clk);
    ring_capture <= capture;
    ring_shift   <= shift;
    ring_update  <= update;
    ring_si      <= si;
  endtask

  // Optional capture, then L shifts that read the ring and load a new image
  task automatic ring_access(bit capture, settings_t values);
    ring_t image;
    image = ring_image(values, 3'b000);
    if (capture)
      ring_pins(1'b1, 1'b0, 1'b0, 1'b0);
    for (int p = 0; p < RING_LENGTH; p++)
      ring_pins(1'b0, 1'b1, 1'b0, image[p]);
    ring_pins(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic update_at(real edge_time);
    wait_until(edge_time - RING_PERIOD + 1.0);
    @(negedge ring_clk);
    ring_update <= 1'b1;
    @(negedge ring_clk);
    ring_update <= 1'b0;
  endtask

  // Access at ring edge k after the ring reset pin rises
  task automatic access_after_ring_reset(case_record c, int pattern);
    real   target;
    bit    capture;
    bit    shift;
    bit    update;
    string text;
    case (pattern % 8)
      0: begin capture = 0; shift = 1; update = 0; c.access_edge = 1; end
      1: begin capture = 1; shift = 0; update = 0; c.access_edge = 1; end
      2: begin capture = 0; shift = 0; update = 1; c.access_edge = 1; end
      3: begin capture = 0; shift = 1; update = 0; c.access_edge = 2; end
      4: begin capture = 1; shift = 1; update = 0; c.access_edge = 1; end
      5: begin capture = 0; shift = 1; update = 0; c.access_edge = 3; end
      6: begin capture = 0; shift = 0; update = 1; c.access_edge = 2; end
      default: begin capture = 1; shift = 0; update = 0; c.access_edge = 3; end
    endcase
    text = "";
    if (capture)
      text = {text, "capture "};
    if (shift)
      text = {text, "shift "};
    if (update)
      text = {text, "update "};
    if (c.access != "")
      text = {c.access, ", ", text};
    c.access = $sformatf("%sat ring edge %0d", text, c.access_edge);
    target = ring_edge_after(c.ring_release) + (c.access_edge - 1) * RING_PERIOD;
    wait_until(target - RING_PERIOD / 2.0);
    ring_capture <= capture;
    ring_shift   <= shift;
    ring_update  <= update;
    ring_si      <= 1'b1;
    wait_until(target + RING_PERIOD / 2.0);
    ring_capture <= 1'b0;
    ring_shift   <= 1'b0;
    ring_update  <= 1'b0;
    ring_si      <= 1'b0;
  endtask

  // ==========================================================================
  // Case steps
  // ==========================================================================

  real ack_offset_max = 0.0;

  // Ring edge for an update, with the wanted clk phase, once the driver has
  // finished its row
  task automatic place_update(output real update_edge, output real first_edge, output real lead);
    real target;
    filler_on = 0;
    wait (!driver_busy);
    target      = (phase + 0.5) * CLK_PERIOD / 4.0;
    update_edge = ring_edge_after($realtime + 60.0);
    for (int i = 0; i < 64; i++) begin
      first_edge = clk_edge_after(update_edge);
      lead       = first_edge - update_edge;
      if (lead > target - LEAD_WINDOW && lead < target + LEAD_WINDOW)
        return;
      update_edge += RING_PERIOD;
    end
    fail("bench: no ring edge with the wanted phase");
  endtask

  function automatic void core_reset_asserted(case_record c, real release_time);
    frame_record f;
    scheduled_row s;
    int first;
    rows_covered += expected.size();
    expected.delete();
    f       = new();
    f.id    = frames_made++;
    f.start = release_time;
    f.role  = "pre";
    f.owner = c;
    current_frame = f;
    first_line    = 1;
    row_counter   = 0;

    // A row whose line start falls on edge 1, 2 or 3 after the release
    first = clk_index(clk_edge_after(release_time));
    pending_rows.delete();
    schedule_row(short_row("restart", 1'b0), first + c.access_edge - 1);
    c.access = $sformatf("line start at clk edge %0d", c.access_edge);
    filler_count = 1;
    filler_on    = 1;
  endfunction

  task automatic apply_reset(case_record c, real assert_time);
    wait_until(assert_time);
    if (c.kind != RING) begin
      rst_n         = 1'b0;
      c.core_assert = $realtime;
      core_reset_asserted(c, $realtime + CORE_RESET);
    end
    if (c.kind != CORE) begin
      ring_rst_n    = 1'b0;
      c.ring_assert = $realtime;
      ring_model_reset($realtime);
    end
    armed         = 1;
    ring_model_on = 1;
    fork
      begin
        if (c.kind != RING) begin
          #(CORE_RESET);
          rst_n          = 1'b1;
          c.core_release = $realtime;
        end
      end
      begin
        if (c.kind != CORE) begin
          #(RING_RESET);
          ring_rst_n     = 1'b1;
          c.ring_release = $realtime;
        end
      end
    join
    if (c.kind != CORE)
      access_after_ring_reset(c, c.index);
  endtask

  // Assertion time in clk cycle 'offset' after the update, away from the
  // edges of both clocks at assertion and at the ring release
  function automatic real reset_time(case_record c);
    real t;
    for (int attempt = 0; attempt < 40; attempt++) begin
      t = c.first_edge + (c.offset + 0.1 + $urandom_range(0, 80) / 100.0) * CLK_PERIOD;
      if (c.kind == CORE || (ring_distance(t) > 0.3 && ring_distance(t + RING_RESET) > 0.3))
        return t;
    end
    return t;
  endfunction

  // Probe update with the next set, a frame that must take it whole, and a
  // repeat of it once the acknowledge is back
  task automatic probe_update(case_record c);
    row_plan   rows [$];
    settings_t sets [$];
    real       update_edge;
    real       first_edge;
    real       lead;
    real       ack_offset;
    settings_t pool [$];

    place_update(update_edge, first_edge, lead);
    sets.push_back(c.probe);
    pool.push_back(c.old_set);
    pool.push_back(reset_settings());
    if (c.has_update)
      pool.push_back(c.new_set);
    foreach (pool[e])
      foreach (pool[k])
        foreach (pool[b])
          add_unique(sets, mix(pool[e], pool[k], pool[b]));
    for (int attempt = 0; attempt < 40; attempt++) begin
      rows.delete();
      rows.push_back(short_row("probe", 1'b1));
      rows.push_back(short_row("probe next", 1'b0));
      if (rows_separate(rows, sets, 1))
        break;
      if (attempt == 39)
        fail("bench: no row tells the probe set from the sets before it", c);
    end
    probe_seen = 0;
    schedule_row(rows[0], clk_index(first_edge) + FRAME_DELAY);
    schedule_row(rows[1], -1);
    filler_count = 0;
    filler_on    = 1;
    update_at(update_edge);

    wait (probe_seen);
    ack_offset = (c.probe_frame.first_label - first_edge) / CLK_PERIOD + 3.0 * RING_PERIOD / CLK_PERIOD + 2.0;
    if (ack_offset > ack_offset_max)
      ack_offset_max = ack_offset;

    #(4.0 * RING_PERIOD);
    update_at(ring_edge_after($realtime + RING_PERIOD));
  endtask

  task automatic run_case(case_record c);
    row_plan   rows [$];
    settings_t sets [$];
    real       assert_time;

    running        = c;
    c.old_set      = update_stage;
    c.new_set      = family_settings(1'b1);
    c.has_update   = 1;
    c.probe        = family_settings(1'b0);
    c.has_probe    = 1;
    c.access_edge  = 1 + c.index % 3;

    // read back and load the new set
    ring_access(1'b1, c.new_set);

    // the frame after the update, with rows that tell every mix apart
    place_update(c.update_edge, c.first_edge, c.lead);
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < 2; k++)
        for (int b = 0; b < 2; b++)
          sets.push_back(mix(e ? c.new_set : c.old_set, k ? c.new_set : c.old_set, b ? c.new_set : c.old_set));
    sets.push_back(reset_settings());
    for (int attempt = 0; attempt < 40; attempt++) begin
      rows.delete();
      rows.push_back(short_row("sweep", 1'b1));
      rows.push_back(short_row("sweep next", 1'b0));
      if (rows_separate(rows, sets, sets.size()))
        break;
      if (attempt == 39)
        fail("bench: no row tells every mix of the old and new sets apart", c);
    end
    schedule_row(rows[0], clk_index(c.first_edge) + FRAME_DELAY);
    schedule_row(rows[1], -1);
    filler_count = 0;
    filler_on    = 1;
    assert_time  = reset_time(c);

    fork
      update_at(c.update_edge);
      apply_reset(c, assert_time);
    join

    // read back after the reset and load the probe set
    ring_access(c.kind == CORE, c.probe);
    probe_update(c);
  endtask

  task automatic start_up(case_record c);
    real assert_time;
    running       = c;
    c.old_set      = reset_settings();
    c.probe       = family_settings(1'b0);
    c.has_probe   = 1;
    c.access_edge = 1 + $urandom_range(0, 2);

    // both resets from the random start state
    assert_time = $realtime + 150.0 + $urandom_range(0, 2000) / 10.0;
    while (ring_distance(assert_time) < 0.3 || ring_distance(assert_time + RING_RESET) < 0.3)
      assert_time += 0.37;
    wait_until(assert_time);
    apply_reset(c, assert_time);

    ring_access(1'b0, c.probe);
    probe_update(c);
  endtask

  task automatic finish_case(case_record c);
    cases_run++;
    if (c.errors > 0) begin
      cases_failed++;
      if (c.index == 0)
        failed_list = {failed_list, " start-up"};
      else
        failed_list = {failed_list, $sformatf(" %0d", c.offset)};
      if (c.failure == "")
        c.failure = c.first_error;
      if (c.index == 0)
        $display("CASE FAIL 0: both resets from the random start state, %s, %0d errors: %s",
                 c.access, c.errors, c.failure);
      else
        $display("CASE FAIL %0d: %s, offset %0d, lead %0.2f ns, %s, %0d errors: %s",
                 c.index, reset_text(c.kind), c.offset, c.lead, c.access, c.errors, c.failure);
    end
  endtask

  // ==========================================================================
  // Outcome of the swept frame
  // ==========================================================================

  string outcome_text [$];
  int    outcome_first [$];
  int    outcome_last [$];

  function automatic void note_outcome(case_record c);
    string text;
    if (c.sweep == null)
      text = "frame start inside the reset, no frame";
    else if (!c.sweep.resolved)
      text = "frame covered by the core reset";
    else if (c.sweep.relaxed)
      text = "not matched";
    else
      text = candidate_text(c.sweep, 0);
    if (c.errors > 0)
      text = {text, ", FAIL: ", c.failure};
    if (outcome_text.size() > 0 && outcome_text[outcome_text.size()-1] == text &&
        outcome_last[outcome_last.size()-1] == c.offset - 1) begin
      outcome_last[outcome_last.size()-1] = c.offset;
    end else begin
      outcome_text.push_back(text);
      outcome_first.push_back(c.offset);
      outcome_last.push_back(c.offset);
    end
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    case_record  start;
    reset_kind_t sweep_kind;
    int          final_offset;

    void'($value$plusargs("kind=%s", kind_name));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("cases=%d", random_cases));
    void'($value$plusargs("kinds=%s", random_kinds));
    void'($urandom(seed));
    ring_phase = 3.0 + $urandom_range(0, 400) / 10.0;
    ring_first = ring_phase + RING_PERIOD / 2.0;
    case (kind_name)
      "core":   sweep_kind = CORE;
      "ring":   sweep_kind = RING;
      "both":   sweep_kind = BOTH;
      "random": sweep_kind = BOTH;
      default: begin
        $display("RESULT FAIL: unknown kind %s", kind_name);
        $finish;
      end
    endcase
    limit_us = 300.0 * 60.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    $display("run: kind %s, phase %0d (update %0.2f ns before a clk edge), seed %0d, ring clock phase %0.1f ns",
             kind_name, phase, (phase + 0.5) * CLK_PERIOD / 4.0, seed, ring_phase);

    // random start state runs free, then both resets
    #(1.0);
    start       = new();
    start.index = 0;
    start.kind  = BOTH;
    start_up(start);
    finish_case(start);

    final_offset = last_offset >= 0 ? last_offset : $rtoi($ceil(ack_offset_max)) + 6;
    $display("run: acknowledge back in the ring about %0.1f clk cycles after the update, offsets %0d to %0d",
             ack_offset_max, first_offset, final_offset);

    if (kind_name == "random") begin
      reset_kind_t allowed [$];
      for (int k = 0; k + 3 < random_kinds.len() + 1; k++) begin
        string word;
        word = random_kinds.substr(k, k + 3);
        if (word == "core")
          allowed.push_back(CORE);
        if (word == "ring")
          allowed.push_back(RING);
        if (word == "both")
          allowed.push_back(BOTH);
      end
      if (allowed.size() == 0)
        fail({"no reset kind in ", random_kinds});
      for (int i = 1; i <= random_cases && allowed.size() > 0; i++) begin
        case_record c;
        c        = new();
        c.index  = i;
        c.kind   = allowed[$urandom_range(0, allowed.size() - 1)];
        c.offset = $urandom_range(0, final_offset - first_offset) + first_offset;
        run_case(c);
        finish_case(c);
      end
    end else begin
      for (int offset = first_offset; offset <= final_offset; offset++) begin
        case_record c;
        c        = new();
        c.index  = offset - first_offset + 1;
        c.kind   = sweep_kind;
        c.offset = offset;
        run_case(c);
        finish_case(c);
        note_outcome(c);
      end
      if (last_offset < 0 && final_offset < $rtoi($ceil(ack_offset_max)))
        fail($sformatf("the sweep ends at offset %0d, before the acknowledge at about %0.1f",
                       final_offset, ack_offset_max));
    end

    // last rows out, then the ring read once more
    filler_on = 0;
    wait (!driver_busy);
    begin
      row_plan closing;
      closing       = stimulus::flat_row(BASE_LEVEL);
      closing.kind  = "closing";
      schedule_row(closing, -1);
    end
    repeat (3) @(posedge clk);
    fork
      begin
        wait (expected.size() == 0 && !driver_busy && sent_rows.size() == 0);
      end
      begin
        #(4000 * CLK_PERIOD);
        fail($sformatf("%0d rows still without their end-of-row label", expected.size()));
      end
    join_any
    disable fork;
    ring_access(1'b1, update_stage);

    foreach (outcome_text[i])
      $display("outcome: offsets %0d to %0d: %s", outcome_first[i], outcome_last[i], outcome_text[i]);
    $display("summary: %0d cases, %0d rows checked, %0d covered by core resets, %0d labels, %0d ring bits, %0d updates",
             cases_run, rows_checked, rows_covered, labels_checked, ring_bits_compared, updates_accepted);
    if (errors == 0)
      $display("RESULT PASS: %0d cases", cases_run);
    else
      $display("RESULT FAIL: %0d of %0d cases failed, %0d errors, offsets%s", cases_failed, cases_run, errors,
               failed_list);
    $finish;
  end

endmodule
