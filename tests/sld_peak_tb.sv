// ----------------------------------------------------------------------------
// sld_peak_tb.sv  Peak workload testbench of 128-stripe rows
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sld_peak_tb;
  import sld_model_pkg::*;
  import sld_tb_pkg::*;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  real   clk_period   = 7.27;
  real   ring_period  = 50.0;
  real   ring_phase;
  string test_name    = "peak";
  int    seed         = 1;
  int    penalty_same = 0;
  real   time_limit_us;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("penalty_same=%d", penalty_same));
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
  string figures [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  initial begin
    time_limit_us = 1000.0;
    void'($value$plusargs("limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, run still going after %0.0f us, %0d rows started, %0d finished",
             time_limit_us, rows_started, rows_finished);
    $finish;
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  // Peak rows follow the warm-up rows and each other back to back. The
  // steady span runs from the line start of peak row STEADY_FIRST to that
  // of row STEADY_FIRST + STEADY_ROWS, and the forward pass measured is
  // that of peak row FORWARD_ROW, which runs in the line time of the next.
  localparam int WARM_ROWS    = 4;
  localparam int WARM_BEATS   = 128;
  localparam int PEAK_ROWS    = 12;
  localparam int FRAME_ROWS   = 8;
  localparam int STEADY_FIRST = 2;
  localparam int STEADY_ROWS  = 8;
  localparam int FORWARD_ROW  = 5;

  class peak_row;
    row_plan   plan;
    settings_t values;
  endclass

  class row_record;
    int        row;
    string     kind;
    label_t    label [$];
    int        edges;
    int        stripes;
    bit        saturated;
    int        received;
    real       line_time;
    real       first_label;
    real       last_label;
  endclass

  peak_row   plan_queue [$];
  peak_row   sent_queue [$];
  row_record expected [$];
  row_record finished [$];
  int        rows_queued    = 0;
  int        rows_started   = 0;
  int        rows_finished  = 0;
  int        labels_checked = 0;

  settings_t peak_values;

  function automatic void queue_row(row_plan p, settings_t values);
    peak_row r;
    r        = new();
    r.plan   = p;
    r.values = values;
    rows_queued++;
    plan_queue.push_back(r);
  endfunction

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  // Rows follow each other without idle cycles, so line starts of full
  // rows come exactly 1,024 cycles apart.
  initial begin : pixel_driver
    peak_row current;
    forever begin
      @(posedge clk);
      if (plan_queue.size() == 0) begin
        pix_valid       <= 1'b0;
        pix_line_start  <= 1'b0;
        pix_frame_start <= 1'b0;
        continue;
      end
      current = plan_queue.pop_front();
      sent_queue.push_back(current);
      for (int b = 0; b < current.plan.beats; b++) begin
        if (b > 0)
          @(posedge clk);
        pix_valid       <= 1'b1;
        pix_line_start  <= b == 0;
        pix_frame_start <= b == 0 && current.plan.frame_start;
        pix_data        <= {current.plan.pixel[2*b+1][9:0], current.plan.pixel[2*b][9:0]};
      end
    end
  end

  // ==========================================================================
  // Monitor and label checker
  // ==========================================================================

  int row_counter = 0;
  bit first_line  = 1;

  function automatic void line_start_seen(peak_row s, real t);
    row_record    r;
    sld_row_model m;

    if (s.plan.frame_start || first_line)
      row_counter = 0;
    else
      row_counter = (row_counter + 1) % ROW_NUMBERS;
    first_line = 0;

    m = stimulus::decode(s.plan, s.values, row_counter);
    r = new();
    r.row         = row_counter;
    r.kind        = s.plan.kind;
    r.label       = m.label;
    r.edges       = m.edges_found;
    r.stripes     = m.window.size();
    r.saturated   = m.saturated;
    r.received    = 0;
    r.line_time   = t;
    r.first_label = -1;
    r.last_label  = -1;
    expected.push_back(r);
    rows_started++;
  endfunction

  function automatic void label_seen(label_t got, real t);
    row_record r;
    if (expected.size() == 0) begin
      fail($sformatf("label with no row outstanding: %s", label_text(got)));
      return;
    end
    r = expected[0];
    if (r.received == 0)
      r.first_label = t;
    if (r.received >= r.label.size())
      fail($sformatf("row %0d (%s): extra label %0d after %0d expected: %s", r.row, r.kind,
                     r.received, r.label.size(), label_text(got)));
    else if (got != r.label[r.received])
      fail($sformatf("row %0d (%s, %0d stripes) label %0d: expected %s, got %s", r.row, r.kind,
                     r.stripes, r.received, label_text(r.label[r.received]), label_text(got)));
    r.received++;
    if (got.end_of_row) begin
      if (r.received != r.label.size())
        fail($sformatf("row %0d (%s): end of row after %0d of %0d labels", r.row, r.kind,
                       r.received, r.label.size()));
      r.last_label = t;
      void'(expected.pop_front());
      finished.push_back(r);
      rows_finished++;
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (rst_n === 1'b1) begin
      if (label_valid === 1'b1) begin
        labels_checked++;
        label_seen(label_t'(label_data), $realtime);
      end else if (label_valid !== 1'b0) begin
        fail("label_valid is unknown");
      end
    end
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

  task automatic ring_commit();
    ring_pins(0, 0, 1, 0);
    ring_pins(0, 0, 0, 0);
  endtask

  // Capture, then read the three status flags from ring_so
  task automatic check_status();
    string names [3] = '{"dropped edges", "truncated rows", "lost update"};
    ring_pins(1, 0, 0, 0);
    for (int p = 0; p < 3; p++) begin
      ring_pins(0, p < 2, 0, 0);
      if (ring_so !== 1'b0)
        fail($sformatf("status: %s flag reads %b, expected 0", names[p], ring_so));
    end
    ring_pins(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // With label_ready at 1 every back-end edge is enabled. A row of n
  // stripes is taken at edge T. The cost registers of its forward steps
  // load at T + 6 to T + n + 5, the label register loads its first label
  // (stripe n - 1) at T + n + 11 and its end-of-row label at T + 2n + 10,
  // one label per edge. The monitor sees a label at the edge after the one
  // that loaded it, so the forward pass is placed from the end-of-row label
  // alone, and the contiguous label burst confirms the rule.
  function automatic void forward_figures(row_record r);
    real eor_edge;
    real first_edge;
    real take_edge;
    real first_step;
    real last_step;
    real burst_error;
    int  n;

    n           = r.stripes;
    eor_edge    = r.last_label - clk_period;
    first_edge  = r.first_label - clk_period;
    take_edge   = eor_edge - (2 * n + 10) * clk_period;
    first_step  = take_edge + 6 * clk_period;
    last_step   = take_edge + (n + 5) * clk_period;
    burst_error = first_edge - (take_edge + (n + 11) * clk_period);
    if (burst_error > 0.01 || burst_error < -0.01)
      fail($sformatf("forward: row %0d loads its first label %0.1f edges before its end-of-row label, expected %0d",
                     r.row, (eor_edge - first_edge) / clk_period, n - 1));

    // window edges half a period outside the first and last step, so that
    // it holds exactly n edges of the clock
    figures.push_back($sformatf("FIGURE forward_from_ns %0.3f", first_step - 0.5 * clk_period));
    figures.push_back($sformatf("FIGURE forward_to_ns %0.3f", last_step + 0.5 * clk_period));
    figures.push_back($sformatf("FIGURE forward_steps %0d", n));
  endfunction

  // The code unit finishes a row some cycles after the next line start,
  // depending on where the row's last edges lie, so the take is found from
  // the labels and its offset is only reported.
  int take_earliest = 0;
  int take_latest   = 0;

  function automatic void steady_figures();
    row_record first;
    row_record after;
    row_record r;
    int        offset;
    int        fewest_edges;
    int        fewest_stripes;

    first          = finished[WARM_ROWS + STEADY_FIRST];
    after          = finished[WARM_ROWS + STEADY_FIRST + STEADY_ROWS];
    fewest_edges   = MAX_EDGES + 1;
    fewest_stripes = MAX_STRIPES + 1;
    for (int i = 0; i < STEADY_ROWS; i++) begin
      r = finished[WARM_ROWS + STEADY_FIRST + i];
      if (r.edges < fewest_edges)
        fewest_edges = r.edges;
      if (r.stripes < fewest_stripes)
        fewest_stripes = r.stripes;
      offset = int'((r.last_label - (2 * r.stripes + 11) * clk_period
                     - finished[WARM_ROWS + STEADY_FIRST + i + 1].line_time) / clk_period);
      if (i == 0 || offset < take_earliest)
        take_earliest = offset;
      if (i == 0 || offset > take_latest)
        take_latest = offset;
    end

    figures.push_back($sformatf("FIGURE steady_from_ns %0.3f", first.line_time - 0.5 * clk_period));
    figures.push_back($sformatf("FIGURE steady_to_ns %0.3f", after.line_time - 0.5 * clk_period));
    figures.push_back($sformatf("FIGURE row_cycles %0d",
                                int'($ceil((after.line_time - first.line_time) / clk_period / STEADY_ROWS - 0.001))));
    figures.push_back($sformatf("FIGURE row_edges %0d", fewest_edges));
    figures.push_back($sformatf("FIGURE row_stripes %0d", fewest_stripes));
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic start_bench();
    repeat (6) @(posedge ring_clk);
    #(3.3);
    ring_rst_n = 1'b1;
    #(11.1);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
  endtask

  // Warm-up rows without edges serve the reload that the reset release
  // requests, while the ring loads the peak settings. The update waits for
  // that reload, because an update that meets an outstanding request is
  // ignored.
  task automatic warm_up();
    for (int i = 0; i < WARM_ROWS; i++) begin
      row_plan p;
      p             = stimulus::flat_row(BASE_LEVEL);
      p.kind        = "warm-up";
      p.beats       = WARM_BEATS;
      p.frame_start = i == 0;
      queue_row(p, reset_settings());
    end
    ring_load(peak_values);
    wait (rows_started >= WARM_ROWS);
    repeat (8) @(posedge ring_clk);
    ring_commit();
    repeat (8) @(posedge clk);
  endtask

  // Rows of 256 edges and 128 stripes, the workload's alternating rows
  // whose windows follow the De Bruijn series. The first row of each frame
  // carries a frame start, and the first frame copies the peak settings.
  task automatic peak_stream();
    for (int i = 0; i < PEAK_ROWS; i++) begin
      row_plan      p;
      sld_row_model m;
      p             = stimulus::pattern_row(3);
      p.kind        = "peak";
      p.frame_start = i % FRAME_ROWS == 0;
      m = stimulus::decode(p, peak_values, 0);
      if (m.edges_found != MAX_EDGES || m.window.size() != MAX_STRIPES)
        fail($sformatf("stimulus: peak row %0d has %0d edges and %0d stripes", i, m.edges_found,
                       m.window.size()));
      queue_row(p, peak_values);
    end
  endtask

  task automatic drain();
    fork
      wait (plan_queue.size() == 0 && expected.size() == 0 && rows_started == rows_queued);
      begin
        repeat (20000) @(posedge clk);
        fail($sformatf("drain: %0d rows without their end-of-row label", expected.size()));
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk);
  endtask

  // The saturated count stands as a check only at the default P0 of 0, at
  // which no 128-stripe row of the series saturates, so that every column
  // computes a new cost at every step. The workload's P0 of 16 saturates
  // every such row.
  task automatic finish_bench();
    int saturated;
    saturated = 0;
    foreach (finished[i])
      if (finished[i].kind == "peak" && finished[i].saturated)
        saturated++;
    if (penalty_same == 0 && saturated != 0)
      fail($sformatf("peak: %0d rows saturate with P0 at 0", saturated));
    if (finished.size() != WARM_ROWS + PEAK_ROWS)
      fail($sformatf("peak: %0d rows finished, expected %0d", finished.size(), WARM_ROWS + PEAK_ROWS));
    else begin
      forward_figures(finished[WARM_ROWS + FORWARD_ROW]);
      steady_figures();
    end

    $display("summary: %0d rows (%0d peak rows, %0d saturated), %0d labels, P0 %0d",
             rows_finished, PEAK_ROWS, saturated, labels_checked, penalty_same);
    $display("summary: steady rows taken %0d to %0d cycles after the next line start",
             take_earliest, take_latest);
    foreach (figures[i])
      $display("%s", figures[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : run_sequence
    #(0.5);
    if (test_name != "peak")
      fail($sformatf("unknown test %s", test_name));
    peak_values              = pattern_settings(0);
    peak_values.penalty_same = penalty_same[7:0];
    start_bench();
    warm_up();
    peak_stream();
    drain();
    repeat (8) @(posedge ring_clk);
    check_status();
    finish_bench();
  end

endmodule
