// ----------------------------------------------------------------------------
// sld_tb_pkg.sv  Row stimulus and settings of the sld testbench
// ----------------------------------------------------------------------------

package sld_tb_pkg;
  import sld_model_pkg::*;

  `include "sld_ring_map.svh"

  typedef int int_queue_t [$];

  localparam int BASE_LEVEL = 100;

  // ==========================================================================
  // Row plan
  // ==========================================================================

  class row_plan;
    int    pixel [ROW_PIXELS];
    int    beats;
    bit    frame_start;
    int    idle_permille;
    int    idle_after;
    int    stray_frame_beat;
    bit    truncation_allowed;
    bit    measured;
    string kind;

    function new(string name = "flat");
      kind             = name;
      beats            = ROW_BEATS;
      frame_start      = 0;
      idle_permille    = 0;
      idle_after       = 0;
      stray_frame_beat = -1;
      foreach (pixel[x])
        pixel[x] = BASE_LEVEL;
    endfunction

    function int cycles();
      return beats + idle_after;
    endfunction

    // one step between pixel x and x + 1
    function void level(int from, int to, int value);
      for (int x = from; x <= to && x < ROW_PIXELS; x++)
        if (x >= 0)
          pixel[x] = value;
    endfunction
  endclass

  // ==========================================================================
  // De Bruijn series of 3 symbols, order 4
  // ==========================================================================

  // Concatenated Lyndon words whose length divides 4, in lexicographic order
  function automatic int_queue_t de_bruijn();
    /* verilator no_inline_task */
    int_queue_t series;
    int word [$];
    word.push_back(-1);
    while (word.size() > 0) begin
      int length;
      word[word.size()-1]++;
      length = word.size();
      if (4 % length == 0)
        foreach (word[i])
          series.push_back(word[i]);
      while (word.size() < 4)
        word.push_back(word[word.size() - length]);
      while (word.size() > 0 && word[word.size()-1] == 2)
        void'(word.pop_back());
    end
    return series;
  endfunction

  function automatic logic [7:0] projected_window(int_queue_t series, int first);
    /* verilator no_inline_task */
    logic [7:0] w;
    for (int t = 0; t < 4; t++)
      w[2*t +: 2] = series[(first + t) % series.size()][1:0];
    return w;
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Projected windows of column j from symbols offset + j onward
  function automatic settings_t pattern_settings(int offset);
    /* verilator no_inline_task */
    settings_t  s;
    int_queue_t series;
    series           = de_bruijn();
    s                  = reset_settings();
    s.edge_threshold   = 256;
    s.width_low        = 32;
    s.width_high       = 64;
    s.margin           = 4;
    s.penalty_same     = 16;
    s.penalty_skip1    = 8;
    s.penalty_skip2    = 16;
    s.unresolved_limit = 6;
    for (int j = 0; j < COLUMNS; j++)
      s.windows[8*j +: 8] = projected_window(series, offset + j);
    return s;
  endfunction

  function automatic settings_t random_settings();
    /* verilator no_inline_task */
    settings_t s;
    int        low;
    s                  = '0;
    s.edge_threshold   = $urandom_range(120, 700);
    low                = $urandom_range(8, 40);
    s.width_low        = low;
    s.width_high       = low + $urandom_range(8, 48);
    if ($urandom_range(0, 7) == 0)
      s.width_high = low - $urandom_range(1, 6);
    s.margin           = $urandom_range(0, 8);
    s.penalty_same     = $urandom_range(0, 40);
    s.penalty_skip1    = $urandom_range(0, 40);
    s.penalty_skip2    = $urandom_range(0, 60);
    s.unresolved_limit = $urandom_range(0, 12);
    for (int j = 0; j < COLUMNS; j++)
      s.windows[8*j +: 8] = $urandom();
    return s;
  endfunction

  function automatic string field_name(int position);
    /* verilator no_inline_task */
    return ring_field_name(position);
  endfunction

  // ==========================================================================
  // Ring map
  // ==========================================================================

  // The model packs the ring in the member order of settings_t, while the
  // hand-off ring map and the include come from flow/sld.ring. Every position
  // is compared at time 0, so that a bench that passes has checked the ring
  // of the RTL against the map that is handed off.
  function automatic bit ring_map_agrees();
    /* verilator no_inline_task */
    ring_t image;
    if (RING_MAP_LENGTH != RING_LENGTH || RING_MAP_COLUMNS != COLUMNS)
      $fatal(1, "ring map: %0d positions for %0d columns, the model has %0d for %0d",
             RING_MAP_LENGTH, RING_MAP_COLUMNS, RING_LENGTH, COLUMNS);
    if (ring_reset_image() !== ring_image(reset_settings(), 3'b000))
      $fatal(1, "ring map: reset values differ from the model");
    for (int position = 0; position < RING_LENGTH; position++) begin
      image           = '0;
      image[position] = 1'b1;
      if (ring_unpack(image) !== ring_settings(image)
          || ring_image(ring_unpack(image), ring_status(image)) !== image
          || ring_pack(ring_unpack(image), ring_status(image)) !== image)
        $fatal(1, "ring map: position %0d (%s) differs from the model", position,
               ring_field_name(position));
    end
    return 1'b1;
  endfunction

  bit ring_map_checked = ring_map_agrees();

  // ==========================================================================
  // Row builders
  // ==========================================================================

  class stimulus;

    static function row_plan flat_row(int value);
      row_plan p;
      p = new("empty");
      p.level(0, ROW_PIXELS - 1, value);
      return p;
    endfunction

    // Seven rising steps of 100 then one fall every 64 px, so each stripe
    // takes eight edges and 32 stripes fill a row with 256 edges.
    // A dip of 90 before stripes 1 to dips adds a fall that finds no open
    // rise and a rise that the staircase replaces, two edges without a stripe.
    static function row_plan staircase_row(int_queue_t symbol, int width_px [3], int dips);
      row_plan p;
      p = new("staircase");
      foreach (symbol[k]) begin
        int base;
        int fall;
        base = 14 + 64 * k;
        fall = base + 24 + width_px[symbol[k]];
        for (int i = 0; i < 7; i++)
          p.level(base + 4 * i + 1, fall, BASE_LEVEL + 100 * (i + 1));
        if (k >= 1 && k <= dips)
          p.level(base - 13, base - 10, BASE_LEVEL - 90);
      end
      return p;
    endfunction

    // One rise and one fall per stripe with 4 px gaps
    static function row_plan alternating_row(int_queue_t width_px, int start);
      row_plan p;
      int      rise;
      p    = new("alternating");
      rise = start;
      foreach (width_px[k]) begin
        p.level(rise + 1, rise + width_px[k], BASE_LEVEL + 600);
        rise += width_px[k] + 4;
      end
      return p;
    endfunction

    static function row_plan packed_end_row();
      int_queue_t width_px;
      row_plan    p;
      for (int k = 0; k < MAX_STRIPES; k++)
        width_px.push_back(4);
      p      = alternating_row(width_px, 1020);
      p.kind = "packed end";
      return p;
    endfunction

    // Steps every 4 px, 511 edges
    static function row_plan dense_row();
      row_plan p;
      p = new("dense");
      foreach (p.pixel[x])
        p.pixel[x] = ((x / 4) % 2 == 1) ? 800 : BASE_LEVEL;
      return p;
    endfunction

    // Random levels over random segments, with noise
    static function row_plan random_row(int segments, int noise);
      row_plan p;
      int      x;
      int      value;
      p     = new("random");
      x     = $urandom_range(0, 40);
      value = $urandom_range(0, 1023);
      p.level(0, ROW_PIXELS - 1, value);
      for (int k = 0; k < segments && x < ROW_PIXELS; k++) begin
        int length;
        length = $urandom_range(2, 4096 / (segments + 1));
        value  = $urandom_range(0, 1023);
        p.level(x, x + length - 1, value);
        x += length;
      end
      if (noise > 0)
        foreach (p.pixel[i]) begin
          int v;
          v = p.pixel[i] + $urandom_range(0, 2 * noise) - noise;
          p.pixel[i] = v < 0 ? 0 : (v > 1023 ? 1023 : v);
        end
      return p;
    endfunction

    // Stripe widths of the workload patterns by symbol
    static function int_queue_t pattern_widths(int_queue_t symbol);
      int_queue_t width_px;
      foreach (symbol[k])
        case (symbol[k])
          0:       width_px.push_back(4 + $urandom_range(0, 1));
          1:       width_px.push_back(10 + $urandom_range(0, 1));
          default: width_px.push_back(18 + $urandom_range(0, 2));
        endcase
      return width_px;
    endfunction


    // Decode one plan with one set of settings
    static function sld_row_model decode(row_plan p, settings_t s, int row);
      sld_row_model m;
      m             = new();
      m.pixel       = p.pixel;
      m.pixel_count = 2 * (p.beats < ROW_BEATS ? p.beats : ROW_BEATS);
      m.row_number  = row;
      m.settings    = s;
      m.decode();
      return m;
    endfunction

    static function int edge_count(row_plan p);
      sld_row_model m;
      m = decode(p, pattern_settings(0), 0);
      return m.edges_found;
    endfunction

    // Workload mix: staircases that match the projected windows, staircases
    // with one projected stripe left out, 128-stripe rows and rows whose
    // edges all lie in the second half
    static function row_plan pattern_row(int kind);
      int_queue_t series;
      int_queue_t symbol;
      row_plan    p;
      int         first;
      int         skipped;
      series = de_bruijn();
      case (kind % 5)
        0, 1: begin
          first = $urandom_range(0, 6);
          for (int k = first; k < COLUMNS && symbol.size() < MAX_EDGES / 8; k++)
            symbol.push_back(series[k]);
          p = staircase_row(symbol, '{4, 12, 20}, (MAX_EDGES - 8 * symbol.size()) / 2);
        end
        2: begin
          first   = $urandom_range(0, 5);
          skipped = $urandom_range(first + 1, COLUMNS - 2);
          for (int k = first; k < COLUMNS && symbol.size() < MAX_EDGES / 8; k++)
            if (k != skipped)
              symbol.push_back(series[k]);
          p      = staircase_row(symbol, '{4, 12, 20}, (MAX_EDGES - 8 * symbol.size()) / 2);
          p.kind = "staircase with a gap";
        end
        3: begin
          // redraw until the 128 stripes fit in the row
          for (int attempt = 0; attempt < 50; attempt++) begin
            symbol.delete();
            first = $urandom_range(0, 80);
            for (int k = 0; k < MAX_STRIPES; k++)
              symbol.push_back(series[(first + k) % series.size()]);
            p = alternating_row(pattern_widths(symbol), 8);
            if (edge_count(p) == MAX_EDGES)
              break;
          end
        end
        default:
          p = packed_end_row();
      endcase
      return p;
    endfunction

    // Stripes of 8 px have confidence 0 and stripes of 7, 6, 5 px have 1, 2, 3
    // under the saturation settings, so each stripe sets its share of the cost
    static function row_plan cost_row(int stripes, int ones, int remainder);
      int_queue_t width_px;
      row_plan    p;
      for (int k = 0; k < stripes; k++)
        width_px.push_back(8);
      for (int k = 0; k < ones; k++)
        width_px[3 + (k * 7) % (stripes - 3)] = 7;
      if (remainder > 0)
        width_px[remainder - 1] = 7;
      p      = alternating_row(width_px, 8);
      p.kind = $sformatf("cost row %0d stripes", stripes);
      return p;
    endfunction

  endclass

endpackage
