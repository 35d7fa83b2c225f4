// ----------------------------------------------------------------------------
// sld_tb_tests.svh  Test sequences of the sld testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Row sources
  // ==========================================================================

  // Random rows with short rows, idle cycles, extra beats and stray frame
  // starts. A short row moves the deadline of the row before it.
  function automatic row_plan random_plan();
    row_plan p;
    int      choice;
    choice = $urandom_range(0, 11);
    if (choice < 6)
      p = stimulus::random_row($urandom_range(4, 300), $urandom_range(0, 6));
    else if (choice < 9)
      p = stimulus::pattern_row($urandom_range(0, 4));
    else if (choice == 9)
      p = stimulus::flat_row($urandom_range(0, 1023));
    else if (choice == 10)
      p = stimulus::dense_row();
    else begin
      p       = stimulus::random_row($urandom_range(4, 80), 2);
      p.beats = $urandom_range(40, 900);
      p.kind  = "short";
      p.truncation_allowed = 1;
      if (expected.size() > 0)
        expected[expected.size()-1].truncation_allowed = 1;
    end
    if ($urandom_range(0, 9) == 0)
      p.idle_permille = $urandom_range(1, 20);
    if ($urandom_range(0, 3) == 0)
      p.idle_after = $urandom_range(1, 60);
    if ($urandom_range(0, 9) == 0)
      p.stray_frame_beat = $urandom_range(1, 1023);
    if (p.beats == ROW_BEATS && $urandom_range(0, 11) == 0)
      p.beats = ROW_BEATS + $urandom_range(1, 40);
    return p;
  endfunction

  function automatic row_plan filler_row();
    row_plan p;
    case (filler_kind)
      "random": p = random_plan();
      default:  p = stimulus::pattern_row($urandom_range(0, 4));
    endcase
    p.frame_start = filler_count % filler_frame_every == 0;
    filler_count++;
    return p;
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Write, read back and wait for the acknowledge; frames must keep coming
  task automatic program_settings(settings_t values);
    ring_write(values);
    wait (outstanding == 0);
  endtask

  // Time of the next line start after the row now being sent
  function automatic real next_line_start();
    row_record r;
    r = started[started.size()-1];
    return r.start_time + r.cycles * clk_period;
  endfunction

  function automatic real ring_edge_before(real t);
    real first;
    first = ring_phase + ring_period / 2.0;
    return first + ring_period * $floor((t - first) / ring_period);
  endfunction

  task automatic wait_next_row();
    wait_rows(rows_started + 1);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic test_workload();
    row_plan   rows [$];
    row_record window [$];
    real       first_start;
    real       end_start;
    int        fewest;

    filler_enabled = 1;
    settle();
    program_settings(pattern_settings(0));
    wait_next_row();

    for (int i = 0; i < 21; i++) begin
      row_plan p;
      p             = stimulus::pattern_row(i);
      p.frame_start = i % 8 == 0;
      p.measured    = i < 20;
      if (stimulus::edge_count(p) != MAX_EDGES)
        fail($sformatf("stimulus: workload row %0d (%s) has %0d edges", i, p.kind, stimulus::edge_count(p)));
      rows.push_back(p);
    end
    deadline_check = 1;
    fork
      run_rows(rows);
      begin
        wait_rows(rows_started + 6);
        ring_read();
      end
    join
    filler_enabled = 0;
    drain();
    deadline_check = 0;

    foreach (finished[i])
      if (finished[i].measured)
        window.push_back(finished[i]);
    if (window.size() != 20) begin
      fail($sformatf("workload: %0d rows measured, expected 20", window.size()));
      return;
    end
    first_start = window[0].start_time;
    end_start   = window[19].start_time + window[19].cycles * clk_period;
    fewest      = MAX_EDGES + 1;
    foreach (window[i]) begin
      if (window[i].truncated)
        fail($sformatf("workload: row %0d truncated", window[i].row));
      if (window[i].edges < fewest)
        fewest = window[i].edges;
    end
    figures.push_back($sformatf("FIGURE row_cycles %0d",
                                int'($ceil((end_start - first_start) / clk_period / 20.0 - 0.001))));
    figures.push_back($sformatf("FIGURE row_edges %0d", fewest));
    ring_read();
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================

  task automatic test_backpressure();
    row_plan rows [$];
    filler_enabled = 1;
    settle();
    program_settings(pattern_settings(0));
    wait_next_row();
    ready_mode = 1;
    for (int i = 0; i < 24; i++) begin
      row_plan p;
      p             = stimulus::pattern_row(i);
      p.frame_start = i % 6 == 0;
      rows.push_back(p);
    end
    run_rows(rows);
    filler_enabled = 0;
    drain();
    ready_mode = 0;
    if (rows_truncated != 0)
      fail($sformatf("backpressure: %0d rows truncated within the bound", rows_truncated));
    ring_read();
  endtask

  // ==========================================================================
  // Deadline edge
  // ==========================================================================

  function automatic row_record find_row(real start);
    foreach (finished[i])
      if (finished[i].start_time > start - 1.0 && finished[i].start_time < start + 1.0)
        return finished[i];
    return null;
  endfunction

  // label_ready is 0 from edge first to the edge before last
  task automatic hold_ready_between(real first, real last);
    wait_until(first - 0.5 * clk_period);
    hold_ready = 1;
    wait_until(last - 0.5 * clk_period);
    hold_ready = 0;
  endtask

  // Packed-end rows wait with label_ready low and are released so that their
  // end-of-row label is seen a chosen number of edges after the line start
  // that is their deadline. That row start reaches the banks 13 edges after
  // the pins, and a label is seen one edge after the label register loads
  // it, so a label seen up to 14 edges after the line start was captured by
  // the deadline edge and its row is not truncated.
  task automatic deadline_sweep();
    int        last_kept;
    int        offset [$];
    row_plan   p;
    row_record r;
    real       first;
    real       row_time;
    real       release_time;
    int        latency;

    last_kept = 14;
    offset    = '{11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16};
    filler_enabled = 0;
    wait (plan_queue.size() == 0);
    repeat (2) @(posedge clk);
    // the last two rows give the deadlines of the last released rows
    for (int i = 0; i <= offset.size() + 2; i++) begin
      p = stimulus::packed_end_row();
      p.truncation_allowed = i >= 1 && i <= offset.size();
      send(p);
    end
    wait_next_row();
    first    = started[started.size()-1].start_time;
    row_time = ROW_BEATS * clk_period;

    // latency from the release of a waiting row to its end-of-row label
    release_time = first + row_time + 600 * clk_period;
    hold_ready_between(first + row_time + 100 * clk_period, release_time);
    wait_until(first + 2 * row_time);
    r = find_row(first);
    if (r == null) begin
      fail("deadline: the first packed-end row has not ended");
      return;
    end
    latency = int'((r.end_time - release_time) / clk_period);
    if (latency < 100 || latency > 600) begin
      fail($sformatf("deadline: %0d cycles from the release to the end-of-row label", latency));
      return;
    end

    // two rows per offset, one in each bank
    for (int i = 1; i <= offset.size(); i++)
      hold_ready_between(first + (i + 1) * row_time + 100 * clk_period,
                         first + (i + 2) * row_time + (offset[i-1] - latency) * clk_period);
    wait_until(first + (offset.size() + 3) * row_time);
    filler_enabled = 1;

    for (int i = 1; i <= offset.size(); i++) begin
      r = find_row(first + i * row_time);
      if (r == null)
        fail($sformatf("deadline: row released for offset %0d has not ended", offset[i-1]));
      else if (r.truncated != (offset[i-1] > last_kept))
        fail($sformatf("deadline: row %0d with its last label %0d edges after its deadline line start is %s",
                       r.row, offset[i-1], r.truncated ? "truncated" : "not truncated"));
      else if (!r.truncated && (r.end_time < first + (i + 2) * row_time + (offset[i-1] - 0.5) * clk_period ||
                                r.end_time > first + (i + 2) * row_time + (offset[i-1] + 0.5) * clk_period))
        fail($sformatf("deadline: row %0d ended %0.1f edges after its deadline line start, planned %0d", r.row,
                       (r.end_time - first - (i + 2) * row_time) / clk_period, offset[i-1]));
    end
  endtask

  // Empty rows wait with label_ready low, and ready returns so that the back
  // end takes each one two edges before, one edge before, at and one edge
  // after the edge at which the row start of row r + 2 reaches the banks,
  // 13 edges after its line start. Ready is registered once, so the take is
  // one edge after the edge that first samples label_ready as 1. A row taken
  // one edge before its deadline loads its label at the deadline edge, so
  // that label is seen 14 edges after the deadline line start, and this
  // shows that the sweep reaches the deadline edge.
  task automatic empty_row_deadline();
    int        offset [$];
    row_plan   p;
    row_record r;
    real       first;
    real       row_time;
    real       deadline_start;
    int        seen;
    int        labels;
    int        duplicates [$];
    bit        deadline_found;

    offset = '{-2, -1, 0, 1, 1, 0, -1, -2};
    filler_enabled = 0;
    wait (plan_queue.size() == 0);
    repeat (2) @(posedge clk);

    // one empty row ahead, then three per offset so that the banks alternate
    for (int i = 0; i < 3 * offset.size() + 3; i++) begin
      p = stimulus::flat_row(BASE_LEVEL);
      p.truncation_allowed = 1;
      send(p);
    end
    wait_next_row();
    first    = started[started.size()-1].start_time;
    row_time = ROW_BEATS * clk_period;

    foreach (offset[i]) begin
      deadline_start = first + (3 * i + 3) * row_time;
      wait_until(deadline_start - row_time - 100 * clk_period);
      duplicates.push_back(duplicate_labels);
      hold_ready = 1;
      // label_ready rises after edge 11 + offset, so the take is at 13 + offset
      wait_until(deadline_start + (11 + offset[i] - 0.5) * clk_period);
      hold_ready = 0;
      if (offset[i] >= 0)
        set_flag(STATUS_TRUNCATED, 1, deadline_start + 20 * clk_period + 4 * ring_period);
    end
    wait_until(first + (3 * offset.size() + 3) * row_time);
    duplicates.push_back(duplicate_labels);
    filler_enabled = 1;

    deadline_found = 0;
    foreach (offset[i]) begin
      deadline_start = first + (3 * i + 3) * row_time;
      r = find_row(first + (3 * i + 1) * row_time);
      if (r == null) begin
        fail($sformatf("deadline: empty row for a take at deadline edge %0d has not ended", offset[i]));
        continue;
      end
      seen   = int'((r.end_time - deadline_start) / clk_period);
      labels = 1 + duplicates[i+1] - duplicates[i];
      if (labels == 1)
        $display("%9.1f us  empty row %0d taken at deadline edge %0d: end-of-row label %0d edges after the deadline line start",
                 $realtime / 1000.0, r.row, offset[i], seen);
      else
        fail($sformatf("deadline: empty row %0d taken at deadline edge %0d gave %0d end-of-row labels, the first %0d edges after the deadline line start",
                       r.row, offset[i], labels, seen));
      if (offset[i] == -1 && seen == 14)
        deadline_found = 1;
      if (offset[i] >= 0 && seen <= 14)
        fail($sformatf("deadline: empty row %0d taken at deadline edge %0d has its label %0d edges after the deadline line start, which needs a take before the deadline edge",
                       r.row, offset[i], seen));
    end
    if (!deadline_found)
      fail("deadline: no empty row taken one edge before its deadline loaded its label at the deadline edge, so the sweep did not reach the deadline edge");
  endtask

  // Short empty rows arrive with label_ready low until the given number of
  // rows is truncated. Row copy_index starts a frame with an update pending,
  // so its copy mark is truncated into the overflow. The last two rows of
  // the burst have no line start after them until ready has returned and
  // the labels have drained, so they are decoded. The next update is written
  // in the same gap, and a pattern row of the same frame follows.
  task automatic limit_stall(int truncations, int copy_index, settings_t values, settings_t next);
    localparam int SHORT_BEATS = 32;
    row_plan   short_row;
    row_plan   p;
    int        base_started;
    int        base_finished;
    real       first;
    real       frame_time;
    int        waited;

    filler_enabled = 0;
    wait (plan_queue.size() == 0 && driver_idle);
    wait (expected.size() == 0);
    repeat (20) @(posedge clk);

    hold_ready = 1;
    repeat (4) @(posedge clk);
    base_started  = rows_started;
    base_finished = rows_finished;
    truncation_window = 1;
    overflow_window   = 1;
    open_limit_window();

    short_row = stimulus::flat_row(BASE_LEVEL);
    short_row.beats = SHORT_BEATS;
    short_row.kind  = "short empty";
    for (int i = 0; i < truncations + 2; i++) begin
      if (i == 0 || i == copy_index || i == truncations + 1) begin
        p = stimulus::flat_row(BASE_LEVEL);
        p.beats       = SHORT_BEATS;
        p.kind        = "short empty";
        p.frame_start = i == 0 || i == copy_index;
        if (i == truncations + 1)
          p.idle_after = 7000;
        send(p);
      end else begin
        send(short_row);
      end
    end
    send(stimulus::pattern_row(0));
    wait_rows(base_started + 1);
    first      = started[started.size()-1].start_time;
    frame_time = first + copy_index * SHORT_BEATS * clk_period;

    // flag set from the first truncation, read while ready is still low
    set_flag(STATUS_TRUNCATED, 1, first + (2 * SHORT_BEATS + 20) * clk_period + 4 * ring_period);
    wait_rows(base_started + 8);
    ring_load(values, 1);
    ring_commit(frame_time - 40 * clk_period);

    // the last two rows are not truncated
    wait_rows(base_started + truncations);
    truncation_window = 0;
    overflow_window   = 0;
    unlabelled_window = 0;
    wait_rows(base_started + truncations + 2);
    repeat (SHORT_BEATS + 100) @(posedge clk);
    hold_ready = 0;
    filler_enabled = 1;

    // every row of the stall and the first decoded row after it
    waited = 0;
    while (rows_finished < base_finished + truncations + 1 && waited < TRUNCATION_LIMIT + 3000) begin
      @(posedge clk);
      waited++;
    end
    if (rows_finished < base_finished + truncations + 1)
      fail($sformatf("overload: %0d of the %0d rows of the stall finished %0d cycles after ready returned",
                     rows_finished - base_finished, truncations + 1, waited));

    if (window_own_labels != LIST_ROWS || window_overflow_labels != OVERFLOW_ROW ||
        window_unlabelled != truncations - TRUNCATION_LIMIT)
      fail($sformatf("overload: %0d rows truncated in one stall gave %0d labels with their own row number, %0d as row %0d and %0d rows no label, expected %0d, %0d and %0d",
                     truncations, window_own_labels, window_overflow_labels, OVERFLOW_ROW, window_unlabelled,
                     LIST_ROWS, OVERFLOW_ROW, truncations - TRUNCATION_LIMIT));
    $display("%9.1f us  stall of %0d truncated rows: %0d labels with their own row number, %0d as row %0d, %0d rows without a label",
             $realtime / 1000.0, truncations, window_own_labels, window_overflow_labels, OVERFLOW_ROW, window_unlabelled);

    // the copy has returned its acknowledge, so the ring accepts an update
    wait (outstanding == 0);
    ring_write(next);
    ring_read();
  endtask

  // ==========================================================================
  // overload
  // ==========================================================================

  // Stall with truncation allowed for every row it can reach
  task automatic long_stall(int cycles, bit overflow);
    truncation_window = 1;
    overflow_window   = overflow;
    foreach (expected[i]) begin
      expected[i].truncation_allowed = 1;
      expected[i].overflow_allowed   = overflow;
    end
    stall(cycles);
    wait_next_row();
    wait_next_row();
    truncation_window = 0;
    overflow_window   = 0;
  endtask

  task automatic test_overload();
    row_plan   rows [$];
    row_plan   p;
    settings_t next;
    real       frame_time;
    int        truncated;

    filler_enabled = 1;
    settle();
    program_settings(pattern_settings(0));
    wait_next_row();

    // dropped edges, more stripes than columns, empty rows
    step("dropped edges, wide and empty rows");
    rows.push_back(stimulus::dense_row());
    rows.push_back(stimulus::pattern_row(3));
    rows.push_back(stimulus::flat_row(BASE_LEVEL));
    rows.push_back(stimulus::flat_row(1023));
    rows.push_back(stimulus::pattern_row(0));
    run_rows(rows);
    rows.delete();
    wait_next_row();
    wait_next_row();
    ring_read();

    // a long stall truncates about two rows
    step("long stall");
    truncated = rows_truncated;
    long_stall(2600, 0);
    wait_next_row();
    if (rows_truncated == truncated)
      fail("overload: a stall of 2600 cycles truncated no row");
    ring_read();

    // the first row of a frame is truncated with an update pending
    step("truncated first row of a frame with an update pending");
    next = pattern_settings(4);
    ring_load(next, 1);
    filler_enabled = 0;
    rows.push_back(stimulus::pattern_row(0));
    p = stimulus::pattern_row(0);
    p.frame_start = 1;
    rows.push_back(p);
    for (int i = 0; i < 4; i++)
      rows.push_back(stimulus::pattern_row(i + 1));
    foreach (rows[i])
      send(rows[i]);
    wait_next_row();
    frame_time = next_line_start();
    ring_commit(frame_time - 40 * clk_period);
    filler_enabled = 1;
    wait_until(frame_time + 900 * clk_period);
    long_stall(1500, 0);
    wait (outstanding == 0);
    foreach (finished[i])
      if (finished[i].frame_first && finished[i].start_time == frame_time && !finished[i].truncated)
        fail("overload: the first row of the frame was not truncated by a stall over its deadline");
    rows.delete();

    // a stall of seven row times overflows the list of truncated rows
    step("stall of seven rows");
    truncated = overflow_labels;
    long_stall(7 * ROW_BEATS + 300, 1);
    wait_next_row();
    if (overflow_labels == truncated)
      fail("overload: no truncated-row label with row number 2047 after a stall of seven rows");

    // short rows and rows with extra beats
    step("short rows and extra beats");
    p = stimulus::pattern_row(1);
    p.truncation_allowed = 1;
    rows.push_back(p);
    p = stimulus::random_row(20, 0);
    p.beats = 300;
    p.kind  = "short";
    p.truncation_allowed = 1;
    rows.push_back(p);
    p = stimulus::pattern_row(0);
    p.truncation_allowed = 1;
    rows.push_back(p);
    p = stimulus::pattern_row(2);
    p.beats = ROW_BEATS + 30;
    rows.push_back(p);
    run_rows(rows);
    rows.delete();
    wait_next_row();
    ring_read();

    // rows that end at, just before and just after their deadline edge
    step("deadline edge");
    deadline_sweep();
    ring_read();

    // empty rows taken around their deadline edge
    step("empty rows at the deadline edge");
    empty_row_deadline();
    ring_read();

    // clear the flags, then stop clearing
    step("clear the flags");
    next = pattern_settings(0);
    next.clear_status = 1;
    program_settings(next);
    wait_next_row();
    ring_read();
    next.clear_status = 0;
    program_settings(next);
    ring_read();

    // A few rows past the limit of one stall, with the frame's copy mark
    // counted in the overflow. The update and a later one must be taken.
    step("stall past the truncated-row limit with an update pending");
    next = pattern_settings(0);
    next.clear_status = 1;
    limit_stall(TRUNCATION_LIMIT + 5, 1000, pattern_settings(4), next);
    wait (outstanding == 0);
    wait_next_row();
    wait_next_row();
    ring_read();

    // One row past the limit, with the copy mark truncated at saturation
    step("stall one row past the limit, copy mark at saturation");
    limit_stall(TRUNCATION_LIMIT + 1, TRUNCATION_LIMIT, pattern_settings(8), pattern_settings(0));
    wait (outstanding == 0);
    wait_next_row();
    wait_next_row();
    ring_read();
  endtask

  // ==========================================================================
  // ring
  // ==========================================================================

  // Queue two rows so that the second one, a frame start, is sampled at a
  // chosen distance after a ring clock edge, and return that edge
  task automatic frame_after_edge(real low, real high, output real update_edge, output real frame_time);
    row_plan first;
    row_plan second;
    real     start;
    wait_next_row();
    start = next_line_start();
    first = stimulus::pattern_row(0);
    for (int idle = 0; idle < 200; idle++) begin
      frame_time = start + (ROW_BEATS + idle) * clk_period;
      update_edge = ring_edge_before(frame_time - low);
      if (frame_time - update_edge <= high) begin
        first.idle_after = idle;
        break;
      end
    end
    second = stimulus::pattern_row(1);
    second.frame_start = 1;
    send(first);
    send(second);
    send(stimulus::pattern_row(0));
    send(stimulus::pattern_row(1));
  endtask

  task automatic test_ring();
    settings_t values;
    settings_t pattern_a;
    settings_t pattern_b;
    real       update_edge;
    real       frame_time;
    row_plan   p;
    ring_t     image;

    // reset values of every field
    filler_enabled = 1;
    ring_read();
    settle();

    // every field through a random image
    values = random_settings();
    program_settings(values);
    ring_read();
    values = random_settings();
    values.clear_status = 0;
    program_settings(values);
    ring_read();

    // an update pending across a frame boundary changes the windows: the
    // last row of the old frame keeps them, the new frame takes the copy
    pattern_a = pattern_settings(0);
    pattern_b = pattern_settings(5);
    program_settings(pattern_a);
    ring_load(pattern_b, 1);
    frame_after_edge(40 * clk_period, 90 * clk_period, update_edge, frame_time);
    ring_commit(update_edge - 0.01);
    wait (outstanding == 0);

    // frame starts just at and just below five clk periods after the update
    for (int n = 0; n < 4; n++) begin
      values = (n % 2 == 0) ? pattern_a : pattern_b;
      ring_load(values, 1);
      if (n < 2)
        frame_after_edge(5 * clk_period, 5 * clk_period + 1.0, update_edge, frame_time);
      else
        frame_after_edge((n == 2 ? 0.6 : 3.3) * clk_period, 4.7 * clk_period, update_edge, frame_time);
      ring_commit(update_edge - 0.01);
      if (ring_update_time < update_edge - 0.01 || ring_update_time > update_edge + 0.01)
        fail($sformatf("bench: update at %0.3f ns, planned at %0.3f ns", ring_update_time, update_edge));
      wait (outstanding == 0);
    end

    // an update in the first row of a frame waits for the next frame
    ring_load(pattern_a, 1);
    wait_next_row();
    frame_time = next_line_start();
    p = stimulus::pattern_row(0);
    p.frame_start = 1;
    send(p);
    send(stimulus::pattern_row(1));
    p = stimulus::pattern_row(0);
    p.frame_start = 1;
    send(p);
    send(stimulus::pattern_row(2));
    ring_commit(frame_time + 30 * clk_period);
    wait (outstanding == 0);

    // a second update while the first is outstanding is lost
    ring_load(pattern_b, 1);
    ring_commit();
    for (int i = 0; i < 8; i++)
      ring_drive(0, 1, 0, i % 2);
    ring_commit();
    ring_read();
    wait (outstanding == 0);
    values = pattern_b;
    values.clear_status = 1;
    program_settings(values);
    ring_read();
    values.clear_status = 0;
    program_settings(values);

    // capture wins over a shift at one edge, and an update with the last
    // shift takes the stages from before that edge
    values = random_settings();
    values.clear_status = 0;
    image  = ring_image(values, 3'b000);
    ring_drive(1, 1, 0, 1);
    for (int i = 0; i < RING_LENGTH - 1; i++)
      ring_drive(0, 1, 0, image[i+1]);
    ring_drive(0, 1, 1, 1);
    ring_idle();
    wait (outstanding == 0);
    ring_read();
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  // Release the core reset so that the line start of the next row falls on
  // the first (offset 1) or second (offset 2) edge after it
  task automatic core_reset_before_row(int offset);
    row_plan lost;
    real     line_time;
    filler_enabled = 0;
    lost       = stimulus::flat_row(BASE_LEVEL);
    lost.beats = 3 - offset;
    lost.kind  = "ignored after reset";
    send(stimulus::pattern_row(2));
    send(lost);
    send(stimulus::pattern_row(0));
    send(stimulus::pattern_row(1));
    p_frame_row();
    wait_next_row();
    line_time = next_line_start();
    wait_until(line_time - 29.1 - (offset - 0.5) * clk_period);
    core_reset_pulse();
    filler_enabled = 1;
    settle();
  endtask

  function automatic void p_frame_row();
    row_plan p;
    p = stimulus::pattern_row(0);
    p.frame_start = 1;
    send(p);
    send(stimulus::pattern_row(4));
  endfunction

  // Ring reset 1 ns after an edge, with shifts at the first edges after it
  task automatic ring_reset_then_shift();
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    ring_reset_asserted();
    #(4 * ring_period);
    ring_rst_n = 1'b1;
    ring_values = reset_settings();
    request_after_release($realtime);
    for (int i = 0; i < 40; i++)
      ring_drive(0, 1, 0, $urandom_range(0, 1));
    ring_checking = 1;
    for (int i = 0; i < RING_LENGTH; i++)
      ring_drive(0, 1, 0, 0);
    ring_idle();
    ring_checking = 0;
  endtask

  // Ring reset with a capture at the second edge that the ring accepts. The
  // status synchronizers were cleared by the reset and have not yet passed a
  // flag through both stages, so positions 0 and 1 read 0 even though the
  // core still holds the dropped-edges flag.
  task automatic ring_reset_then_capture();
    flag_t saved [3];
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    ring_reset_asserted();
    #(4 * ring_period);
    ring_rst_n = 1'b1;
    ring_values = reset_settings();
    request_after_release($realtime);
    saved = flag;
    set_flag(STATUS_DROPPED, 0, 0);
    set_flag(STATUS_TRUNCATED, 0, 0);
    repeat (3)
      ring_idle();
    ring_drive(1, 0, 0, 0);
    for (int i = 0; i < RING_LENGTH; i++) begin
      ring_drive(0, 1, 0, 0);
      if (i == 0) begin
        flag[STATUS_DROPPED]   = saved[STATUS_DROPPED];
        flag[STATUS_TRUNCATED] = saved[STATUS_TRUNCATED];
        ring_checking          = 1;
      end
    end
    ring_idle();
    ring_checking = 0;
  endtask

  task automatic both_resets();
    @(posedge clk);
    #(clk_period * (0.15 + $urandom_range(0, 70) / 100.0));
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_asserted();
    ring_reset_asserted();
    #(29.1);
    rst_n = 1'b1;
    core_release = $realtime;
    set_flag(STATUS_DROPPED, 0, $realtime + 4 * ring_period);
    set_flag(STATUS_TRUNCATED, 0, $realtime + 4 * ring_period);
    #(200.0 - 29.1);
    ring_rst_n  = 1'b1;
    ring_values = reset_settings();
    request_after_release(core_release);
  endtask

  // Update just before a frame start and return the time of that start
  task automatic update_before_frame(settings_t values, output real frame_time);
    ring_load(values, 0);
    while (filler_count % filler_frame_every != 0 || next_line_start() - $realtime < 400.0)
      wait_next_row();
    frame_time = next_line_start();
    ring_commit();
  endtask

  // Ring reset at a clk offset from the frame start that takes a copy
  task automatic ring_reset_around_copy(int offset, settings_t values);
    real frame_time;
    update_before_frame(values, frame_time);
    wait_until(frame_time + (offset + 0.1 + $urandom_range(0, 80) / 100.0) * clk_period);
    ring_reset();
    settle();
  endtask

  // Core reset whose release falls at a clk offset from that frame start
  task automatic core_reset_around_copy(int offset, settings_t values);
    real frame_time;
    update_before_frame(values, frame_time);
    wait_until(frame_time + (offset - 4.0 + 0.1 + $urandom_range(0, 80) / 100.0) * clk_period);
    core_reset_pulse();
    settle();
  endtask

  task automatic test_resets();
    settings_t first;
    settings_t second;
    first  = pattern_settings(0);
    second = pattern_settings(3);
    filler_enabled = 1;
    settle();

    // core reset alone after an odd, then an even number of updates
    program_settings(first);
    core_reset_before_row(1);
    ring_read();
    program_settings(second);
    core_reset_before_row(2);
    ring_read();

    // core reset at a random point of a row
    wait_next_row();
    #(clk_period * $urandom_range(10, 1000));
    core_reset();
    settle();

    // ring reset alone, shifts in the first edges after it, reset values
    // at the next frame
    ring_reset_then_shift();
    settle();
    ring_read();
    program_settings(first);
    ring_reset_then_shift();
    settle();
    ring_read();

    // status read at the second ring edge after a ring reset, with the
    // dropped-edges flag set in the core
    send(stimulus::dense_row());
    repeat (4) wait_next_row();
    ring_read();
    ring_reset_then_capture();
    settle();
    ring_read();

    // both together from a programmed state
    program_settings(second);
    both_resets();
    settle();
    ring_read();

    // a ring reset in each clk cycle around a copy
    for (int offset = -4; offset <= 4; offset++)
      ring_reset_around_copy(offset, (offset % 2 == 0) ? first : second);
    ring_read();

    // a core reset around a copy
    for (int offset = -2; offset <= 2; offset += 2)
      core_reset_around_copy(offset, (offset % 4 == 0) ? second : first);
    ring_read();
  endtask

  // ==========================================================================
  // saturation
  // ==========================================================================

  task automatic test_saturation();
    settings_t    values;
    row_plan      rows [$];
    row_plan      p;
    sld_row_model m;
    int           target [$];

    values                  = pattern_settings(0);
    values.penalty_same     = 10;
    values.penalty_skip1    = 255;
    values.penalty_skip2    = 255;
    values.unresolved_limit = 1;
    for (int j = 0; j < COLUMNS; j++)
      values.windows[8*j +: 8] = 8'hFF;

    filler_enabled = 1;
    settle();
    program_settings(values);
    wait_next_row();

    // 128 stripes: 128 - C same-stripe moves at 10 plus the mismatch costs
    target = '{1000, 1012, 1021, 1022, 1023, 1024, 1030};
    foreach (target[i]) begin
      int extra;
      extra = target[i] - 10 * (MAX_STRIPES - COLUMNS);
      p = stimulus::cost_row(MAX_STRIPES, extra / 4, extra % 4);
      m = stimulus::decode(p, values, 0);
      if (m.final_cost != (target[i] > COST_MAX ? COST_MAX : target[i]))
        fail($sformatf("stimulus: cost row for %0d gives %0d", target[i], m.final_cost));
      rows.push_back(p);
    end

    // ties everywhere: no mismatch cost, C and C + 1 stripes
    rows.push_back(stimulus::cost_row(COLUMNS, 0, 0));
    rows.push_back(stimulus::cost_row(COLUMNS + 1, 0, 0));
    rows.push_back(stimulus::cost_row(60, 9, 2));
    rows[0].frame_start = 1;
    run_rows(rows);
    rows.delete();

    // matching windows with expensive moves next to saturation
    values = pattern_settings(0);
    values.penalty_same  = 31;
    values.penalty_skip1 = 250;
    values.penalty_skip2 = 255;
    program_settings(values);
    wait_next_row();
    for (int i = 0; i < 6; i++)
      rows.push_back(stimulus::pattern_row(i % 4));
    rows[0].frame_start = 1;
    run_rows(rows);
    rows.delete();

    // column 12 takes a same-stripe move that beats a two-skipped move from
    // column 9, which beats the diagonal. Column 9 is one mismatch off the
    // first window, and every other projected symbol matches nothing.
    values = pattern_settings(0);
    values.penalty_same  = 1;
    values.penalty_skip1 = 8;
    values.penalty_skip2 = 1;
    for (int j = 0; j < COLUMNS; j++)
      values.windows[8*j +: 8] = 8'hFF;
    values.windows[8*12 +: 8] = 8'b11_01_01_01;
    values.windows[8*9 +: 8]  = 8'b11_10_01_01;
    program_settings(values);
    wait_next_row();
    for (int i = 0; i < 3; i++) begin
      int_queue_t width_px;
      width_px = '{12, 12, 12};
      p = stimulus::alternating_row(width_px, 600 + 40 * i);
      m = stimulus::decode(p, values, 0);
      if (m.path.size() != 3 || m.path[0] != 12 || m.path[1] != 12 || m.path[2] != 12 || m.final_cost != 2)
        fail($sformatf("stimulus: same-stripe row ends at column %0d with cost %0d", m.final_column, m.final_cost));
      rows.push_back(p);
    end
    rows[0].frame_start = 1;
    run_rows(rows);
    rows.delete();

    // cheap moves of every kind compete in each column
    values = pattern_settings(2);
    values.penalty_same  = 2;
    values.penalty_skip1 = 5;
    values.penalty_skip2 = 3;
    program_settings(values);
    wait_next_row();
    for (int i = 0; i < 8; i++)
      rows.push_back(i % 2 == 0 ? stimulus::pattern_row(3) : stimulus::random_row(120, 3));
    rows[0].frame_start = 1;
    run_rows(rows);
  endtask

  // ==========================================================================
  // bist
  // ==========================================================================

  logic [47:0] bist_memory [6][int];

  function automatic logic [47:0] bist_mask(int macro);
    if (macro < 2)
      return 48'h0000_FFFF_FFFF;
    if (macro < 4)
      return 48'h0000_0000_FFFF;
    return 48'hFFFF_FFFF_FFFF;
  endfunction

  task automatic bist_access(logic [5:0] select, bit write, bit read, int address, logic [47:0] data,
                             int source);
    @(posedge clk);
    bist_men  <= select;
    bist_wen  <= write;
    bist_ren  <= read;
    bist_addr <= address[7:0];
    bist_din  <= data;
    bist_sel  <= source[2:0];
    @(posedge clk);
    bist_men  <= '0;
    bist_wen  <= 1'b0;
    bist_ren  <= 1'b0;
    for (int m = 0; m < 6; m++)
      if (write && select[m])
        bist_memory[m][address] = data & bist_mask(m);
    repeat (4) @(posedge clk);
    if (read) begin
      logic [47:0] expected_data;
      expected_data = '0;
      if (source < 6 && bist_memory[source].exists(address))
        expected_data = bist_memory[source][address];
      bist_reads++;
      if (bist_dout !== expected_data)
        fail($sformatf("bist: macro %0d word %0d read %h, expected %h", source, address, bist_dout,
                       expected_data));
    end
  endtask

  // With align set, bist_en falls exactly four cycles before a line start
  task automatic bist_session(int words, bit align);
    int address [$];
    @(posedge clk);
    bist_en <= 1'b1;
    relax_until = 1.0e18;
    foreach (expected[i])
      expected[i].relaxed = 1;
    repeat (6) @(posedge clk);

    address = '{0, 255};
    for (int i = 2; i < words; i++)
      address.push_back($urandom_range(1, 254));
    for (int m = 0; m < 6; m++)
      foreach (address[i])
        bist_access(6'b1 << m, 1, 0, address[i], {$urandom(), $urandom()}, m);
    for (int m = 0; m < 8; m++)
      foreach (address[i])
        bist_access(m < 6 ? 6'b1 << m : 6'b0, 0, 1, address[i], '0, m);

    // every macro at once, and a write that reads back the new word
    bist_access(6'b111111, 1, 0, 77, {$urandom(), $urandom()}, 0);
    for (int m = 0; m < 6; m++)
      bist_access(6'b1 << m, 0, 1, 77, '0, m);
    bist_access(6'b010000, 1, 1, 78, {$urandom(), $urandom()}, 4);

    repeat (2) @(posedge clk);
    if (align) begin
      while (next_line_start() - $realtime < 20 * clk_period)
        @(posedge clk);
      while ($realtime + 4 * clk_period < next_line_start() - 0.01)
        @(posedge clk);
    end
    bist_en <= 1'b0;
    relax_until = $realtime + 4 * clk_period - 0.001;
  endtask

  task automatic test_bist();
    filler_enabled = 1;
    settle();
    program_settings(pattern_settings(0));
    wait_next_row();
    #(clk_period * $urandom_range(100, 900));
    bist_session(8, 0);
    wait_next_row();
    wait_next_row();
    bist_session(4, 1);
    wait_next_row();
    #(clk_period * 1015);
    bist_session(3, 0);
    repeat (3) wait_next_row();
    ring_read();
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic test_random();
    settings_t values;
    filler_enabled     = 1;
    filler_kind        = "random";
    filler_frame_every = $urandom_range(1, 4);
    ready_mode         = $urandom_range(0, 1);
    settle(3);
    for (int i = 0; i < 4; i++) begin
      values = random_settings();
      values.clear_status = $urandom_range(0, 3) == 0;
      program_settings(values);
      repeat ($urandom_range(1, 3)) wait_next_row();
      ring_read();
    end
    ready_mode = 0;
  endtask

  // ==========================================================================
  // first_cycle
  // ==========================================================================

  function automatic real clk_edge_after(real t, int count);
    real first;
    first = 1.0 + clk_period / 2.0;
    return first + clk_period * ($floor((t - first) / clk_period) + count);
  endfunction

  function automatic real ring_edge_after(real t, int count);
    return ring_edge_before(t) + count * ring_period;
  endfunction

  // Time at which the line start of a queued row is sampled
  task automatic wait_line_start(row_plan p, output real line_time);
    do
      @(line_start_event);
    while (last_line_plan != p);
    line_time = last_line_time;
  endtask

  task automatic core_reset_at(real release_time);
    wait_until(release_time - 29.1);
    core_reset_pulse();
  endtask

  // The ring reset clears the request, which cannot toggle again before the
  // third ring edge after the release, so a frame start before that edge
  // keeps the current settings. A request that the core has not yet served
  // is forgotten.
  task automatic ring_reset_at(real release_time, bit forget_request);
    wait_until(release_time - 200.0);
    ring_rst_n = 1'b0;
    if (forget_request) begin
      core_pending = 0;
      outstanding  = 0;
    end
    ring_reset_asserted();
    #(200.0);
    ring_rst_n  = 1'b1;
    ring_values = reset_settings();
    request_after_release($realtime);
    pending_earliest = ring_edge_after($realtime, 3);
  endtask

  // Release in the first half of a ring period, so that pins driven at the
  // next falling edge are sampled at the first rising edge after the release
  function automatic real ring_release_time();
    return ring_edge_after($realtime + 200.0, 1) + 10.0;
  endfunction

  // --------------------------------------------------------------------------
  // Ring reset
  // --------------------------------------------------------------------------

  // Frame start at a clk edge after the ring reset pin rises, optionally with
  // an accepted update that the core has not yet copied
  task automatic ring_reset_frame(int edge_number, bit with_update, settings_t values);
    row_plan lead;
    row_plan middle;
    row_plan first;
    real     lead_time;
    real     frame_time;
    real     release_time;

    if (with_update)
      ring_load(values, 1);
    filler_enabled = 0;
    lead = stimulus::pattern_row(2);
    send(lead);
    wait_line_start(lead, lead_time);

    // keep the release clear of ring edges
    middle = stimulus::pattern_row(1);
    for (int idle = 0; idle < 8; idle++) begin
      middle.idle_after = idle;
      frame_time   = lead_time + (lead.cycles() + middle.cycles()) * clk_period;
      release_time = frame_time - (edge_number - 0.5) * clk_period;
      if (release_time - ring_edge_before(release_time) > 3.0 &&
          ring_edge_after(release_time, 1) - release_time > 3.0)
        break;
    end
    first = stimulus::pattern_row(0);
    first.frame_start = 1;
    send(middle);
    send(first);
    send(stimulus::pattern_row(3));
    filler_enabled = 1;

    if (with_update)
      ring_commit(release_time - 280.0);
    ring_reset_at(release_time, with_update);
  endtask

  // Shifts at every ring edge from the first one after the release
  task automatic ring_reset_shift_first();
    ring_reset_at(ring_release_time(), 0);
    ring_checking = 1;
    ring_drive(0, 1, 0, 1);
    ring_drive(0, 1, 0, 1);
    for (int i = 0; i < RING_LENGTH + 2; i++)
      ring_drive(0, 1, 0, $urandom_range(0, 1));
    ring_idle();
    ring_checking = 0;
  endtask

  // Captures at the second, third and fifth ring edges with the dropped-edges
  // flag set in the core. The status synchronizers restart from 0, so the
  // capture at the third edge reads 0 and the one at the fifth reads the flag.
  task automatic ring_reset_capture_first();
    flag_t saved [3];
    saved = flag;
    if (!saved[STATUS_DROPPED].value || !saved[STATUS_DROPPED].known)
      fail("bench: the dropped-edges flag is not set before the capture case");
    ring_reset_at(ring_release_time(), 0);
    set_flag(STATUS_DROPPED, 0, 0);
    set_flag(STATUS_TRUNCATED, 0, 0);
    ring_checking = 1;
    ring_idle();
    ring_drive(1, 0, 0, 0);
    ring_drive(1, 0, 0, 0);
    ring_drive(0, 1, 0, 0);
    flag[STATUS_DROPPED]   = saved[STATUS_DROPPED];
    flag[STATUS_TRUNCATED] = saved[STATUS_TRUNCATED];
    ring_drive(1, 0, 0, 0);
    for (int i = 0; i < RING_LENGTH; i++)
      ring_drive(0, 1, 0, 0);
    ring_idle();
    ring_checking = 0;
  endtask

  // Updates at two neighbouring ring edges from first_edge on. An update at
  // the third edge is served together with the reload, and the next one
  // finds the request outstanding.
  task automatic ring_reset_update_first(int first_edge);
    ring_reset_at(ring_release_time(), 0);
    outstanding       = 0;
    outstanding_known = 1;
    for (int e = 1; e <= 5; e++)
      ring_drive(0, 0, e == first_edge || e == first_edge + 1, 0);
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // A one-beat row with a frame start at a clk edge after the core reset pin
  // rises, then a full row. With hold_cycles above 0, label_ready is 0 from
  // before the reset until hold_cycles edges after the release.
  task automatic core_reset_frame(int edge_number, int hold_cycles, output real frame_time,
                                 output int label_edge);
    row_plan lead;
    row_plan middle;
    row_plan first;
    real     lead_time;
    real     release_time;
    int      labels;

    filler_enabled = 0;
    lead = stimulus::pattern_row(2);
    send(lead);
    wait_line_start(lead, lead_time);
    middle = stimulus::pattern_row(1);
    first  = stimulus::flat_row(BASE_LEVEL);
    first.beats       = 1;
    first.frame_start = 1;
    first.kind        = "one beat";
    send(middle);
    send(first);
    send(stimulus::pattern_row(0));
    send(stimulus::pattern_row(3));
    filler_enabled = 1;

    frame_time   = lead_time + (lead.cycles() + middle.cycles()) * clk_period;
    release_time = frame_time - (edge_number - 0.5) * clk_period;
    if (hold_cycles > 0) begin
      wait_until(release_time - 40.0);
      hold_ready = 1;
    end
    core_reset_at(release_time);
    labels = labels_checked;
    if (hold_cycles > 0) begin
      wait_until(release_time + (hold_cycles - 0.5) * clk_period);
      hold_ready = 0;
    end
    wait (labels_checked > labels);
    label_edge = int'((last_label_time - release_time) / clk_period + 0.5);
  endtask

  // Test accesses at the fourth and fifth clk edges after the release, with
  // bist_en held at 1 throughout. bist_en is first sampled at the third edge,
  // so the access at the fourth is dropped and the one at the fifth is made.
  task automatic core_reset_bist_first();
    int          macro;
    int          word_early;
    int          word_first;
    logic [47:0] old_early;
    logic [47:0] old_first;
    logic [47:0] new_early;
    logic [47:0] new_first;

    macro      = $urandom_range(0, 5);
    word_early = $urandom_range(0, 254);
    word_first = word_early + 1;
    old_early  = {$urandom(), $urandom()} & bist_mask(macro);
    old_first  = {$urandom(), $urandom()} & bist_mask(macro);
    new_early  = ~old_early & bist_mask(macro);
    new_first  = ~old_first & bist_mask(macro);

    filler_enabled = 0;
    drain();
    @(posedge clk);
    bist_en <= 1'b1;
    repeat (4) @(posedge clk);
    bist_access(6'b1 << macro, 1, 0, word_early, old_early, macro);
    bist_access(6'b1 << macro, 1, 0, word_first, old_first, macro);
    bist_access(6'b1 << macro, 0, 1, word_early, '0, macro);

    // reset released in the middle of a cycle
    @(posedge clk);
    #(clk_period / 2.0);
    core_reset_pulse();
    if (bist_dout !== '0)
      fail($sformatf("bist: bist_dout is %h at the end of a core reset, expected 0", bist_dout));

    // Pins change 1 ns after an edge. Verilator can let a nonblocking
    // assignment made at the edge itself reach the flops at that edge.
    for (int e = 1; e <= 9; e++) begin
      @(posedge clk);
      #(1.0);
      if (e <= 7 && bist_dout !== '0)
        fail($sformatf("bist: bist_dout is %h after clk edge %0d of a core reset release, expected 0", bist_dout, e));
      if (e >= 8 && bist_dout !== new_first)
        fail($sformatf("bist: bist_dout is %h after clk edge %0d of a core reset release, expected %h from the access at edge 5",
                       bist_dout, e, new_first));
      bist_reads += e == 8;

      // access for the next edge
      if (e == 3) begin
        bist_men  <= 6'b1 << macro;
        bist_wen  <= 1'b1;
        bist_ren  <= 1'b1;
        bist_addr <= word_early[7:0];
        bist_din  <= new_early;
        bist_sel  <= macro[2:0];
      end else if (e == 4) begin
        bist_addr <= word_first[7:0];
        bist_din  <= new_first;
      end else if (e == 5) begin
        bist_men <= '0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
      end
    end
    bist_memory[macro][word_first] = new_first;

    bist_access(6'b1 << macro, 0, 1, word_early, '0, macro);
    bist_access(6'b1 << macro, 0, 1, word_first, '0, macro);
    @(posedge clk);
    bist_en <= 1'b0;
    repeat (8) @(posedge clk);
    filler_enabled = 1;
  endtask

  // Captures at the first and third ring edges after the core reset pin rises.
  // The flags are cleared when the reset is asserted and reach the capture
  // stage two ring edges later, so the first capture still reads them.
  task automatic core_reset_capture_first();
    flag_t saved [3];
    real   ring_edge;
    real   release_time;
    saved = flag;
    if (!saved[STATUS_DROPPED].value || !saved[STATUS_DROPPED].known)
      fail("bench: the dropped-edges flag is not set before the capture case");
    ring_edge    = ring_edge_after($realtime + 100.0, 1);
    release_time = clk_edge_after(ring_edge + 5.0, 1) + clk_period / 2.0;
    core_reset_at(release_time);
    flag[STATUS_DROPPED]   = saved[STATUS_DROPPED];
    flag[STATUS_TRUNCATED] = saved[STATUS_TRUNCATED];
    ring_checking = 1;
    ring_drive(1, 0, 0, 0);
    ring_drive(0, 1, 0, 0);
    set_flag(STATUS_DROPPED, 0, 0);
    set_flag(STATUS_TRUNCATED, 0, 0);
    ring_drive(1, 0, 0, 0);
    for (int i = 0; i < RING_LENGTH; i++)
      ring_drive(0, 1, 0, 0);
    ring_idle();
    ring_checking = 0;
  endtask

  // An update at the first ring edge after the core reset pin rises, with a
  // frame start at the fifth clk edge just before it. The ring may still see
  // the acknowledge from before the reset, but its synchronizer of rst_n
  // holds the core in reset at that edge, so the update is ignored and sets
  // the lost-update flag. The core then reloads the settings held before it.
  task automatic core_reset_update_first(settings_t values, output real frame_time);
    row_plan lead;
    row_plan middle;
    row_plan first;
    real     lead_time;
    real     release_time;
    real     update_edge;

    ring_load(values, 1);
    filler_enabled = 0;
    lead = stimulus::pattern_row(2);
    send(lead);
    wait_line_start(lead, lead_time);
    middle = stimulus::pattern_row(1);
    for (int idle = 0; idle < 60; idle++) begin
      middle.idle_after = idle;
      frame_time   = lead_time + (lead.cycles() + middle.cycles()) * clk_period;
      release_time = frame_time - 4.5 * clk_period;
      update_edge  = ring_edge_after(release_time, 1);
      if (update_edge - release_time > 44.0 && update_edge - release_time < 49.0)
        break;
    end
    first = stimulus::pattern_row(0);
    first.frame_start = 1;
    send(middle);
    send(first);
    send(stimulus::pattern_row(1));
    filler_enabled = 1;

    fork
      ring_commit(release_time + 0.01);
    join_none
    core_reset_at(release_time);
    wait (!ring_busy);
    if (ring_update_time < update_edge - 0.01 || ring_update_time > update_edge + 0.01)
      fail($sformatf("bench: update at %0.3f ns, planned at %0.3f ns", ring_update_time, update_edge));
  endtask

  // A core reset released in the middle of a ring period, with an update at
  // the third ring edge after it, the first at which the ring's synchronizer
  // shows the release. Both toggles must be 0 before the reset, so that the
  // request is not outstanding once the acknowledge is cleared. The update
  // is then served by the reload's toggle, and the next update is accepted
  // as soon as the core has acknowledged that one copy.
  task automatic core_reset_update_third(settings_t values, settings_t next);
    real release_time;
    real update_edge;

    ring_load(values, 1);
    release_time = ring_edge_after($realtime + 100.0, 1) + ring_period / 2.0;
    update_edge  = ring_edge_after(release_time, 3);
    fork
      ring_commit(update_edge - 1.0);
    join_none
    core_reset_at(release_time);
    outstanding       = 0;
    outstanding_known = 1;
    wait (!ring_busy);
    if (ring_update_time < update_edge - 0.01 || ring_update_time > update_edge + 0.01)
      fail($sformatf("bench: update at %0.3f ns, planned at %0.3f ns", ring_update_time, update_edge));

    // read back at once, then update again after the acknowledge
    ring_load(next, 1);
    wait (outstanding == 0);
    ring_commit();
  endtask

  // Settings that the frame starting at a given time was decoded with
  function automatic string frame_settings(real frame_time);
    row_record r;
    r = find_row(frame_time);
    if (r == null)
      return "not finished";
    if (!frame_choice.exists(r.frame))
      return "both settings sets give the same labels";
    return frame_choice[r.frame] == 1 ? "decoded with the copy from the ring" : "decoded without a copy";
  endfunction

  task automatic test_first_cycle();
    settings_t programmed;
    settings_t pending;
    settings_t high_threshold;
    real       frame_time;
    int        label_edge;

    programmed     = pattern_settings(0);
    pending        = pattern_settings(3);
    high_threshold = pattern_settings(5);
    high_threshold.edge_threshold = 700;
    high_threshold.clear_status   = 1;

    filler_enabled = 1;
    settle();
    program_settings(programmed);

    // ring reset alone
    step("ring reset, frame start at the second clk edge after it");
    ring_reset_frame(2, 0, programmed);
    settle();
    program_settings(programmed);
    step("ring reset with an update not yet copied, frame start at the third clk edge");
    ring_reset_frame(3, 1, pending);
    settle();
    step("ring reset, shifts from the first ring edge");
    ring_reset_shift_first();
    settle();

    send(stimulus::dense_row());
    repeat (3) wait_next_row();
    ring_read();
    step("ring reset, captures at the second, third and fifth ring edges");
    ring_reset_capture_first();
    settle();
    step("ring reset, updates at the second and third ring edges");
    ring_reset_update_first(2);
    settle();
    ring_read();
    step("ring reset, updates at the third and fourth ring edges");
    ring_reset_update_first(3);
    settle();
    ring_read();

    // core reset alone
    program_settings(programmed);
    step("core reset, frame start at the second clk edge and a line start at the third");
    core_reset_frame(2, 0, frame_time, label_edge);
    $display("first_cycle: first label at clk edge %0d after the core reset", label_edge);
    settle();
    step("core reset, frame start at the third clk edge, label_ready 0 until edge 80");
    core_reset_frame(3, 80, frame_time, label_edge);
    $display("first_cycle: first label at clk edge %0d after the core reset", label_edge);
    settle();
    $display("first_cycle: frame at the third clk edge after a core reset: %s", frame_settings(frame_time));
    step("core reset, test accesses at the fourth and fifth clk edges");
    core_reset_bist_first();
    settle();
    send(stimulus::dense_row());
    repeat (3) wait_next_row();
    ring_read();
    step("core reset, captures at the first and third ring edges after it");
    core_reset_capture_first();
    settle();
    ring_read();

    // A ring reset leaves the request and the acknowledge at 1 once the
    // reload is served, and the core reset then clears the acknowledge
    step("core reset, frame start at the fifth clk edge and an update at the first ring edge");
    ring_reset_at(ring_release_time(), 0);
    settle();
    core_reset_update_first(high_threshold, frame_time);
    settle();
    $display("first_cycle: frame at the fifth clk edge after a core reset: %s", frame_settings(frame_time));
    ring_read();
    step("the same update once the reload is served");
    program_settings(high_threshold);
    ring_read();

    // Since the ring reset the request has toggled for its reload, for the
    // reload after the core reset and for two updates, and each was
    // acknowledged, so both toggles are 0 again
    program_settings(programmed);
    step("core reset, update at the third ring edge after it");
    core_reset_update_third(pending, programmed);
    settle();
    ring_read();
  endtask
