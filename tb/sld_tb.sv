// ----------------------------------------------------------------------------
// sld_tb.sv  Self-checking top-level testbench of sld
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_tb;
  import sld_model_pkg::*;
  import sld_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  real   clk_period  = 7.27;
  real   ring_period = 50.0;
  real   ring_phase;
  string test_name   = "workload";
  int    seed        = 1;
  real   time_limit_us;
  bit    debug       = 0;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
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
  // Errors and the verdict
  // ==========================================================================

  int    errors = 0;
  string figures [$];
  real   last_label_time = 0;
  int    labels_checked  = 0;
  int    ring_bits_read  = 0;
  int    flag_bits_read  = 0;
  int    bist_reads      = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // Watchdog
  initial begin
    time_limit_us = 4000.0;
    void'($value$plusargs("limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us, %0d rows started, %0d finished, %0d waiting, last label at %0.1f us",
                   time_limit_us, rows_started, rows_finished, expected.size(), last_label_time / 1000.0));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Flag expectations
  // ==========================================================================

  typedef struct {
    bit  value;
    bit  known;
    real settle;
  } flag_t;

  flag_t flag [3];

  function automatic void set_flag(int index, bit value, real settle);
    flag[index].value  = value;
    flag[index].known  = 1;
    flag[index].settle = settle;
  endfunction

  function automatic void unknown_flag(int index);
    flag[index].known = 0;
  endfunction

  // ==========================================================================
  // Settings as the bench knows them
  // ==========================================================================

  settings_t ring_values;
  settings_t core_values;
  bit        core_pending      = 0;
  real       pending_earliest  = 0;
  real       pending_certain   = 0;
  bit        relax_settings    = 0;
  bit        outstanding       = 0;
  bit        outstanding_known = 1;
  int        ack_generation    = 0;
  int        accepted_updates  = 0;
  int        lost_updates      = 0;
  int        frame_number      = 0;
  bit        frame_ambiguous   = 0;
  settings_t frame_other;

  // Window of a reset release in which the request may or may not be seen
  function automatic void request_after_release(real release_time);
    core_pending      = 1;
    pending_earliest  = release_time;
    pending_certain   = release_time + 6 * ring_period + 5 * clk_period;
    outstanding_known = 0;
    ack_generation++;
  endfunction

  // ==========================================================================
  // Expected rows
  // ==========================================================================

  class row_record;
    int        row;
    string     kind;
    label_t    label [$];
    label_t    alternate [$];
    bit        ambiguous;
    int        frame;
    bit        relaxed;
    bit        truncation_allowed;
    bit        overflow_allowed;
    bit        unlabelled_allowed;
    bit        unlabelled;
    bit        ack_row;
    int        ack_generation;
    int        edges;
    int        stripes;
    real       start_time;
    real       deadline;
    real       end_time;
    int        received;
    int        candidates;
    bit        truncated;
    bit        frame_first;
    bit        measured;
    int        cycles;
    int        beats;
  endclass

  row_record expected [$];
  row_record started [$];
  row_record finished [$];
  int        frame_choice [int];
  int        rows_started    = 0;
  int        rows_finished   = 0;
  int        rows_truncated  = 0;
  int        overflow_labels = 0;
  int        frames_done     = 0;

  bit        truncation_window = 0;
  bit        overflow_window   = 0;
  bit        unlabelled_window = 0;
  real       relax_until       = -1;
  bit        deadline_check    = 0;
  int        duplicate_labels  = 0;

  // Truncated-row labels of one stall: four from the list, then the
  // saturated overflow count as overflow labels, then none
  localparam int LIST_ROWS        = 4;
  localparam int TRUNCATION_LIMIT = LIST_ROWS + OVERFLOW_ROW;

  int        window_own_labels      = 0;
  int        window_overflow_labels = 0;
  int        window_unlabelled      = 0;
  bit        window_order_reported  = 0;
  bit        window_early_reported  = 0;

  function automatic void open_limit_window();
    unlabelled_window      = 1;
    window_own_labels      = 0;
    window_overflow_labels = 0;
    window_unlabelled      = 0;
    window_order_reported  = 0;
    window_early_reported  = 0;
  endfunction

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  row_plan plan_queue [$];
  row_plan sent_queue [$];
  bit      driver_idle = 1;
  row_plan last_line_plan;
  real     last_line_time;
  event    line_start_event;

  bit      filler_enabled     = 0;
  string   filler_kind        = "pattern";
  int      filler_frame_every = 2;
  int      filler_count       = 0;

  task automatic drive_idle();
    pix_valid       <= 1'b0;
    pix_line_start  <= 1'b0;
    pix_frame_start <= 1'b0;
  endtask

  initial begin : pixel_driver
    forever begin
      row_plan p;
      @(posedge clk);
      if (plan_queue.size() == 0 && filler_enabled)
        plan_queue.push_back(filler_row());
      if (plan_queue.size() == 0) begin
        driver_idle = 1;
        drive_idle();
        continue;
      end
      driver_idle = 0;
      p = plan_queue.pop_front();
      for (int b = 0; b < p.beats; b++) begin
        if (b > 0) begin
          @(posedge clk);
          while (p.idle_permille > 0 && $urandom_range(0, 999) < p.idle_permille) begin
            drive_idle();
            @(posedge clk);
          end
        end
        pix_valid       <= 1'b1;
        pix_line_start  <= b == 0;
        pix_frame_start <= (b == 0 && p.frame_start) || b == p.stray_frame_beat;
        if (b < ROW_BEATS)
          pix_data <= {p.pixel[2*b+1][9:0], p.pixel[2*b][9:0]};
        else
          pix_data <= $urandom();
        if (b == 0)
          sent_queue.push_back(p);
      end
      for (int i = 0; i < p.idle_after; i++) begin
        @(posedge clk);
        drive_idle();
      end
    end
  end

  function automatic void send(row_plan p);
    plan_queue.push_back(p);
  endfunction

  // ==========================================================================
  // Clock-domain monitor
  // ==========================================================================

  int  edges_since_rst   = 0;
  int  row_counter       = 0;
  bit  first_line        = 1;
  bit  ready_history [2] = '{1'b1, 1'b1};
  real core_release      = 0;

  function automatic bit core_accepts();
    return rst_n === 1'b1 && edges_since_rst >= 3;
  endfunction

  function automatic void line_start_seen(row_plan p, real t);
    row_record    r;
    sld_row_model m;
    sld_row_model other;
    settings_t    old_values;
    bit           ambiguous;
    bit           copied;

    if (!core_accepts())
      return;

    if (p.frame_start || first_line)
      row_counter = 0;
    else
      row_counter = (row_counter + 1) % ROW_NUMBERS;
    first_line = 0;

    // settings copy at the frame start beat
    ambiguous  = 0;
    copied     = 0;
    old_values = core_values;
    if (p.frame_start) begin
      frame_number++;
      if (core_pending && ring_rst_n !== 1'b1) begin
        relax_settings = 1;
      end else if (core_pending && t >= pending_certain - 0.001) begin
        core_values    = ring_values;
        core_pending   = 0;
        copied         = 1;
        relax_settings = 0;
        if (core_values.clear_status) begin
          set_flag(STATUS_DROPPED, 0, t + 4 * ring_period);
          set_flag(STATUS_TRUNCATED, 0, t + 4 * ring_period);
        end
      end else if (core_pending && t >= pending_earliest) begin
        ambiguous   = old_values != ring_values;
        core_values = ring_values;
        if (ring_values.clear_status) begin
          unknown_flag(STATUS_DROPPED);
          unknown_flag(STATUS_TRUNCATED);
        end
      end
      frame_ambiguous = ambiguous;
      frame_other     = old_values;
    end else if (frame_ambiguous) begin
      // the rest of a frame whose start may or may not have copied
      ambiguous  = 1;
      old_values = frame_other;
    end

    m = stimulus::decode(p, core_values, row_counter);
    r = new();
    r.row                = row_counter;
    r.kind               = p.kind;
    r.label              = m.label;
    r.frame              = frame_number;
    r.ambiguous          = ambiguous;
    r.relaxed            = relax_settings || t < relax_until;
    r.truncation_allowed = p.truncation_allowed || truncation_window;
    r.overflow_allowed   = overflow_window;
    r.unlabelled_allowed = unlabelled_window;
    r.unlabelled         = 0;
    r.ack_row            = copied;
    r.ack_generation     = ack_generation;
    r.edges              = m.edges_found;
    r.stripes            = m.window.size();
    r.start_time         = t;
    r.deadline           = -1;
    r.received           = 0;
    r.candidates         = 0;
    r.frame_first        = p.frame_start;
    r.measured           = p.measured;
    r.cycles             = p.cycles();
    r.beats              = p.beats;
    if (ambiguous) begin
      other       = stimulus::decode(p, old_values, row_counter);
      r.alternate = other.label;
      if (other.edges_dropped)
        unknown_flag(STATUS_DROPPED);
    end

    if (m.edges_dropped) begin
      if (r.relaxed)
        unknown_flag(STATUS_DROPPED);
      else
        set_flag(STATUS_DROPPED, 1, t + (2 * ROW_BEATS + 40) * clk_period + 4 * ring_period);
    end

    // this line start is the deadline of the row two back
    if (started.size() >= 2)
      started[started.size()-2].deadline = t;
    started.push_back(r);
    if (started.size() > 2)
      void'(started.pop_front());

    expected.push_back(r);
    rows_started++;
  endfunction

  // A listed row numbered 2047 has confidence 0, so only the full label
  // tells an overflow label from it
  function automatic bit truncated_form(label_t l, row_record r);
    return l == empty_label(r.row) || (r.overflow_allowed && l == overflow_label());
  endfunction

  function automatic void row_done(row_record r, real t, bit truncated, label_t last);
    int generation;
    r.truncated = truncated;
    r.end_time  = t;
    if (r.unlabelled_allowed && !r.unlabelled)
      limit_window_label(r, last);
    if (truncated) begin
      rows_truncated++;
      if (!r.unlabelled && last == overflow_label())
        overflow_labels++;
      if (r.relaxed)
        unknown_flag(STATUS_TRUNCATED);
      else
        set_flag(STATUS_TRUNCATED, 1, t + 4 * ring_period);
    end else if (r.relaxed && truncated_form(last, r)) begin
      unknown_flag(STATUS_TRUNCATED);
    end
    if (deadline_check && r.deadline > 0 && t > r.deadline)
      fail($sformatf("row %0d (%s): end-of-row label %0.0f cycles after its deadline",
                     r.row, r.kind, (t - r.deadline) / clk_period));
    if (r.ambiguous && (r.candidates == 1 || r.candidates == 2))
      frame_choice[r.frame] = r.candidates;
    if (r.frame_first)
      frames_done = r.frame;
    if (r.ack_row) begin
      generation = r.ack_generation;
      fork
        begin
          #(5 * ring_period);
          if (ack_generation == generation)
            outstanding = 0;
        end
      join_none
    end
    void'(expected.pop_front());
    finished.push_back(r);
    rows_finished++;
  endfunction

  // Rows of a stall label in order, the first four with their own row
  // number and the next 2047 as overflow labels
  function automatic void limit_window_label(row_record r, label_t last);
    int     index;
    bit     own;
    label_t want;
    index = window_own_labels + window_overflow_labels;
    own   = last == empty_label(r.row) && index < LIST_ROWS;
    want  = index < LIST_ROWS ? empty_label(r.row) : overflow_label();
    if (own)
      window_own_labels++;
    else if (last == overflow_label())
      window_overflow_labels++;
    if (!window_order_reported && last != want) begin
      window_order_reported = 1;
      fail($sformatf("overload: truncated-row label %0d of the stall, for row %0d, is %s, expected %s",
                     index, r.row, label_text(last), label_text(want)));
    end
  endfunction

  function automatic bit label_fits(label_t got, row_record r);
    return (r.received < r.label.size() && got == r.label[r.received]) ||
           (r.truncation_allowed && truncated_form(got, r));
  endfunction

  function automatic void label_seen(label_t got, real t);
    row_record r;
    row_record previous;
    bit        after_fits;
    bit        match_a;
    bit        match_b;
    int        next;

    if (expected.size() == 0) begin
      fail($sformatf("label with no row outstanding: %s", label_text(got)));
      return;
    end
    r = expected[0];

    // A row of the stall that this label does not fit gave no label. That
    // is allowed only once the stall has reported its 2051 rows. Row numbers
    // repeat within a stall, so a label that fits the first row after the
    // stall ends it, even where it fits a later row number inside.
    after_fits = 0;
    if (r.unlabelled_allowed && r.received == 0 && !label_fits(got, r))
      foreach (expected[i])
        if (!expected[i].unlabelled_allowed) begin
          after_fits = label_fits(got, expected[i]);
          break;
        end
    while (r.unlabelled_allowed && r.received == 0 && (after_fits || !label_fits(got, r))) begin
      if (window_own_labels + window_overflow_labels < TRUNCATION_LIMIT && !window_early_reported) begin
        window_early_reported = 1;
        fail($sformatf("overload: row %0d of the stall has no end-of-row label after %0d truncated-row labels (%0d with their own row number), the limit is %0d; next label %s",
                       r.row, window_own_labels + window_overflow_labels, window_own_labels, TRUNCATION_LIMIT,
                       label_text(got)));
      end
      r.unlabelled = 1;
      window_unlabelled++;
      row_done(r, t, 1, got);
      if (expected.size() == 0) begin
        fail($sformatf("label with no row outstanding: %s", label_text(got)));
        return;
      end
      r = expected[0];
    end

    if (r.relaxed) begin
      if (got.row != r.row[10:0] && !(r.overflow_allowed && got == overflow_label()))
        fail($sformatf("row %0d (%s, relaxed) label %0d: %s", r.row, r.kind, r.received, label_text(got)));
      r.received++;
      if (r.received > MAX_STRIPES)
        fail($sformatf("row %0d (%s): more than %0d labels", r.row, r.kind, MAX_STRIPES));
      if (got.end_of_row)
        row_done(r, t, 0, got);
      return;
    end

    if (r.received == 0)
      r.candidates = r.ambiguous ? (frame_choice.exists(r.frame) ? frame_choice[r.frame] : 3) : 1;

    match_a = r.received < r.label.size() && got == r.label[r.received];
    match_b = r.ambiguous && r.received < r.alternate.size() && got == r.alternate[r.received];
    next    = (r.candidates & 1 & int'(match_a)) | (r.candidates & 2 & (int'(match_b) << 1));

    if (next == 0) begin
      if (r.truncation_allowed && truncated_form(got, r)) begin
        row_done(r, t, 1, got);
        return;
      end
      // a second end-of-row label of the row before is dropped, so that
      // the rows after it are still checked in step
      if (finished.size() > 0 && r.received == 0 && got.end_of_row) begin
        previous = finished[finished.size()-1];
        if (got.row == previous.row[10:0] && got.row != r.row[10:0]) begin
          duplicate_labels++;
          fail($sformatf("row %0d (%s): second end-of-row label %s", previous.row, previous.kind,
                         label_text(got)));
          return;
        end
      end
      if (r.received < r.label.size())
        fail($sformatf("row %0d (%s, %0d stripes) label %0d: expected %s, got %s", r.row, r.kind,
                       r.stripes, r.received, label_text(r.label[r.received]), label_text(got)));
      else
        fail($sformatf("row %0d (%s): extra label %0d after %0d expected: %s", r.row, r.kind,
                       r.received, r.label.size(), label_text(got)));
      if (r.ambiguous && r.received < r.alternate.size())
        $display("       with the other settings set: %s", label_text(r.alternate[r.received]));
      // resynchronize at the end of the row
      if (got.end_of_row)
        row_done(r, t, 0, got);
      else
        r.received++;
      return;
    end

    r.candidates = next;
    r.received++;
    if (got.end_of_row) begin
      if (r.received != r.label.size() && !(next == 2 && r.received == r.alternate.size()))
        fail($sformatf("row %0d: end of row after %0d labels", r.row, r.received));
      row_done(r, t, 0, got);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      edges_since_rst = 0;
    else if (edges_since_rst < 1000)
      edges_since_rst++;

    // label output
    if (rst_n !== 1'b1 || edges_since_rst <= 2) begin
      if (label_valid !== 1'b0)
        fail("label_valid is not 0 during a core reset or the two edges after it");
    end else if (label_valid === 1'b1) begin
      if (ready_history[1] !== 1'b1)
        fail("label_valid is 1 at the second edge after label_ready was sampled 0");
      last_label_time = $realtime;
      labels_checked++;
      label_seen(label_t'(label_data), $realtime);
    end else if (label_valid !== 1'b0) begin
      fail("label_valid is unknown");
    end
    ready_history[1] = ready_history[0];
    ready_history[0] = label_ready;

    // pixel input
    if (pix_valid && pix_line_start) begin
      row_plan p;
      p = sent_queue.pop_front();
      last_line_plan = p;
      last_line_time = $realtime;
      -> line_start_event;
      if (debug)
        $display("%9.1f us  line start %s frame %0d accepted %0d", $realtime / 1000.0, p.kind, p.frame_start, core_accepts());
      line_start_seen(p, $realtime);
    end
  end

  // ==========================================================================
  // Ready generator
  // ==========================================================================

  int ready_mode    = 0;
  int low_remaining = 0;
  int stall_cycles  = 0;
  bit hold_ready    = 0;

  always @(posedge clk) begin
    if (stall_cycles > 0) begin
      stall_cycles--;
      label_ready <= 1'b0;
    end else if (hold_ready) begin
      label_ready <= 1'b0;
    end else if (ready_mode == 1) begin
      if (low_remaining > 0) begin
        low_remaining--;
        label_ready <= 1'b0;
      end else if ($urandom_range(0, 31) == 0) begin
        low_remaining = $urandom_range(0, 15);
        label_ready <= 1'b0;
      end else begin
        label_ready <= 1'b1;
      end
    end else begin
      label_ready <= 1'b1;
    end
  end

  task automatic stall(int cycles);
    stall_cycles = cycles;
    wait (stall_cycles == 0);
  endtask

  // ==========================================================================
  // Ring model and monitor
  // ==========================================================================

  ring_t shift_stage;
  ring_t shift_known;
  int    ring_edges_since_rst  = 0;
  int    ring_edges_since_core = 0;
  bit    ring_checking         = 0;
  int    ring_position         = 0;
  real   ring_update_time      = 0;

  function automatic void ring_model_reset();
    ring_values = reset_settings();
    shift_stage = ring_image(reset_settings(), 3'b000);
    shift_known = '1;
    set_flag(STATUS_LOST, 0, 0);
  endfunction

  function automatic void ring_edge(bit capture, bit shift, bit update, bit si, real t);
    ring_t previous;
    previous = shift_stage;

    if (capture) begin
      shift_stage = ring_image(ring_values, 3'b000);
      shift_known = '1;
      for (int i = 0; i < 3; i++) begin
        shift_stage[i] = flag[i].value;
        shift_known[i] = flag[i].known && t >= flag[i].settle;
      end
      ring_position = 0;
    end else if (shift) begin
      shift_stage = {si, shift_stage[RING_LENGTH-1:1]};
      shift_known = {1'b1, shift_known[RING_LENGTH-1:1]};
      ring_position++;
    end

    if (update) begin
      ring_update_time = t;
      // The ring's own synchronizer of rst_n still holds the core in reset
      // at the first two edges after the pin rises, whatever the request.
      if (ring_edges_since_core <= 2) begin
        set_flag(STATUS_LOST, 1, t + 0.5 * ring_period);
        lost_updates++;
      end else begin
        if (!outstanding_known)
          fail("bench: update issued while the request state is not known");
        if (outstanding) begin
          set_flag(STATUS_LOST, 1, t + 0.5 * ring_period);
          lost_updates++;
        end else begin
          ring_values = ring_settings(previous);
          outstanding = 1;
          accepted_updates++;
          ack_generation++;
          core_pending     = 1;
          pending_earliest = t;
          pending_certain  = t + 5 * clk_period;
          if (ring_values.clear_status)
            set_flag(STATUS_LOST, 0, t + 0.5 * ring_period);
        end
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    if (rst_n !== 1'b1)
      ring_edges_since_core = 0;
    else if (ring_edges_since_core < 1000)
      ring_edges_since_core++;

    if (ring_rst_n !== 1'b1) begin
      ring_edges_since_rst = 0;
      ring_model_reset();
    end else begin
      if (ring_edges_since_rst < 1000)
        ring_edges_since_rst++;
      if (ring_checking && shift_known[0]) begin
        ring_bits_read++;
        if (ring_position < 3)
          flag_bits_read++;
      end
      if (ring_checking && shift_known[0] && ring_so !== shift_stage[0])
        fail($sformatf("ring position %0d (%s): read %b, expected %b", ring_position,
                       field_name(ring_position), ring_so, shift_stage[0]));
      if (ring_edges_since_rst > 2)
        ring_edge(ring_capture, ring_shift, ring_update, ring_si, $realtime);
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  // One process drives the ring pins and serves every request
  typedef enum {RING_LOAD, RING_COMMIT, RING_DRIVE} ring_request_t;

  ring_request_t ring_request;
  bit            ring_busy = 0;
  settings_t     ring_request_values;
  bit            ring_request_check;
  real           ring_request_time;
  logic [3:0]    ring_request_pins;

  task automatic ring_pins(logic [3:0] pins);
    @(negedge ring_clk);
    ring_capture <= pins[3];
    ring_shift   <= pins[2];
    ring_update  <= pins[1];
    ring_si      <= pins[0];
  endtask

  // Capture, then L shifts that read the ring and load a new image
  task automatic serve_load();
    ring_t image;
    image = ring_image(ring_request_values, 3'b000);
    ring_pins(4'b1000);
    for (int p = 0; p < RING_LENGTH; p++) begin
      ring_pins({3'b010, image[p]});
      if (p == 0)
        ring_checking = ring_request_check;
    end
    ring_pins(4'b0000);
    ring_checking = 0;
  endtask

  // Update at the first ring edge at or after the requested time
  task automatic serve_commit();
    @(negedge ring_clk);
    while ($realtime + ring_period / 2.0 < ring_request_time)
      @(negedge ring_clk);
    ring_update <= 1'b1;
    @(negedge ring_clk);
    ring_update <= 1'b0;
  endtask

  initial begin : ring_server
    forever begin
      wait (ring_busy);
      case (ring_request)
        RING_LOAD:   serve_load();
        RING_COMMIT: serve_commit();
        default:     ring_pins(ring_request_pins);
      endcase
      ring_busy = 0;
    end
  end

  task automatic ring_serve(ring_request_t request);
    ring_request = request;
    ring_busy    = 1;
    wait (!ring_busy);
  endtask

  task automatic ring_drive(bit capture, bit shift, bit update, bit si);
    ring_request_pins = {capture, shift, update, si};
    ring_serve(RING_DRIVE);
  endtask

  task automatic ring_idle();
    ring_drive(0, 0, 0, 0);
  endtask

  task automatic ring_load(settings_t values, bit check);
    ring_request_values = values;
    ring_request_check  = check;
    ring_serve(RING_LOAD);
  endtask

  task automatic ring_commit(real not_before = 0);
    ring_request_time = not_before;
    ring_serve(RING_COMMIT);
  endtask

  task automatic ring_write(settings_t values, bit check = 1);
    ring_load(values, check);
    ring_commit();
  endtask

  task automatic ring_read();
    ring_load(ring_values, 1);
  endtask

  // Wait until the frames that serve every request raised so far are done
  task automatic settle(int frames = 2);
    int target;
    target = frame_number + frames;
    wait (frame_number >= target && frames_done >= target);
    #(8 * ring_period);
    outstanding       = 0;
    outstanding_known = 1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_asserted();
    expected.delete();
    started.delete();
    core_values     = reset_settings();
    core_pending    = 0;
    relax_settings  = 0;
    frame_ambiguous = 0;
    first_line      = 1;
    row_counter     = 0;
    set_flag(STATUS_DROPPED, 0, 0);
    set_flag(STATUS_TRUNCATED, 0, 0);
  endfunction

  // Core reset of the minimum length from now
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_reset_asserted();
    #(29.1);
    rst_n = 1'b1;
    core_release = $realtime;
    set_flag(STATUS_DROPPED, 0, $realtime + 4 * ring_period);
    set_flag(STATUS_TRUNCATED, 0, $realtime + 4 * ring_period);
    request_after_release($realtime);
  endtask

  // Assert at a random phase of clk
  task automatic core_reset();
    @(posedge clk);
    #(clk_period * (0.15 + $urandom_range(0, 70) / 100.0));
    core_reset_pulse();
  endtask

  function automatic void ring_reset_asserted();
    if (core_pending || outstanding) begin
      relax_settings = 1;
      foreach (expected[i])
        expected[i].relaxed = 1;
    end
  endfunction

  task automatic ring_reset(real length = 200.0);
    ring_rst_n = 1'b0;
    ring_reset_asserted();
    #(length);
    ring_rst_n = 1'b1;
    ring_values = reset_settings();
    request_after_release($realtime);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_rows(int count);
    wait (rows_started >= count);
  endtask

  task automatic drain(int limit_cycles = 200000);
    fork
      begin
        wait (plan_queue.size() == 0 && driver_idle);
        wait (expected.size() == 0);
      end
      begin
        repeat (limit_cycles) @(posedge clk);
        fail($sformatf("drain: %0d rows still without their end-of-row label, the first row %0d (%s, %0d beats, %0d labels received)",
                       expected.size(), expected[0].row, expected[0].kind, expected[0].beats, expected[0].received));
      end
    join_any
    disable fork;
    repeat (300) @(posedge clk);
  endtask

  task automatic start_bench();
    ring_model_reset();
    core_values = reset_settings();
    set_flag(STATUS_DROPPED, 0, 0);
    set_flag(STATUS_TRUNCATED, 0, 0);
    repeat (6) @(posedge ring_clk);
    #(3.3);
    ring_rst_n = 1'b1;
    #(11.1);
    rst_n = 1'b1;
    core_release = $realtime;
    request_after_release($realtime);
    repeat (2) @(posedge clk);
  endtask


  // Queue rows and wait for them to start
  task automatic run_rows(row_plan rows [$]);
    int target;
    target = rows_started + rows.size();
    foreach (rows[i])
      send(rows[i]);
    wait_rows(target);
  endtask

  function automatic void step(string name);
    $display("%9.1f us  row %0d  %s", $realtime / 1000.0, rows_started, name);
  endfunction

  task automatic finish_bench();
    int relaxed;
    int ambiguous;
    relaxed   = 0;
    ambiguous = 0;
    foreach (finished[i]) begin
      relaxed   += finished[i].relaxed;
      ambiguous += finished[i].ambiguous;
    end
    $display("summary: %0d rows (%0d truncated, %0d as overflow labels, %0d checked for structure only, %0d with two settings sets), %0d labels",
             rows_finished, rows_truncated, overflow_labels, relaxed, ambiguous, labels_checked);
    $display("summary: %0d updates accepted, %0d lost, %0d ring bits compared (%0d status), %0d test port reads",
             accepted_updates, lost_updates, ring_bits_read, flag_bits_read, bist_reads);
    foreach (figures[i])
      $display("%s", figures[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  `include "sld_tb_tests.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    #(0.5);
    start_bench();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "overload":     test_overload();
      "ring":         test_ring();
      "resets":       test_resets();
      "saturation":   test_saturation();
      "bist":         test_bist();
      "random":       test_random();
      "first_cycle":  test_first_cycle();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    // a short row ends only at the next line start
    filler_enabled = 0;
    send(stimulus::flat_row(BASE_LEVEL));
    drain();
    finish_bench();
  end

endmodule
