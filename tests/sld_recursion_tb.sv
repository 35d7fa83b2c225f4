// ----------------------------------------------------------------------------
// sld_recursion_tb.sv  Add-compare-select tie testbench of the sld matcher
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_recursion_tb;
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

  int    errors = 0;
  string current_case = "start";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, seed %0d, %s: %s", $realtime, seed, current_case, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // About twice the run time at any clock period
  initial begin
    #(0.1);
    time_limit_us = 0.6 * clk_period * 1000.0;
    void'($value$plusargs("limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, run still going after %0.0f us in %s, %0d rows started, %0d finished",
             time_limit_us, current_case, line_count, rows_finished);
    $finish;
  end

  // ==========================================================================
  // Moves of the recursion
  // ==========================================================================

  // Pointer values, which are also the columns stepped back
  localparam int MOVE_SAME     = 0;
  localparam int MOVE_DIAGONAL = 1;
  localparam int MOVE_SKIP1    = 2;
  localparam int MOVE_SKIP2    = 3;

  localparam int MOVES [3] = '{MOVE_SKIP2, MOVE_SKIP1, MOVE_SAME};

  function automatic string move_name(int move);
    case (move)
      MOVE_SAME:     return "same stripe";
      MOVE_DIAGONAL: return "diagonal";
      MOVE_SKIP1:    return "one skipped";
      default:       return "two skipped";
    endcase
  endfunction

  // Forward pass of one row with the model's select, keeping every step's
  // costs and pointers for the candidates and the pointer memory
  class recursion;
    int        steps;
    settings_t values;
    int        cost    [MAX_STRIPES][COLUMNS];
    int        pointer [MAX_STRIPES][COLUMNS];
    int        final_cost;
    int        path [$];

    function new(logic [15:0] window [$], settings_t s);
      int previous [COLUMNS];
      steps      = window.size();
      values     = s;
      final_cost = COST_MAX;
      if (steps > 0) begin
        for (int j = 0; j < COLUMNS; j++) begin
          cost[0][j]    = mismatch(window[0], window_of(s, j));
          pointer[0][j] = 0;
        end
        for (int i = 1; i < steps; i++) begin
          previous = cost[i-1];
          for (int j = 0; j < COLUMNS; j++)
            select(previous, j, int'(s.penalty_same), int'(s.penalty_skip1), int'(s.penalty_skip2),
                   mismatch(window[i], window_of(s, j)), cost[i][j], pointer[i][j]);
        end
        for (int j = COLUMNS - 1; j >= 0; j--)
          if (cost[steps-1][j] <= final_cost)
            final_cost = cost[steps-1][j];
      end
      trace();
    endfunction

    // argmin on the lowest column, then the pointers back to step 0
    function void trace();
      int column;
      path.delete();
      for (int i = 0; i < steps; i++)
        path.push_back(0);
      if (steps == 0 || final_cost == COST_MAX)
        return;
      column = COLUMNS - 1;
      for (int j = COLUMNS - 1; j >= 0; j--)
        if (cost[steps-1][j] == final_cost)
          column = j;
      path[steps-1] = column;
      for (int i = steps - 1; i >= 1; i--)
        path[i-1] = path[i] < pointer[i][path[i]] ? 0 : path[i] - pointer[i][path[i]];
    endfunction

    function int penalty(int move);
      case (move)
        MOVE_SAME:  return int'(values.penalty_same);
        MOVE_SKIP1: return int'(values.penalty_skip1);
        MOVE_SKIP2: return int'(values.penalty_skip2);
        default:    return 0;
      endcase
    endfunction

    // Cost of the step before that a move reads, 1023 left of column 0
    function int predecessor(int step, int column, int move);
      return column >= move ? cost[step-1][column-move] : COST_MAX;
    endfunction

    // Candidate as the unsaturated sum that the compare sees, less the
    // mismatch cost that every candidate of the column shares
    function int candidate(int step, int column, int move);
      return predecessor(step, column, move) + penalty(move);
    endfunction

    // Pointer macro word of one step, west half (columns 0 to 15) or east
    function logic [47:0] pointer_word(int step, int half);
      logic [47:0] word;
      word = '0;
      for (int j = 0; j < COLUMNS / 2; j++)
        word[2*j +: 2] = 2'(pointer[step][half * COLUMNS / 2 + j]);
      return word;
    endfunction
  endclass

  // The decision of one column at one step that a row is built for. Gap 0
  // wants the move tied with the diagonal, which wins the tie, and the
  // move's predecessor cost odd. Gap 1 wants the move one below the
  // diagonal and the diagonal's predecessor cost odd. Either way a change
  // of one in the odd cost turns the decision. Returns why the row misses
  // it, or an empty string.
  function automatic string decision_fault(recursion r, int step, int column, int move, int gap,
                                           bit isolated, bit on_path);
    int diagonal;
    int chosen;
    int odd_cost;
    diagonal = r.candidate(step, column, MOVE_DIAGONAL);
    chosen   = r.candidate(step, column, move);
    if (diagonal - chosen != gap)
      return $sformatf("the %s candidate is %0d and the diagonal %0d", move_name(move), chosen, diagonal);
    odd_cost = gap == 0 ? r.predecessor(step, column, move) : r.predecessor(step, column, MOVE_DIAGONAL);
    if (odd_cost % 2 == 0)
      return $sformatf("the deciding predecessor cost %0d is even", odd_cost);
    if (isolated)
      foreach (MOVES[k])
        if (MOVES[k] != move && r.candidate(step, column, MOVES[k]) <= chosen)
          return $sformatf("the %s candidate %0d competes", move_name(MOVES[k]),
                           r.candidate(step, column, MOVES[k]));
    if (on_path && r.final_cost == COST_MAX)
      return "the row saturates";
    if (on_path && r.path[step] != column)
      return $sformatf("the path passes column %0d at that step", r.path[step]);
    return "";
  endfunction

  // ==========================================================================
  // Stripes
  // ==========================================================================

  // Stripe widths in pixels by symbol and confidence, for the width
  // thresholds of pattern_settings (32 and 64 quarter pixels, margin 4).
  // No width gives symbol 0 with confidence 0.
  localparam int WIDTH_PX [3][4] = '{'{0, 7, 6, 5}, '{8, 9, 10, 11}, '{16, 17, 18, 19}};

  localparam int SHORT_BEATS = 160;
  localparam int ROW_START   = 8;

  function automatic int stripe(int symbol, int confidence);
    return 4 * symbol + confidence;
  endfunction

  function automatic int random_stripe();
    int symbol;
    symbol = $urandom_range(0, 2);
    return stripe(symbol, $urandom_range(symbol == 0 ? 1 : 0, 3));
  endfunction

  function automatic logic [15:0] window_at(int_queue_t stripes, int k);
    logic [15:0] w;
    w = '0;
    for (int t = 0; t < 4; t++)
      if (k + t < stripes.size()) begin
        w[4*t   +: 2] = 2'(stripes[k+t] / 4);
        w[4*t+2 +: 2] = 2'(stripes[k+t] % 4);
      end
    return w;
  endfunction

  function automatic recursion forward(int_queue_t stripes, settings_t values);
    logic [15:0] window [$];
    recursion    r;
    foreach (stripes[k])
      window.push_back(window_at(stripes, k));
    r = new(window, values);
    return r;
  endfunction

  // Pixel row of the stripes, checked against the model's windows
  function automatic row_plan stripe_plan(int_queue_t stripes, int beats, settings_t values);
    int_queue_t   width_px;
    row_plan      p;
    sld_row_model m;
    int           span;
    span = ROW_START;
    foreach (stripes[k]) begin
      width_px.push_back(WIDTH_PX[stripes[k] / 4][stripes[k] % 4]);
      span += width_px[k] + 4;
    end
    if (span > 2 * beats - 8)
      fail($sformatf("stimulus: %0d stripes take %0d px of a row of %0d beats", stripes.size(), span, beats));
    p       = stimulus::alternating_row(width_px, ROW_START);
    p.beats = beats;
    m = stimulus::decode(p, values, 0);
    if (m.window.size() != stripes.size()) begin
      fail($sformatf("stimulus: %0d stripes give %0d windows", stripes.size(), m.window.size()));
    end else begin
      foreach (stripes[k])
        if (m.window[k] !== window_at(stripes, k)) begin
          fail($sformatf("stimulus: window %0d is %h, built as %h", k, m.window[k], window_at(stripes, k)));
          break;
        end
    end
    return p;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A case is one set of settings and the rows decoded with it. The first
  // row starts the frame that copies the settings. A row with readback ends
  // by its own 1,024th beat, and its pointer words are read through the test
  // port before the next line start.
  class case_row;
    row_plan plan;
    string   kind;
    bit      readback;
  endclass

  class test_case;
    string     name;
    settings_t values;
    case_row   rows [$];

    function void add(row_plan p, string kind, bit readback);
      case_row c;
      c          = new();
      c.plan     = p;
      c.kind     = kind;
      c.readback = readback;
      rows.push_back(c);
    endfunction
  endclass

  test_case cases [$];
  int       decisions [4][2];
  int       prefix_rows        = 0;
  int       saturation_rows    = 0;
  int       saturated_rows     = 0;

  // Every projected window is 3 3 3 x, so symbols 1 to 3 of every window
  // mismatch and add the same cost to every column, and symbol 0 alone tells
  // the columns apart. Column j - move holds symbol 0 and column j symbol 1,
  // or symbol 0 for the same-stripe move. The move's penalty is 1, the
  // others 2 or more, or 0 for the same stripe in a saturation case.
  function automatic settings_t tie_settings(int move, int column, bit saturation);
    settings_t s;
    s = pattern_settings(0);
    for (int j = 0; j < COLUMNS; j++)
      s.windows[8*j +: 8] = 8'hFF;
    s.windows[8*(column - move) +: 8] = 8'hFC;
    if (move != MOVE_SAME)
      s.windows[8*column +: 8] = 8'hFD;
    s.penalty_same     = 8'($urandom_range(2, 12));
    s.penalty_skip1    = 8'($urandom_range(2, 12));
    s.penalty_skip2    = 8'($urandom_range(2, 12));
    s.unresolved_limit = 4'($urandom_range(0, 6));
    case (move)
      MOVE_SAME:  s.penalty_same  = 8'd1;
      MOVE_SKIP1: s.penalty_skip1 = 8'd1;
      default:    s.penalty_skip2 = 8'd1;
    endcase
    if (saturation)
      s.penalty_same = 8'd0;
    return s;
  endfunction

  // Prefix stripes of symbol 2, which no column holds, raise every column
  // that the diagonal reaches by the same cost. Then a stripe of symbol 0
  // with confidence c0 makes column j - move cheaper by c0 than its
  // neighbours, and a stripe that matches column j follows with
  // confidence 3. At the step of that stripe the move's candidate lies
  // c0 - 1 below the diagonal's.
  function automatic int_queue_t tie_stripes(int move, int prefix, int first_confidence);
    int_queue_t stripes;
    for (int k = 0; k < prefix; k++)
      stripes.push_back(stripe(2, $urandom_range(1, 3)));
    stripes.push_back(stripe(0, first_confidence));
    stripes.push_back(stripe(move == MOVE_SAME ? 0 : 1, 3));
    return stripes;
  endfunction

  function automatic test_case tie_case(int move, int column);
    test_case   tc;
    int_queue_t stripes;
    recursion   r;
    string      fault;
    int         prefix;
    int         gap;

    tc        = new();
    tc.name   = $sformatf("%s move into column %0d", move_name(move), column);
    tc.values = tie_settings(move, column, 0);

    // one row with a prefix, drawn until it meets its decision
    for (int attempt = 0; attempt < 16 && column >= 4; attempt++) begin
      prefix  = $urandom_range(1, column - 3 < 6 ? column - 3 : 6);
      gap     = $urandom_range(0, 1);
      stripes = tie_stripes(move, prefix, gap + 1);
      r       = forward(stripes, tc.values);
      if (decision_fault(r, prefix + 1, column, move, gap, 1, 1) == "") begin
        tc.add(stripe_plan(stripes, SHORT_BEATS, tc.values), $sformatf("prefix %0d, gap %0d", prefix, gap), 0);
        decisions[move][gap]++;
        prefix_rows++;
        break;
      end
    end

    for (gap = 1; gap >= 0; gap--) begin
      stripes = tie_stripes(move, 0, gap + 1);
      r       = forward(stripes, tc.values);
      fault   = decision_fault(r, 1, column, move, gap, 1, 1);
      if (fault != "")
        fail($sformatf("stimulus: %s, gap %0d: %s", tc.name, gap, fault));
      tc.add(stripe_plan(stripes, gap == 0 ? ROW_BEATS : SHORT_BEATS, tc.values),
             gap == 0 ? "tie" : "one below", gap == 0);
      decisions[move][gap]++;
    end
    return tc;
  endfunction

  // ==========================================================================
  // Rows near saturation
  // ==========================================================================

  // The tie of gap 0 at step 1, followed by stripes that match column j so
  // that the path stays there through same-stripe moves of penalty 0. Each
  // later stripe of symbol s and confidence c adds 3c, or 4c when s is not
  // 1, to the path, so the final cost can be set exactly. Final costs of
  // 1021 and 1022 resolve the row through the tie, and 1023 (exactly) and
  // 1024 saturate it.
  localparam int SATURATION_TARGETS [4] = '{1021, 1022, 1023, 1024};

  function automatic int stripe_cost(int code);
    return 3 * (code % 4) + ((code / 4) != 1 ? code % 4 : 0);
  endfunction

  function automatic int_queue_t saturation_stripes(int move, settings_t values, int target);
    int_queue_t head;
    int_queue_t stripes;
    recursion   r;
    int         rest;
    int         options [$];

    for (int confidence = 1; confidence <= 3; confidence++) begin
      options.push_back(stripe(1, confidence));
      options.push_back(stripe(2, confidence));
    end
    head = tie_stripes(move, 0, 1);
    head.push_back(stripe(1, 3));
    head.push_back(stripe(1, 3));
    r    = forward(head, values);
    rest = target - r.final_cost;

    // whole stripes of 9, then at most two more stripes for the remainder
    for (int drop = 0; drop <= 2; drop++)
      for (int a = -1; a < options.size(); a++)
        for (int b = -1; b < options.size(); b++) begin
          int sum;
          sum = 9 * (rest / 9 - drop);
          if (a >= 0)
            sum += stripe_cost(options[a]);
          if (b >= 0)
            sum += stripe_cost(options[b]);
          if (sum == rest) begin
            stripes = head;
            for (int k = 0; k < rest / 9 - drop; k++)
              stripes.push_back(stripe(1, 3));
            if (a >= 0)
              stripes.push_back(options[a]);
            if (b >= 0)
              stripes.push_back(options[b]);
            return stripes;
          end
        end
    fail($sformatf("stimulus: no stripes reach a final cost of %0d", target));
    return head;
  endfunction

  function automatic test_case saturation_case(int move, int column);
    test_case   tc;
    int_queue_t stripes;
    recursion   r;
    string      fault;
    int         target;
    int         order [$];

    tc        = new();
    tc.name   = $sformatf("%s move into column %0d near saturation", move_name(move), column);
    tc.values = tie_settings(move, column, 1);
    order     = '{0, 1, 2, 3};
    order.shuffle();
    foreach (order[k]) begin
      target  = SATURATION_TARGETS[order[k]];
      stripes = saturation_stripes(move, tc.values, target);
      r       = forward(stripes, tc.values);
      fault   = decision_fault(r, 1, column, move, 0, 0, target < COST_MAX);
      if (fault == "" && r.final_cost != (target < COST_MAX ? target : COST_MAX))
        fault = $sformatf("final cost %0d", r.final_cost);
      if (fault != "")
        fail($sformatf("stimulus: %s, final cost %0d: %s", tc.name, target, fault));
      tc.add(stripe_plan(stripes, ROW_BEATS, tc.values), $sformatf("final cost %0d", target), 1);
      saturation_rows++;
      if (target >= COST_MAX)
        saturated_rows++;
    end
    return tc;
  endfunction

  // ==========================================================================
  // Ties everywhere and random windows
  // ==========================================================================

  // No window matches and every penalty is 0, so all four candidates of
  // every column tie at every step, below saturation and above it
  function automatic test_case flat_case();
    test_case   tc;
    int_queue_t stripes;
    tc        = new();
    tc.name   = "every candidate tied";
    tc.values = pattern_settings(0);
    for (int j = 0; j < COLUMNS; j++)
      tc.values.windows[8*j +: 8] = 8'hFF;
    tc.values.penalty_same  = 8'd0;
    tc.values.penalty_skip1 = 8'd0;
    tc.values.penalty_skip2 = 8'd0;
    for (int k = 0; k < 40; k++)
      stripes.push_back(random_stripe());
    tc.add(stripe_plan(stripes, ROW_BEATS, tc.values), "random stripes", 1);
    stripes.delete();
    for (int k = 0; k < 110; k++)
      stripes.push_back(stripe(1, 3));
    tc.add(stripe_plan(stripes, ROW_BEATS, tc.values), "saturated", 1);
    return tc;
  endfunction

  // Small penalties and windows of few symbols, so that many candidates tie
  function automatic test_case random_case(int index);
    test_case   tc;
    int_queue_t stripes;
    tc        = new();
    tc.name   = $sformatf("random windows %0d", index);
    tc.values = pattern_settings(0);
    for (int j = 0; j < COLUMNS; j++)
      for (int t = 0; t < 4; t++)
        tc.values.windows[8*j + 2*t +: 2] = $urandom_range(0, 2) == 0 ? 2'(3) : 2'($urandom_range(0, 1));
    tc.values.penalty_same     = 8'($urandom_range(0, 3));
    tc.values.penalty_skip1    = 8'($urandom_range(0, 3));
    tc.values.penalty_skip2    = 8'($urandom_range(0, 3));
    tc.values.unresolved_limit = 4'($urandom_range(0, 8));
    for (int i = 0; i < 3; i++) begin
      stripes.delete();
      repeat ($urandom_range(20, 60))
        stripes.push_back(stripe($urandom_range(0, 1), $urandom_range(1, 3)));
      tc.add(stripe_plan(stripes, ROW_BEATS, tc.values), $sformatf("%0d stripes", stripes.size()), 1);
    end
    return tc;
  endfunction

  // ==========================================================================
  // Settings as the bench knows them
  // ==========================================================================

  settings_t core_values;
  settings_t committed_values;
  real       commit_time       = 0;
  int        updates_committed = 0;
  int        copies_assigned   = 0;
  int        copies_done       = 0;

  function automatic bit update_pending();
    return updates_committed > copies_assigned;
  endfunction

  // ==========================================================================
  // Rows in flight and the pixel driver
  // ==========================================================================

  class row_record;
    int          row;
    string       kind;
    label_t      label [$];
    logic [15:0] window [$];
    settings_t   values;
    int          received;
    bit          copy;
    bit          done;
  endclass

  class sent_row;
    row_plan   plan;
    string     kind;
    bit        frame;
    bit        copy;
    row_record record;
  endclass

  sent_row plan_queue [$];
  sent_row sent_queue [$];
  sent_row current;
  int      beat;

  function automatic sent_row push(row_plan p, string kind, bit frame);
    sent_row s;
    s       = new();
    s.plan  = p;
    s.kind  = kind;
    s.frame = frame;
    s.copy  = 0;
    plan_queue.push_back(s);
    return s;
  endfunction

  always @(posedge clk) begin : driver
    if (current != null && beat == current.plan.beats)
      current = null;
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
        if (current.frame && update_pending()) begin
          current.copy = 1;
          copies_assigned++;
          if ($realtime < commit_time + 8 * clk_period)
            fail("bench: frame start too close to the update that it copies");
        end
        sent_queue.push_back(current);
      end
      pix_valid       <= 1'b1;
      pix_line_start  <= beat == 0;
      pix_frame_start <= beat == 0 && current.frame;
      pix_data        <= {current.plan.pixel[2*beat+1][9:0], current.plan.pixel[2*beat][9:0]};
      beat++;
    end
  end

  // ==========================================================================
  // Label checker
  // ==========================================================================

  row_record expected [$];
  int        row_counter    = 0;
  bit        first_line     = 1;
  bit        monitor_on     = 0;
  int        line_count     = 0;
  int        rows_finished  = 0;
  int        labels_checked = 0;

  function automatic void line_start_seen(sent_row s);
    row_record    r;
    sld_row_model m;

    if (s.frame || first_line)
      row_counter = 0;
    else
      row_counter = (row_counter + 1) % ROW_NUMBERS;
    first_line = 0;
    if (s.copy)
      core_values = committed_values;

    m = stimulus::decode(s.plan, core_values, row_counter);
    r = new();
    r.row      = row_counter;
    r.kind     = s.kind;
    r.label    = m.label;
    r.window   = m.window;
    r.values   = core_values;
    r.received = 0;
    r.copy     = s.copy;
    r.done     = 0;
    s.record   = r;
    expected.push_back(r);
    line_count++;
  endfunction

  function automatic void finish_row(row_record r);
    r.done = 1;
    if (r.copy)
      copies_done++;
    rows_finished++;
  endfunction

  function automatic void label_seen(label_t got);
    row_record r;
    if (expected.size() == 0) begin
      fail($sformatf("label with no row outstanding: %s", label_text(got)));
      return;
    end
    r = expected[0];
    labels_checked++;

    if (r.received >= r.label.size())
      fail($sformatf("row %0d (%s): extra label after %0d: %s", r.row, r.kind, r.received, label_text(got)));
    else if (got !== r.label[r.received])
      fail($sformatf("row %0d (%s, %0d stripes) label %0d: expected %s, got %s", r.row, r.kind,
                     r.window.size(), r.received, label_text(r.label[r.received]), label_text(got)));
    r.received++;

    if (got.end_of_row) begin
      if (r.received != r.label.size())
        fail($sformatf("row %0d (%s): end of row after %0d of %0d labels", r.row, r.kind, r.received,
                       r.label.size()));
      void'(expected.pop_front());
      finish_row(r);
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (monitor_on) begin
      if (label_valid === 1'b1)
        label_seen(label_t'(label_data));
      else if (label_valid !== 1'b0)
        fail("label_valid is unknown");
    end
    if (pix_valid === 1'b1 && pix_line_start === 1'b1)
      line_start_seen(sent_queue.pop_front());
  end

  // ==========================================================================
  // Pointer memory through the test port
  // ==========================================================================

  int pointer_words = 0;

  // Words 1 to n - 1 of both pointer macros, one read per cycle. The pins
  // change at falling edges, so a read driven after falling edge k is
  // sampled at the next rising edge t and returns on bist_dout after edge
  // t + 3, which the compare at falling edge k + 4 sees. Word 0 is left
  // out, because step 0's pointers are not defined.
  task automatic read_pointers(row_record r);
    recursion    reference;
    logic [47:0] word [$];
    int          step [$];
    int          macro [$];

    reference = new(r.window, r.values);
    for (int i = 1; i < reference.steps; i++)
      for (int half = 0; half < 2; half++) begin
        word.push_back(reference.pointer_word(i, half));
        step.push_back(i);
        macro.push_back(4 + half);
      end

    @(negedge clk);
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    for (int k = 0; k < word.size() + 4; k++) begin
      @(negedge clk);
      if (k >= 4) begin
        pointer_words++;
        if (bist_dout !== word[k-4])
          fail($sformatf("row %0d (%s): pointer macro %0d word %0d read %h, expected %h", r.row, r.kind,
                         macro[k-4], step[k-4], bist_dout, word[k-4]));
      end
      if (k < word.size()) begin
        bist_men  = 6'b1 << macro[k];
        bist_ren  = 1'b1;
        bist_addr = 8'(step[k]);
        bist_sel  = 3'(macro[k]);
      end else begin
        bist_men = '0;
        bist_ren = 1'b0;
      end
    end
    @(negedge clk);
    bist_en = 1'b0;
    repeat (8) @(posedge clk);
  endtask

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

  // Capture and L shifts. The image read out must hold the last committed
  // settings and clear status flags, so a lost update shows here.
  settings_t ring_values;

  task automatic ring_access(settings_t values);
    ring_t image;
    ring_t read_image;
    image      = ring_image(values, 3'b000);
    read_image = ring_image(ring_values, 3'b000);
    ring_pins(1, 0, 0, 0);
    for (int p = 0; p < RING_LENGTH; p++) begin
      ring_pins(0, 1, 0, image[p]);
      if (ring_so !== read_image[p])
        fail($sformatf("ring read, position %0d (%s): read %b, expected %b", p, field_name(p), ring_so,
                       read_image[p]));
    end
    ring_pins(0, 0, 0, 0);
  endtask

  // The next update waits until the copy of the last one has left the back
  // end and its acknowledge has crossed, because an update that meets an
  // outstanding request is ignored
  task automatic ring_commit(settings_t values);
    while (copies_done != updates_committed)
      @(posedge clk);
    #(8 * ring_period);
    ring_pins(0, 0, 1, 0);
    commit_time = $realtime + ring_period / 2.0;
    ring_pins(0, 0, 0, 0);
    ring_values      = values;
    committed_values = values;
    updates_committed++;
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic run_rows(test_case tc);
    sent_row s;
    foreach (tc.rows[i]) begin
      s = push(tc.rows[i].plan, tc.rows[i].kind, i == 0);
      if (tc.rows[i].readback) begin
        while (s.record == null || !s.record.done)
          @(posedge clk);
        read_pointers(s.record);
      end
    end
  endtask

  // Frame starts on warm-up rows 0, 3 and 6 serve the reload that each
  // reset release requests, before the first update
  task automatic start_bench();
    sent_row s;
    core_values      = reset_settings();
    committed_values = core_values;
    ring_values      = core_values;

    repeat (6) @(posedge ring_clk);
    #(3.3);
    ring_rst_n = 1'b1;
    #(11.1);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    monitor_on = 1;

    for (int i = 0; i < 8; i++) begin
      row_plan p;
      p       = stimulus::flat_row(BASE_LEVEL);
      p.beats = 128;
      s = push(p, "warm-up", i % 3 == 0);
    end
    while (rows_finished < 7)
      @(posedge clk);
    #(8 * ring_period);
  endtask

  task automatic build_cases();
    foreach (MOVES[k])
      for (int column = MOVES[k] == MOVE_SAME ? 1 : MOVES[k]; column < COLUMNS; column++)
        cases.push_back(tie_case(MOVES[k], column));

    // two-skipped moves near saturation into every third column, the
    // others by seed, and one-skipped moves into two columns
    for (int column = 3 + seed % 3; column < COLUMNS; column += 3)
      cases.push_back(saturation_case(MOVE_SKIP2, column));
    for (int i = 0; i < 2; i++)
      cases.push_back(saturation_case(MOVE_SKIP1, $urandom_range(2, COLUMNS - 1)));

    cases.push_back(flat_case());
    cases.push_back(random_case(0));
    cases.push_back(random_case(1));
  endtask

  initial begin : run_sequence
    sent_row last;
    #(0.5);
    start_bench();
    build_cases();
    $display("%9.1f us  %0d cases built, %0d rows with a prefix", $realtime / 1000.0, cases.size(), prefix_rows);

    ring_access(cases[0].values);
    foreach (cases[k]) begin
      current_case = cases[k].name;
      ring_commit(cases[k].values);
      wait_until(commit_time + 8 * clk_period);
      fork
        if (k + 1 < cases.size())
          ring_access(cases[k+1].values);
        run_rows(cases[k]);
      join
      if (k % 20 == 19)
        $display("%9.1f us  %0d cases done, %0d rows, %0d labels", $realtime / 1000.0, k + 1, rows_finished,
                 labels_checked);
    end

    // lost-update flag and the last settings
    current_case = "end";
    wait_until($realtime + 8 * ring_period);
    ring_access(committed_values);
    if (expected.size() != 0)
      fail($sformatf("%0d rows without their end-of-row label", expected.size()));

    $display("summary: %0d cases, %0d rows, %0d labels, %0d pointer words read", cases.size(), rows_finished,
             labels_checked, pointer_words);
    foreach (MOVES[k])
      $display("summary: %s move, %0d rows tied with the diagonal and %0d one below it", move_name(MOVES[k]),
               decisions[MOVES[k]][0], decisions[MOVES[k]][1]);
    $display("summary: %0d rows near saturation, %0d of them saturated", saturation_rows, saturated_rows);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
