// ----------------------------------------------------------------------------
// sld_model_pkg.sv  Bit-exact reference model of the sld decoder
// ----------------------------------------------------------------------------

package sld_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int COLUMNS       = 32;
  localparam int RING_LENGTH   = 74 + 8 * COLUMNS;
  localparam int ROW_BEATS     = 1024;
  localparam int ROW_PIXELS    = 2 * ROW_BEATS;
  localparam int MAX_EDGES     = 256;
  localparam int MAX_STRIPES   = 128;
  localparam int COST_MAX      = 1023;
  localparam int ROW_NUMBERS   = 2048;
  localparam int OVERFLOW_ROW  = 2047;

  // Overflow labels carry a code above the window confidences of 0 to 12
  localparam int OVERFLOW_CONFIDENCE = 15;

  // ==========================================================================
  // Settings, in ring order from position 3 upward
  // ==========================================================================

  typedef struct packed {
    logic [8*COLUMNS-1:0] windows;
    logic [3:0]           unresolved_limit;
    logic [7:0]           penalty_skip2;
    logic [7:0]           penalty_skip1;
    logic [7:0]           penalty_same;
    logic [9:0]           margin;
    logic [9:0]           width_high;
    logic [9:0]           width_low;
    logic [11:0]          edge_threshold;
    logic                 clear_status;
  } settings_t;

  typedef logic [RING_LENGTH-1:0] ring_t;

  localparam int STATUS_DROPPED   = 0;
  localparam int STATUS_TRUNCATED = 1;
  localparam int STATUS_LOST      = 2;

  function automatic settings_t reset_settings();
    settings_t s;
    s                  = '0;
    s.edge_threshold   = 12'd256;
    s.width_low        = 10'd24;
    s.width_high       = 10'd48;
    s.margin           = 10'd4;
    s.penalty_same     = 8'd16;
    s.penalty_skip1    = 8'd8;
    s.penalty_skip2    = 8'd16;
    s.unresolved_limit = 4'd0;
    return s;
  endfunction

  function automatic logic [7:0] window_of(settings_t s, int column);
    return s.windows[8*column +: 8];
  endfunction

  function automatic ring_t ring_image(settings_t s, logic [2:0] status);
    return {s, status};
  endfunction

  function automatic settings_t ring_settings(ring_t image);
    return image[RING_LENGTH-1:3];
  endfunction

  // ==========================================================================
  // Label, packed from bit 0
  // ==========================================================================

  typedef struct packed {
    logic        end_of_row;
    logic        unresolved;
    logic [3:0]  confidence;
    logic [10:0] row;
    logic [16:0] column;
    logic [5:0]  stripe;
  } label_t;

  function automatic label_t empty_label(int row);
    label_t l;
    l            = '0;
    l.row        = row[10:0];
    l.unresolved = 1'b1;
    l.end_of_row = 1'b1;
    return l;
  endfunction

  // Truncated-row label sent from the overflow count
  function automatic label_t overflow_label();
    label_t l;
    l            = '0;
    l.row        = 11'(OVERFLOW_ROW);
    l.confidence = 4'(OVERFLOW_CONFIDENCE);
    l.unresolved = 1'b1;
    l.end_of_row = 1'b1;
    return l;
  endfunction

  function automatic string label_text(label_t l);
    return $sformatf("stripe %0d column %0d row %0d confidence %0d unresolved %0d end %0d",
                     l.stripe, l.column, l.row, l.confidence, l.unresolved, l.end_of_row);
  endfunction

  // ==========================================================================
  // Subpixel fit
  // ==========================================================================

  // Offset u of the parabola peak, 0 to 64, for samples a, b, c of s
  function automatic int fit_offset(int a, int b, int c);
    int numerator;
    int denominator;
    numerator   = c - a;
    denominator = 2 * (2 * b - a - c);
    return (128 * numerator + 65 * denominator) / (2 * denominator);
  endfunction

  // ==========================================================================
  // Mismatch cost and add-compare-select
  // ==========================================================================

  function automatic int mismatch(logic [15:0] observed, logic [7:0] projected);
    int cost;
    cost = 0;
    for (int t = 0; t < 4; t++) begin
      if (observed[4*t +: 2] != projected[2*t +: 2])
        cost += int'(observed[4*t+2 +: 2]);
    end
    return cost;
  endfunction

  function automatic int window_confidence(logic [15:0] observed);
    int sum;
    sum = 0;
    for (int t = 0; t < 4; t++)
      sum += int'(observed[4*t+2 +: 2]);
    return sum;
  endfunction

  // One column step: previous costs, penalties, mismatch cost -> cost, pointer
  function automatic void select(input int previous[COLUMNS], input int column,
                                 input int same, input int skip1, input int skip2,
                                 input int cost_in, output int cost, output int pointer);
    int candidate[4];
    int best;
    candidate[1] = (column >= 1) ? previous[column-1] : COST_MAX;
    candidate[3] = ((column >= 3) ? previous[column-3] : COST_MAX) + skip2;
    candidate[2] = ((column >= 2) ? previous[column-2] : COST_MAX) + skip1;
    candidate[0] = previous[column] + same;

    // tie order: diagonal, two skipped, one skipped, same stripe
    best    = candidate[1];
    pointer = 1;
    if (candidate[3] < best) begin best = candidate[3]; pointer = 3; end
    if (candidate[2] < best) begin best = candidate[2]; pointer = 2; end
    if (candidate[0] < best) begin best = candidate[0]; pointer = 0; end

    cost = best + cost_in;
    if (cost > COST_MAX)
      cost = COST_MAX;
  endfunction

  // ==========================================================================
  // Row decoder
  // ==========================================================================

  class sld_row_model;

    // inputs
    int          pixel [ROW_PIXELS];
    int          pixel_count;
    int          row_number;
    settings_t   settings;

    // edge unit
    int          edges_found;
    bit          edges_dropped;
    int          edge_position [$];
    bit          edge_rising [$];

    // code unit
    int          stripe_centre [$];
    int          stripe_width [$];
    int          stripe_symbol [$];
    int          stripe_confidence [$];
    logic [15:0] window [$];

    // matcher
    int          final_cost;
    int          final_column;
    bit          saturated;
    int          path [$];

    // labels in the order they leave the block
    label_t      label [$];

    function new();
      pixel_count = ROW_PIXELS;
      row_number  = 0;
      settings    = reset_settings();
      foreach (pixel[x])
        pixel[x] = 0;
    endfunction

    function void decode();
      find_edges();
      pair_edges();
      match();
      make_labels();
    endfunction

    // ------------------------------------------------------------------------
    // Derivative, peaks and fit
    // ------------------------------------------------------------------------

    function int derivative(int x);
      return -pixel[x-2] - 2 * pixel[x-1] + 2 * pixel[x+1] + pixel[x+2];
    endfunction

    function void find_edges();
      int d [ROW_PIXELS];
      int threshold;
      int last_taken;
      edges_found   = 0;
      edges_dropped = 0;
      edge_position.delete();
      edge_rising.delete();
      threshold  = int'(settings.edge_threshold);
      last_taken = -10;

      for (int x = 2; x <= pixel_count - 3; x++)
        d[x] = derivative(x);

      for (int x = 3; x <= pixel_count - 4; x++) begin
        bit rising;
        bit falling;
        if (x == last_taken + 1)
          continue;
        rising  = d[x] >= threshold && d[x] > d[x-1] && d[x] >= d[x+1];
        falling = -d[x] >= threshold && -d[x] > -d[x-1] && -d[x] >= -d[x+1];
        if (!rising && !falling)
          continue;
        last_taken = x;
        edges_found++;
        if (edge_position.size() >= MAX_EDGES) begin
          edges_dropped = 1;
          continue;
        end
        if (rising)
          edge_position.push_back(64 * x + fit_offset(d[x-1], d[x], d[x+1]) - 32);
        else
          edge_position.push_back(64 * x + fit_offset(-d[x-1], -d[x], -d[x+1]) - 32);
        edge_rising.push_back(rising);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Pairing, classification and windows
    // ------------------------------------------------------------------------

    function void pair_edges();
      int open_rise;
      bit open;
      int low;
      int high;
      int margin;
      stripe_centre.delete();
      stripe_width.delete();
      stripe_symbol.delete();
      stripe_confidence.delete();
      window.delete();
      open   = 0;
      low    = int'(settings.width_low);
      high   = int'(settings.width_high);
      margin = int'(settings.margin);

      foreach (edge_position[k]) begin
        if (edge_rising[k]) begin
          open      = 1;
          open_rise = edge_position[k];
        end else if (open) begin
          int width;
          int quarter;
          int distance;
          int symbol;
          int confidence;
          open     = 0;
          width    = edge_position[k] - open_rise;
          quarter  = width >>> 4;
          if (quarter < low)
            symbol = 0;
          else if (quarter < high)
            symbol = 1;
          else
            symbol = 2;
          distance = abs(quarter - low) < abs(quarter - high) ? abs(quarter - low) : abs(quarter - high);
          if (distance >= 3 * margin)
            confidence = 3;
          else if (distance >= 2 * margin)
            confidence = 2;
          else if (distance >= margin)
            confidence = 1;
          else
            confidence = 0;
          stripe_centre.push_back((open_rise + edge_position[k]) >>> 1);
          stripe_width.push_back(width);
          stripe_symbol.push_back(symbol);
          stripe_confidence.push_back(confidence);
        end
      end

      foreach (stripe_symbol[k]) begin
        logic [15:0] w;
        w = '0;
        for (int t = 0; t < 4; t++) begin
          if (k + t < stripe_symbol.size()) begin
            w[4*t   +: 2] = stripe_symbol[k+t][1:0];
            w[4*t+2 +: 2] = stripe_confidence[k+t][1:0];
          end
        end
        window.push_back(w);
      end
    endfunction

    static function int abs(int value);
      return value < 0 ? -value : value;
    endfunction

    // ------------------------------------------------------------------------
    // Forward pass, argmin and traceback
    // ------------------------------------------------------------------------

    function void match();
      int cost [COLUMNS];
      int next [COLUMNS];
      int pointer [MAX_STRIPES][COLUMNS];
      int n;
      n = window.size();
      path.delete();
      saturated    = 0;
      final_cost   = COST_MAX;
      final_column = 0;
      if (n == 0)
        return;

      for (int j = 0; j < COLUMNS; j++)
        cost[j] = mismatch(window[0], window_of(settings, j));

      for (int i = 1; i < n; i++) begin
        for (int j = 0; j < COLUMNS; j++)
          select(cost, j, int'(settings.penalty_same), int'(settings.penalty_skip1),
                 int'(settings.penalty_skip2), mismatch(window[i], window_of(settings, j)),
                 next[j], pointer[i][j]);
        cost = next;
      end

      // argmin, lowest column on ties
      for (int j = 0; j < COLUMNS; j++) begin
        if (cost[j] < final_cost || j == 0) begin
          final_cost   = cost[j];
          final_column = j;
        end
      end
      saturated = final_cost == COST_MAX;

      for (int i = 0; i < n; i++)
        path.push_back(0);
      if (saturated)
        return;
      path[n-1] = final_column;
      for (int i = n - 1; i >= 1; i--) begin
        int step;
        step      = path[i] - pointer[i][path[i]];
        path[i-1] = step < 0 ? 0 : step;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Labels in descending stripe order
    // ------------------------------------------------------------------------

    function void make_labels();
      int n;
      n = window.size();
      label.delete();
      if (n == 0) begin
        label.push_back(empty_label(row_number));
        return;
      end
      for (int i = n - 1; i >= 0; i--) begin
        label_t l;
        int confidence;
        confidence   = window_confidence(window[i]);
        l.stripe     = saturated ? 6'd0 : path[i][5:0];
        l.column     = stripe_centre[i][16:0];
        l.row        = row_number[10:0];
        l.confidence = confidence[3:0];
        l.unresolved = saturated || confidence < int'(settings.unresolved_limit);
        l.end_of_row = i == 0;
        label.push_back(l);
      end
    endfunction

  endclass

endpackage
